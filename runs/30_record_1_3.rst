Whole sign-off of the layout with the trunk ECO
================================================

Run rec13 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on the
build of run f4 (``runs/29_trunk_eco.rst``), commit cfd374f for the flow; the
commits after it up to the one that holds its ``runs/signoff.csv`` change
only documents, the floorplan check's rule on the signal layers and
``signoff/pending``. It rebuilt the GDS and the views, wrote
``runs/signoff.csv`` and ended::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with these lines among its report::

    setup/func/ss_100C_1v60: 0.17341 ns (at least 0), ahb_haddr[8] to u_host.u_regs.ahb_hresp$_DFF_PN0_/D
    hold/func/ff_n40C_1v95: 0.13909 ns (at least 0), u_recon.u_coef_writer.g_queue[1].base_q[2]$_DFF_P_/Q to u_recon.u_coef_writer.g_queue[4].base_q[2]$_DFF_P_/SCD
    setup/shift/ss_100C_1v60: 17.192 ns (at least 0), u_wb_ram.u_macro/dout1[14] to u_wb_ram.p1_rdata[14]$_DFFE_PP_/D
    port_skew/func/ss_100C_1v60/hclk: 0.3629 ns (at most 0.5), u_host.u_regs.ahb_hrdata[0]$_DFF_PN0_/CLK at 2.157, mean 2.52; 0 of 459 port registers over
    port_skew/func/ss_100C_1v60/clk: 0.21083 ns (at most 0.5), u_wb.wb_data[53]$_DFF_P_/CLK at 3.142, mean 3.352; 0 of 252 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.48993 ns (at most 1.2), u_rate.u_qp.step[0]$_DFFE_PP0P_/CLK at 2.862, mean 3.352; 0 of 267 port registers over
    slew/func/tt_025C_1v80: 125.2 ps (at most 150), u_thru.cap_wr_out[42]$_DFF_P_/CLK; 0 of 22699 pins over
    drop/VSS: 0.58861 % (at most 3), 10.6 mV at clk_tree_0_0_1_1_1_0_0 (1431.52, 930.24)

It timed 96,023 endpoints, 730 of them under an exception, as release 1.2
did; the routing, DRC (KLayout, 0 violations) and LVS checks passed, and the
power on the workload at typical was 220.6 mW. The project's checks that the
same target ran::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: clk: 22259 pins, latency 3.028 to 4.327 ns, mean 3.816, skew 1.300
    clock_report: hclk: 462 pins, latency 2.238 to 3.430 ns, mean 2.794, skew 1.192
    trunk_report: 301 trunk nets in build/flow/6_trunk.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 0 exceptions
    trunk_report: 301 trunk nets in build/flow/9_final.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 0 exceptions
    trunk_check: PASS, no violation on a trunk net
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.470 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.016 ns at cap_wr_in[111], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.012 ns at cap_wr_in[52], tolerance 0.025 ns
    views_check: setup in scan shift, aged slow corner: 688 ports compared, largest difference +0.016 ns at cap_wr_in[111], tolerance 0.025 ns
    views_check: hold in scan shift, fast corner: 688 ports compared, largest difference +0.012 ns at cap_wr_in[52], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

The whole target, started at 16:24 and ended at 17:44, exited with status 0:
every project check passed, the trunk report included.

The edge pin table and the trunk report under ``doc/handoff`` and the
pictures under ``runs/`` were made from this build (``make handoff-reports
RUN='run rec13'``, ``make pictures``, ``make picture``).

The test command
----------------

Run ci5 is ``.ci/run`` in a clean clone of commit 64720d5 with an empty HOME.
Its flow, from synthesis, gave the figures of run f4 (setup +0.078 ns, hold
+0.142 ns, no router violation) and every step passed but the floorplan
check, whose rule on the flow's signal layers took the trunk ECO's routes
from met2 to met5 for a fault: 13 of 14 steps in 34 minutes. The rule now
takes that range for the ECO alone, inside met1 to met5. Run ci6, ``.ci/run``
in a clean clone of commit 245973c with an empty HOME, passed 14 of 14 steps
in 30 minutes.

Comparison with release 1.2
---------------------------

========================================= ===================== =====================
Figure                                    Release 1.2 (rel12)   Run rec13
========================================= ===================== =====================
Setup, func, aged slow (ns)               +0.178                +0.173
Hold, fast (ns)                           +0.138                +0.139
Setup, shift, aged slow (ns)              +17.14                +17.19
Port skew hclk / clk / shift clk (ns)     0.351/0.215/0.490     0.363/0.211/0.490
Clock pin slew at typical (ps)            119.1                 125.2
clk insertion (ns)                        3.029 to 4.329        3.028 to 4.327
hclk insertion (ns)                       2.244 to 3.426        2.238 to 3.430
IR drop, worst rail                       0.59%                 0.59%
Power, workload at typical (mW)           220.5                 220.6
Timed / excepted endpoints                96,023 / 730          96,023 / 730
Trunk report                              6 pieces, 3 nets      no exception
Router's check of the trunk, final        0                     0
========================================= ===================== =====================

The setup margin is 5 ps under release 1.2's, on the same path; run 29,
section The setup margin, gives where those 5 ps lie. The clock pin slew
rose by 6 ps at ``u_thru.cap_wr_out[42]``, a through-bus register, well
under the bar; it was not traced.

Not checked
-----------

- This is a ``--record`` run on a build that the flow had made step by step
  in this folder, not the release run on a clean checkout with an empty
  build folder, which is still to be made.
- The hand-off views' own figures are in the views check above; the views
  were not read by a parent design other than the check's own.

Release 1.2
===========

Release 1.2 is the layout of run r12b: the trunk cells on sites with free
met4 columns (``runs/25_trunk_sites.rst``) and the redraw's tidy of the trunk
(``runs/27_trunk_check.rst``), with sign-off's scan_in bound narrowed
(``runs/26_endpoint_trace.rst``). Four runs led to it, at eight threads:

========= ========= ================================================ ==========================================
Run       Commit    Command                                          Verdict
========= ========= ================================================ ==========================================
r12       9d7aed4   ``make final THREADS=8`` from an empty build      trunk report 16 exceptions on the trunk
                    folder, with both bounds narrowed                 stage; stopped in the ECO stages
r12b      7e7d9d2   ``make final THREADS=8`` from run s2's tree       6 trunk pieces, setup +0.058 ns, hold
                    stage, rst_n bound as before                      +0.142 ns in the flow
rec12     94a495d   ``make signoff THREADS=8 SIGNOFF_ARGS="--record   SIGNOFF PASS, 29 checks; 95 minutes
                    -j 8"`` on run r12b's build
rel12     c220525   ``make signoff THREADS=8 SIGNOFF_ARGS="--release  SIGNOFF PASS, 30 checks; sign-off
                    -j 8"`` on a clean checkout, empty build folder   command 80 minutes
========= ========= ================================================ ==========================================

Runs r12 and r12b
-----------------

Run r12 built the flow from synthesis with the scan_in and rst_n bounds of
sign-off narrowed to register and SRAM inputs. The flow reads the rst_n
bound, so its placement moved (the placed DEF differs from run s2's), and
the trunk stage listed 16 exceptions, 10 of them places where two trunk nets
came within the rule's spacing on met5. It was stopped. Run r12b keeps the
rst_n bound as it was, which leaves the flow as in run s2 up to the tree
stage, and takes the redraw's tidy. Its trunk report lists the 6 pieces of
run s2 on both DEFs, the router's check of the trunk finds nothing on the
final database, and the flow ended with setup +0.058 ns and hold +0.142 ns
and no router violation (``make check-routed``).

Run rec12
---------

Run rec12 is ``make signoff`` with ``--record`` on run r12b's build. It
rebuilt the GDS and the views, wrote ``runs/signoff.csv`` and ended::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with these lines among its report::

    setup/func/ss_100C_1v60: 0.17827 ns (at least 0), ahb_haddr[8] to u_host.u_regs.ahb_hresp$_DFF_PN0_/D
    hold/func/ff_n40C_1v95: 0.13784 ns (at least 0), u_recon.u_coef_writer.g_queue[1].base_q[2]$_DFF_P_/Q to u_recon.u_coef_writer.g_queue[4].base_q[2]$_DFF_P_/SCD
    setup/shift/ss_100C_1v60: 17.137 ns (at least 0)
    port_skew/func/ss_100C_1v60/hclk: 0.35144 ns (at most 0.5), 0 of 459 port registers over
    port_skew/func/ss_100C_1v60/clk: 0.21454 ns (at most 0.5), 0 of 252 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.48998 ns (at most 1.2), 0 of 267 port registers over
    slew/func/tt_025C_1v80: 119.11 ps (at most 150), u_thru.cap_wr_out[141]$_DFF_P_/CLK; 0 of 22699 pins over
    drop/VSS: 0.5885 % (at most 3), 10.6 mV at clk_tree_0_0_1_1_1_0_0 (1431.52, 930.24)
    220.5 mW on the run test=workload, mode func, corner tt_025C_1v80

It timed 96,023 endpoints, 730 of them under an exception, against 96,025
and 734 in release 1.1: the scan_in bound no longer reaches the open outputs
of antenna load gates. The project's checks that the same target ran::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: clk: 22259 pins, latency 3.029 to 4.329 ns, mean 3.812, skew 1.300
    clock_report: hclk: 462 pins, latency 2.244 to 3.426 ns, mean 2.784, skew 1.182
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 6 exceptions
    trunk_check: PASS, no violation on a trunk net
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.566 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.016 ns at cap_wr_in[78], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.013 ns at cap_wr_in[15], tolerance 0.025 ns
    views_check: setup in scan shift, aged slow corner: 688 ports compared, largest difference +0.016 ns at cap_wr_in[78], tolerance 0.025 ns
    views_check: hold in scan shift, fast corner: 688 ports compared, largest difference +0.013 ns at cap_wr_in[15], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

The target ended with status 2 because of the trunk report alone.

Run rel12
---------

Run rel12 is the release run of commit c220525, which holds run rec12's
``runs/signoff.csv``, on a clean checkout under the working area with an
empty build folder. It started at 10:24, rebuilt every level, applied the
release bars and the lock, and compared every recorded figure with run
rec12's. The sign-off command ended at 11:44::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its final DEF is the same as run r12b's, apart from the header, and every
figure of its report equals run rec12's. The project's checks that ``make
signoff`` runs after the sign-off command gave run rec12's results again,
with the trunk report failing alone::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    XCHECK PASS
    clock_report: clk: 22259 pins, latency 3.029 to 4.329 ns, mean 3.812, skew 1.300
    clock_report: hclk: 462 pins, latency 2.244 to 3.426 ns, mean 2.784, skew 1.182
    trunk_report: 6 exceptions
    trunk_check: PASS, no violation on a trunk net
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.566 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.016 ns at cap_wr_in[78], tolerance 0.025 ns
    views_check: hold in scan shift, fast corner: 688 ports compared, largest difference +0.013 ns at cap_wr_in[15], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

The whole target ended at 12:08, 103 minutes in, with exit status 2 because
of the trunk report alone. The edge pin table and the trunk report under ``doc/handoff`` and the
pictures under ``runs/`` were made from run rel12's build (``make
handoff-reports``, ``make pictures``, ``make picture``). Release 1.2 is
commit c220525; the repository holds no release tag.

The test command on the same commit, in a clean clone with an empty HOME
(run ci4, ``.ci/run``), passed 13 of 13 steps in 25 minutes. A run on an
earlier commit (run ci3, 3b6bad9) failed the trunk redraw's guard: on this
layout the clock port's net has no met5 segment long enough for the cut to
open it, and the guard now cuts only a segment of 10 um or more.

Comparison with release 1.1
---------------------------

========================================= ================== ==================
Figure                                    Release 1.1 (rel4) Release 1.2
========================================= ================== ==================
Setup, func, aged slow (ns)               +0.231             +0.178
Hold, fast (ns)                           +0.135             +0.138
Setup, shift, aged slow (ns)              +16.76             +17.14
Port skew hclk / clk / shift clk (ns)     0.358/0.195/0.462  0.351/0.215/0.490
Clock pin slew at typical (ps)            98.5               119.1
clk insertion (ns)                        3.043 to 4.328     3.029 to 4.329
hclk insertion (ns)                       2.307 to 3.470     2.244 to 3.426
IR drop, worst rail                       0.58%              0.59%
Power, workload at typical (mW)           220.4              220.5
Timed / excepted endpoints                96,025 / 734       96,023 / 730
Trunk report                              9 pieces, 5 nets   6 pieces, 3 nets
Router's check of the trunk, final        19                 0
Slow view's minimum period, clk (ns)      9.557              9.566
========================================= ================== ==================

The setup slack fell by 53 ps and the clock pin slew rose by 21 ps, both well
inside their bars, as the trunk cells moved and the signal route ran around
another trunk. The bench, coverage, mutants, cells, outline, scan and
four-state figures did not change.

What stays open
---------------

The trunk report, ``trunk_report`` in ``signoff/pending``: 6 pieces on 3 of
301 trunk nets, 100.6 um in all. The release bars do not read that row,
since the trunk report is the project's own check. The block is therefore
released but not signed off. No ECO was needed for this release.

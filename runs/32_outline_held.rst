The outline held, and the last trunk piece moved off its strap
================================================================

Run rec15 (``runs/31_mended_rtl.rst``) left two items open on the layout of
the mended RTL: the die area, 12,680 um2 over the outline of the sign-off
limits, and one trunk piece below met4. This record holds the core at the
outline of RTL freeze, adds a ninth variant to the trunk ECO for a piece
that crosses a met4 strap, and runs the whole sign-off on the result.

The outline
-----------

The floorplan sizes the core so that cells, taps and SRAMs fill 55% of it
(``flow/floorplan.tcl``). The mended RTL's cells, scan twins counted, grew
from 1,322,273 to 1,332,393 um2, so the core grew with them. The outline of
RTL freeze is set from the netlist of that time (the sign-off limits'
outline of 8,320,000 um2 at most), and ``flow/config.mk`` now holds the core
at that area, ``CORE_AREA_UM2 = 8069645``; empty, the floorplan sizes the
core from the netlist as before. The floorplan stage also depends on
``flow/config.mk`` now, so a changed outline redoes it. The floorplan log of
run t9::

    floorplan: core area set to 8069645 um2 in place of 8089347 um2
    floorplan: cells 1332393 um2, macros 3036097 um2, core 3238.86 x 2491.52 um

The die is 3,279.34 x 2,535.04 um (8,313,258 um2), the core 3,238.86 x
2,491.52 um, and ``make check-floorplan`` gives a placed utilization of
56.9% (56.7% on run f5).

The last trunk piece
--------------------

With the outline held, run f6 (``make final THREADS=8`` from the floorplan
on, on a copy of run f5's synthesis) gave a tree of 297 trunk nets, from
which the trunk route and redraw left 5 pieces. The ECO took them to one::

    clk_tree_0_0_0_0_1_net: a 5.52 um piece on met3 at (818.34, 610.30)

The net is short. Its driver ``clk_tree_0_0_0_0_1`` and one sink,
``clk_tree_0_0_0_0_1_0_0``, stand east of the ``VDD`` strap on met4 at
x = 820.07 to 821.67 um, and the other sink, ``clk_tree_0_0_0_0_1_1_0``, west
of it at x = 803.62 um. The net crosses the strap on met3, 0.08 um longer
than the two rows that the report allows, and the redraw found no met5 line
within 9 um that kept the rule's spacing. Each of the ECO's eight variants
acted on the cell at the piece's east end, the pin nearest to it, which is
the sink east of the strap; moving it changes nothing at the crossing, and
the new routes crossed the strap on met3 again (5.52 or 6.44 um).

The ninth variant (``trunk_eco::across`` in ``flow/trunk_eco.tcl``) takes a
piece below met4 that crosses one met4 strap and moves each cell whose input
on the net lies across the strap from the net's driver to the nearest site
on the driver's side that passes the ECO's site test, the strap clearance
of a column included; the moved cell's own output net then crosses the strap
on the trunk layers. It is tried after the other eight, and kept on the
same terms: every net routed again whole, no place within the rule's
spacing, fewer pieces and no piece on a net that had none. Run t9 is run
f6's build from the trunk stage on, with that variant::

    trunk_eco: pass 0: 5 pieces off the rule
    trunk_eco: pass 1, clk_tree_0_0_0_0_1_net, variant 9: clk_tree_0_0_0_0_1_1_0 (input across the met4 strap at x 820.87 from its driver, clk_tree_0_0_0_0_1_net: a 5.52 um piece on met3 at (818.34, 610.30)); moved from (803.62, 612.00) to (824.32, 633.76) MX, 42.46 um
    trunk_eco: pass 1, clk_tree_0_0_0_0_1_net, variant 9: kept, 2 pieces off the rule (from 3)
    trunk_eco: pass 1, clk_tree_1_1_0_1_1_1_1_net, variant 7: kept, 0 pieces off the rule (from 2)
    trunk_eco: after 1 passes: 0 pieces off the rule

``trunk_place_eco_tree_0_0_0_0_1_before.png`` (run f6) and
``trunk_place_eco_tree_0_0_0_0_1_after.png`` (run t9) show the place on the
trunk stage's DEF (``make trunk-places`` with the window in their captions).
The variant was not tried on run f5's piece on ``clk_tap_26_1_net``, since
that layout is no longer built.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Trunk after the ECO
     - Setup, hold (ns)
     - Result
   * - f6
     - core at 8,069,645 um2, from the floorplan
     - 1 piece
     - +0.140, +0.135
     - routed clean; a whole sign-off with ``--record`` on it was stopped
       after its first 10 checks had passed, once run t9 existed
   * - t9
     - f6 from the trunk stage, with the ECO's ninth variant
     - none
     - +0.144, +0.137
     - routed clean; run rec16

Run t9's trunk stage wrote ``6_trunk.def`` with sha256 ``1b345d58...``. On
the final DEF the design area is 4,746,264 um2; the route's global routes
left 1,441 gcell edges over the adjusted capacity by 1,572 tracks, all with
free tracks (no overflow; 632 edges by 650 tracks on run f5, whose core was
larger); and the router left no violation after the route and each repair
round. ``make trunk-eco-fault`` on run t9's trunk stage caught 5 of 5 bad
sites, 3 of them by the other net's met5 wire.

Whole sign-off
--------------

Run rec16 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on the
build of run t9, whose sources are those of commit 197189f. It wrote
``runs/signoff.csv`` and ended::

    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row venc:goals:die_area_um2: remove the row
    SIGNOFF FAIL venc (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The goals check failed only on the pending row of run rec15's die area,
under which nothing failed (``die_area_um2: 8.3133e+06 (at most 8.32e+06)``);
that row and the trunk report's were then taken out of ``signoff/pending``,
which is empty. Every other check passed, with these lines among its report::

    setup/func/ss_100C_1v60: 0.27211 ns (at least 0), u_intra.g_lane[8].i4_row[1]$_DFF_P_/Q to u_intra.g_lane[8].u_lane.h1[0][8]$_DFF_P_/D
    hold/func/ff_n40C_1v95: 0.1308 ns (at least 0), u_input.src_data_q[22]$_DFF_P_/Q to u_input.u_sad.a_diff[2][7]$_DFF_P_/SCD
    setup/shift/ss_100C_1v60: 17.108 ns (at least 0), u_wb_ram.u_macro/dout1[18] to u_wb_ram.p1_rdata[18]$_DFFE_PP_/D
    port_skew/func/ss_100C_1v60/hclk: 0.2687 ns (at most 0.5), u_host.u_regs.qp_min[2]$_DFFE_PN0P_/CLK at 2.22, mean 2.488; 0 of 448 port registers over
    port_skew/func/ss_100C_1v60/clk: 0.21369 ns (at most 0.5), u_input.src_data_q[21]$_DFF_P_/CLK at 3.147, mean 3.36; 0 of 253 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.3665 ns (at most 1.2), u_rate.u_header.first_mb[9]$_DFFE_PP_/CLK at 2.994, mean 3.36; 0 of 267 port registers over
    slew/func/tt_025C_1v80: 112.24 ps (at most 150), u_input.ref_data_q[38]$_DFF_P_/CLK; 0 of 22819 pins over
    drop/VSS: 0.59022 % (at most 3), 10.6 mV at clk_tree_0_0_1_1_1_0_1 (1430.6, 941.12)
    die_area_um2: 8.3133e+06 (at most 8.32e+06)

It timed 96,437 endpoints, 718 of them under an exception; routing, DRC,
LVS, crossings and every function check passed (coverage 98.29% of lines
and 97.17% of branches, mutants 100%, control 95%); power on the workload
at typical was 222.5 mW; 124,198 cells were synthesized (22,818 registers);
the routed utilization is 58.8%.

The project's checks that the same target ran::

    scan: 22818 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: clk: 22275 pins, latency 2.960 to 4.326 ns, mean 3.818, skew 1.366
    clock_report: hclk: 566 pins, latency 2.244 to 2.974 ns, mean 2.785, skew 0.730
    trunk_report: 297 trunk nets in build/flow/9_final.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 0 exceptions
    trunk_check: PASS, no violation on a trunk net
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.471 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.014 ns at cap_wr_in[124], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.009 ns at cap_wr_in[93], tolerance 0.025 ns
    views_check: setup in scan shift, aged slow corner: 688 ports compared, largest difference +0.014 ns at cap_wr_in[124], tolerance 0.025 ns
    views_check: hold in scan shift, fast corner: 688 ports compared, largest difference +0.009 ns at cap_wr_in[93], tolerance 0.025 ns
    views_check: PASS
    equiv: verdict EQUIVALENT, exit 0:
    equiv: PASS

The target exited with status 1, from the goals check alone.
``make handoff-reports RUN="run t9, recorded by run rec16"`` then wrote the
edge pin table and the trunk report into ``doc/handoff``, and ``make
pictures`` and ``make picture`` the layout pictures in ``runs/``. The final
DEF has 705 pins and the same strap ends on each edge as run f5.

Setup margin and clock insertion against the layout of commit 392bdc6
(run rec13, the layout before the mends): setup is +0.272 ns against
+0.173 ns, and the latest ``clk`` sink is clocked at 4.326 ns against
4.327 ns, so neither was given away. Against run f5 (rec15: +0.269 ns,
4.271 ns) the latest ``clk`` sink is 55 ps later; it is now a writeback
register of ``u_recon.u_wb_writer`` behind its clock gate on
``clk_tap_26_2``, a late tap (3.136 ns), and stays 0.17 ns under the
specification's 4.5 ns.

Release run
-----------

Commit 13dc113 holds run rec16's ``runs/signoff.csv`` and the emptied
``signoff/pending``; its flow sources are those of run t9. Run rel16 is
``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"`` on a clean clone of
that commit with an empty build folder. Its flow from synthesis wrote the
same trunk stage DEF and the same final DEF as run t9 (sha256 ``1b345d58...``
and ``6384f52f...``), and it ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.272 ns, hold +0.131 ns, 8,313,258 um2 of die and 222.5 mW, as
in run rec16. The project's checks that the target ran after it gave the
lines of run rec16 (scan 0 mismatches, xcheck PASS, the same clock report,
trunk report 0 exceptions on both DEFs, trunk_check PASS, views_check PASS
with the same differences, equiv PASS), and the target exited with status
0. Release 1.3 is commit 13dc113.

Run ci8 is ``.ci/run`` in a clean clone of commit fead949 with an empty
``HOME``: 14 of 14 steps passed, and its flow wrote the same final DEF.

Not checked
-----------

- Run f6's whole sign-off: stopped once run t9 existed.
- The ninth variant on other placements than run f6's: a later placement
  may leave pieces that no variant mends.
- The reset crossings' timing at the ports rests on zero-delay simulation
  and on reading the RTL; the synchronizers' own windows are not simulated.

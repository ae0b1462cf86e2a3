Runs
====

Each row is a run of the flow that decided something; its record beside this
file gives the report lines, the diagnosis and the fix. Setup and hold are
the flow's own figures on extracted wires at the aged slow and the fast
corner, in the functional mode, unless the record names sign-off. SRAM
timing rests on their typical view and is an estimate.

=== =================================== ============= ========= ========= ========= =========== ========== ==========
Run Record                              Stage reached WNS (ns)  TNS (ns)  Hold (ns) GR overflow DRC        Area (um2)
=== =================================== ============= ========= ========= ========= =========== ========== ==========
01  ``01_early_placed.rst``             placement     not timed not timed not timed not routed  not routed as run 02
02  ``02_first_full_flow.rst``          final         -9.70     -456.6    +0.12     0           0          4,632,141
03  ``03_trunk_and_timing_signoff.rst`` final         -0.27     -3.7      +0.09     0           0          not kept
04  ``04_timing_signoff_full_rtl.rst``  final         -0.46     -26.7     +0.14     0           0          4,679,869
05  ``05_scan_mode_free.rst``           final         -1.16     -117.1    +0.14     0           0          not kept
06  ``06_whole_signoff.rst``            signoff       +0.07     0         +0.12     0           0          4,717,784
07  ``07_signoff_after_size_round.rst`` signoff       +0.08     0         +0.16     0           0          4,726,318
08  ``08_moved_pin_buffer.rst``         signoff       +0.05     0         +0.16     0           0          not kept
09  ``09_whole_signoff_pass.rst``       signoff       +0.05     0         +0.16     0           0          4,722,706
10  ``10_inverter_clock_tree.rst``      signoff       +0.05     0         +0.13     0           0          4,709,436
11  ``11_handoff_views.rst``            views         as run 10 as run 10 as run 10 as run 10   as run 10  as run 10
12  ``12_equivalence.rst``              equivalence   as run 10 as run 10 as run 10 as run 10   as run 10  as run 10
13  ``13_eight_lanes.rst``              final         +0.08     0         +0.14     0           0          4,685,718
14  ``14_trunk_rule.rst``               final         +0.06     0         +0.13     0           0          4,710,205
15  ``15_signoff_eight_lanes.rst``      signoff       +0.19     0         +0.13     0           0          4,694,577
16  ``16_trunk_kept.rst``               final         +0.05     0         +0.14     0           0          4,693,700
17  ``17_view_period.rst``              views         +0.07     0         +0.13     0           0          4,694,608
18  ``18_nine_lanes.rst``               views         +0.09     0         +0.15     0           0          4,739,809
19  ``19_signoff_nine_lanes.rst``       signoff       +0.19     0         +0.14     0           0          4,740,158
20  ``20_release_1_0.rst``              release       +0.19     0         +0.14     0           0          4,740,158
21  ``21_trunk_redrawn.rst``            signoff       +0.25     0         +0.14     0           0          4,738,639
22  ``22_trunk_rerouted.rst``           final         +0.06     0         +0.14     0           0          4,737,268
23  ``23_release_1_1.rst``              release       +0.23     0         +0.13     0           0          4,737,268
24  ``24_shift_views.rst``              views         as run 23 as run 23 as run 23 as run 23   as run 23  as run 23
25  ``25_trunk_sites.rst``              final         +0.05     0         +0.14     0           0          4,715,947
26  ``26_endpoint_trace.rst``           final         +0.07     0         +0.15     as run 21   0          4,738,639
27  ``27_trunk_check.rst``              final         +0.05     0         +0.15     as run 23   0          as run 23
28  ``28_release_1_2.rst``              release       +0.18     0         +0.14     0           0          4,704,985
29  ``29_trunk_eco.rst``                final         +0.08     0         +0.14     not read    0          4,705,586
30  ``30_record_1_3.rst``                signoff       +0.17     0         +0.14     not read    0          4,705,586
31  ``31_mended_rtl.rst``                signoff       +0.27     0         +0.14     0           0          4,730,111
32  ``32_outline_held.rst``             signoff       +0.27     0         +0.13     0           0          4,746,264
=== =================================== ============= ========= ========= ========= =========== ========== ==========

Runs 03 to 05 were also timed by sign-off, whose figures their records
give (setup -0.233 ns, hold +0.048 ns in run 04). Run 06 is the whole
sign-off (run full2): setup +0.113 ns, hold +0.149 ns, 28 checks passed and
clocks failed on one port register's skew. Run 07 is the whole sign-off
on the present flow (run full3): setup +0.178 ns, hold +0.144 ns, 28 checks
passed and clocks failed on one clock pin's slew at the typical corner.
Run 08 mends that pin; sign-off's clocks, slack and electrical checks pass
on it (run b25). Run 09 is the whole sign-off of that layout (run full5),
which passed every check. Run 10 replaces the core clock's trunk and leaf
trees with an inverter tree; its first whole sign-off (run full6) failed
clocks and electrical, and the second (run full7) passed every check with
clk insertion within 4.5 ns. Run 11 writes the hand-off views of run 10's
layout, and run 12 proves its routed netlist equal to the RTL through the
synthesized netlist. Run 13 moves to eight lanes with a routing lane along
the east column. Run 14 routes the layout of run 10 again without timing in
the detailed route, which keeps the trunk's rule on all but four pieces of
two nets. Run 16 routes the trunk alone in a stage of its own after the tree
and holds its wires through the signal route, which times again, and the
routed repairs. Run 17
rebuilds the layout of commit c7a4c6d with the last repair round timing as
sign-off does, which brings the slow view's minimum period under the clock
period. Run 18 lays the block out at nine lanes, after a coded MB of 421
cycles at eight, and run 19 is its whole sign-off (run full11). Run 20 is the release run
of release 1.0 (run rel1), which repeated run 19's figures. Run 21 redraws the
trunk stage's long narrow pieces at the rule by script, and its whole
sign-off runs full12 and full13 give the sign-off figures of its row. Run 22
holds other nets at twice the minimum spacing from the trunk and routes again,
on a map of the rule's room, each trunk net that the redraw leaves off the
rule (runs ring1 to ring3); run 23 is its sign-off and the release run of
release 1.1 (runs rel3, rec3 and rel4), whose sign-off figures its row gives.
Run 24 (run hv1) writes and checks the timing views of the scan shift mode on
the layout of release 1.1. Run 25 (run s2) places every cell of the trunk on
a site whose trunk pins have free met4 columns, which leaves 6 trunk pieces
against 9; its trials s1 to t4 are in its record.
Run 26 rebuilds run full13's layout from commit 4f935c0 (run trace1, whose
flow figures its row gives) and traces run rel3's one more timed endpoint
to an antenna load gate on a scan input's net. Run 27 (runs chk1 and chk2)
finds where the router's check of the trunk stage sees dead ends and
overlaps on the trunk and mends the redraw that leaves them.
Run 28 is the sign-off of release 1.2 (runs r12b, rec12 and rel12), the
layout of run 25 with the mended redraw, whose sign-off figures its row
gives.
Run 29 is the trunk ECO (trials e1 to e12, flow runs f1 to f4), which
leaves no trunk piece; its row gives run f4's flow figures. Run 30 is the
whole sign-off of run f4's layout with ``--record`` (run rec13), whose
sign-off figures its row gives. The GR overflow of runs 29 and 30 was not
read from their logs. Run 31 is the layout of the mended RTL (run f5) and
its whole sign-off (run rec15), which failed the goals check on the die
area. Run 32 holds the core at the outline of RTL freeze and mends the last
trunk piece (run t9); its whole sign-off (run rec16) passed every check but
the goals check's pending row of the die area, under which nothing failed.
Rows 31 and 32 give the sign-off figures of runs rec15 and rec16.
Area is the design area
of cells, taps and SRAMs in the final stage. The core is 7,967,867 um2 in
runs 01 and 02, 7,983,578 um2 (3,221.84 x 2,477.92 um) in run 04 and
8,072,000 um2 (3,239.78 x 2,491.52 um) in runs 06 and 07. ``venc_floorplan.png``
shows the floorplan with its
power grid (met4 vertical, met5 horizontal straps) from the power grid stage
of run 02, and ``venc_layout.png``, ``venc_units.png``, ``venc_trunk.png`` and
``venc_congestion.png`` the routed layout of run t9, recorded by run rec16
(run 32, ``make pictures`` and ``make picture``). ``trunk_place_tap13_15.png``,
``trunk_place_tap14_3.png`` and ``trunk_place_east555.png`` show the three
places of the trunk report's nine pieces on the trunk stage's DEF of run rel4,
each with the trunk nets' cells, wires and pins over the cells and straps
(``make trunk-places`` with that DEF and the windows that their captions
give), and ``trunk_place_clk_tap_11_1_1474_574.png``,
``trunk_place_clk_tap_15_1_1287_1028.png`` and
``trunk_place_clk_tree_1_1_1_0_0_2596_1405.png`` the three places of the six
pieces of run s2 (``make trunk-places`` on its trunk stage's DEF, windows
from its trunk report). ``trunk_place_eco_tap_11_1_*.png``,
``trunk_place_eco_tap_15_1_*.png`` and ``trunk_place_eco_tree_1_1_1_0_0_*.png``
(before and after) show the three places of run 29 on the trunk
stage's DEF of run rel12 and of run f3, whose trunk stage run f4 repeats
(``make trunk-places`` with the windows in their captions).
``trunk_place_clk_tap_26_1_1321_1516.png`` shows the one place that the
trunk report lists on run f5's trunk stage's DEF (``make trunk-places``).
``trunk_place_eco_tree_0_0_0_0_1_before.png`` and
``trunk_place_eco_tree_0_0_0_0_1_after.png`` show the place of run 32's
last piece on the trunk stage's DEF of run f6 and of run t9.
``signoff.csv`` holds the figures of run rec16, written by sign-off's
``--record``. Run 11 writes the hand-off views of run 10's layout
and checks them.

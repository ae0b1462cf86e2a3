Trunk pieces redrawn at the rule
================================

On the release layout (run rel1) the trunk report listed 171 pieces of trunk
at the minimum width or below met4, 2,200 um on 57 of the 301 trunk nets,
the same on the trunk stage's DEF and the final DEF. The trunk stage routes
the trunk alone, so every one of them was drawn by the router there, before
any signal wire existed. The router's log of that stage says that it wrote
1,203 um of 54 trunk nets at the default width near pins, and 2,051 um in
all (``tools/README.rst``, section Tapering of the trunk, gives its lines).

Cause
-----

The router writes a trunk wire at the minimum width wherever it does not keep
the rule, and in the trunk stage that is near pins and beside the grid. It
also tunnels under a met4 strap on met3, and reaches some pins on met2 or
met3 for more than two rows. No option of the router keeps the rule there
(``tools/README.rst``, section Tapering of the trunk). Of the 171 pieces, 119
were narrow met4 or met5 and 52 ran on met1 to met3.

Fix
---

``flow/trunk_rule.tcl`` redraws the trunk stage's long pieces by odb, right
after the trunk route and before any signal net is routed. Each piece longer
than two rows that is off the rule is tried in turn:

- a narrow met4 or met5 piece is widened to the rule in place;
- a met2 or met3 piece is lifted to met4 at the rule on the same line, with
  a via stack at each end;
- a horizontal met3 or met5 piece is drawn on met5 at the rule on its own
  line or up to 9 um off it, with met4 risers at its ends, between the met5
  straps, after moving another trunk net's met5 piece aside where that one
  stands in the way.

A change is kept only where the new metal keeps the rule's spacing on met4
and met5 and the minimum spacing below, from the grid, the ports, the SRAMs,
the cells' pins and every other trunk net, and where the net's own wire
stays in one piece, with no via side open and no pad island under the
minimum area. ``make trunk-rule-fault`` damages three trunk nets (a via
taken out, the longest met5 segment cut, a lone via added) and the redraw's
fault count rose on all nine damages. Its first version cut the first met5
segment of each net, and on ``clk_root_net`` that piece was not needed for
the connection, so the count stayed at 0. It now cuts the longest segment.

The first version of the redraw (commit 321a4e3) checked a move against the
pieces that the move itself takes out, which blocked many moves by their
own old vias. The second (commit 7d946ef) leaves those out of the check and
adds the move of another net's piece.

Results
-------

Both runs are ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a
clean checkout under the working area, with an empty build folder, so the
lock was compared.

================================== ============= ============= =============
Figure                             rel1          full12        full13
================================== ============= ============= =============
Commit                             6fbfbd6       321a4e3       5e6f9a6
Trunk report, exceptions           171           83            78
Trunk nets with an exception       57            42            40
Length of the exceptions (um)      2,200         1,189         981
Longest piece (um)                 146.3         146.3         51.8
Flow's final setup / hold (ns)     +0.100/+0.145 +0.05/+0.15   +0.07/+0.15
Sign-off setup, func, slow (ns)    +0.187        +0.231        +0.249
Sign-off hold, func, fast (ns)     +0.139        +0.140        +0.139
Clock insertion, clk (ns)          3.054-4.358   3.077-4.348   3.062-4.332
Sign-off verdict, checks passed    PASS, 30      PASS, 29      PASS, 29
================================== ============= ============= =============

The trunk report gives the same count on the trunk stage's DEF and the
final DEF in both runs, so the routes and repairs after the trunk stage
keep the redrawn wires. Run full12 passed DRC, LVS and routing with 0
violations, and its scan shift simulation, four-state check, clock report,
view check and equivalence chain passed::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: clk: 22281 pins, latency 3.077 to 4.348 ns, mean 3.852, skew 1.270
    clock_report: 0 pins over 4.5 ns or without a clock, of 22743

Run full13 took 97 minutes, as did run full12. Its sign-off lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 2004 s
            setup/func/ss_100C_1v60: 0.24887 ns (at least 0), u_intra.g_lane[7].u_lane.pair_sum[0][9]$_DFF_P_/Q to u_intra.g_lane[7].u_lane.cost[13]$_DFF_P_/D
            hold/func/ff_n40C_1v95: 0.13947 ns (at least 0), u_intra.win_d1[3]$_DFF_PP0_/Q to u_intra.win_d2[3]$_DFF_PP0_/D
    PASS  clocks       16 of 16 items passed, 3063 s
            port_skew/func/ss_100C_1v60/hclk: 0.35058 ns (at most 0.5), 0 of 459 port registers over
            port_skew/func/ss_100C_1v60/clk: 0.19814 ns (at most 0.5), 0 of 252 port registers over
            port_skew/shift/ss_100C_1v60/clk: 0.46666 ns (at most 1.2), 0 of 267 port registers over
            slew/func/tt_025C_1v80: 97.241 ps (at most 150), 0 of 22699 pins over
    PASS  routing      6 of 6 items passed, 3528 s
    PASS  drc          3 of 3 items passed, 3939 s
    PASS  lvs          11 of 11 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 2848 s
            drop/VSS: 0.58389 % (at most 3), 10.5 mV at clk_tree_0_0_1_1_1_0_0 (1428.3, 930.24)
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks on the same layout::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: hclk: 462 pins, latency 2.305 to 3.463 ns, mean 2.824, skew 1.159
    clock_report: clk: 22281 pins, latency 3.062 to 4.332 ns, mean 3.846, skew 1.270
    trunk_report: 78 exceptions
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.549 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.020 ns at cap_wr_in[56], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.015 ns at cap_wr_in[29], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

The make target ended with status 2 because the trunk report failed. Every
other project check passed, and ``make equiv`` proved the synthesized netlist
equal to the RTL (exit 0).

What stays open
---------------

The trunk report of run full13 lists 78 pieces on 40 nets. 41 are narrow
met4 or met5 (388 um on 28 nets), where the rule's width would come within
the rule's spacing of a grid strap, another trunk net or the net's own wire,
and no move within 9 um fits. 37 run below met4 (594 um), most of them met3
under or beside a met4 strap, where neither a met4 wire nor a met5 line with
risers fits. The longest is 51.8 um of met3 on ``clk_tree_1_0_0_0_1_0_0_net``
at (2273.3, 555.9), beside the bitstream SRAM's edge. The item stays open in
``signoff/pending``. Moving whole trunk branches to free lines, or placing
the trunk buffers with the grid's pitch in mind, was not tried.

The router reports that the signal route and the last ECO route kept only
the fixed-wire spacing beside the trunk at 694 and 656 places (905 and 765 in
run full11).

The router's own check (``detailed_route -check_only``) on the redrawn trunk
stage lists dead ends and overlaps on met4 where a riser runs over the net's
own wire (``tools/README.rst``). They are the same metal twice, not a gap,
and sign-off's routing, DRC and LVS checks pass on the final layout. The
trunk report does not judge spacing.

The unit bench of the intra unit failed cases refresh, minframe, rowqp and
workload since commit 0be3fa1 (``runs/12_equivalence.rst``). The bench
expected writeback descriptors only for coded MBs, while the unit also sends
one for a frame's skipped last MB. Commit 0ef6247 mends the bench, and
``tb/unit/intra/run.sh`` passes all nine cases on main. The RTL did not
change.

Clock trunk at its rule
=======================

On the layout of run full7 (commit b9c2482) the trunk report listed 20
exceptions. The router had drawn the 293 trunk nets at the minimum width in
498 um of wire, 17 of the pieces 5.5 to 10 um long against the two cell rows
allowed for the way into a pin, the longest 16.1 um of met5 on
clk_tree_1_0_0_0_1_net::

    trunk_report: exception clk_tree_1_0_0_0_1_net: a 16.1 um piece of met5 at minimum width
    trunk_report: exception clk_tree_1_net: a 13.5 um piece of met5 at minimum width
    trunk_report: exception clk_tree_0_1_0_1_net: a 11.7 um piece of met5 at minimum width
    trunk_report: 20 exceptions

Cause
-----

Not every narrow piece lay at a pin of its own net. The 16.1 um piece ran
over hclk_host_2, a trunk buffer of the other clock, and stopped 8.04 um
either side of its input pin. Others lay beside trunk inverters of the same
tree node, which stand side by side, or at a jog of met4 around a signal
wire on the same track. By the router's own count in the route log, 498 um
of trunk wire was narrowed, 168.2 um of it on 16 nets near pins, and the
rule's spacing was not kept at 4 places (the lines are in
``tools/README.rst``, section Tapering of the trunk).

Routing with timing, the router lets slack decide the spacing of the nets
that it favours, and it narrowed the trunk in more places than it does
without timing.

Trials
------

Each trial ran the tree stage (where it changed) and the route stage at
4 threads in a folder of its own under ``build/``, from the placed design of
run full7. Taper is the router's count of narrowed trunk wire, near pins
its count of that wire near pins, and off layers its count of trunk nets
that left met4 and met5. Exceptions are those of the present trunk report on
the routed DEF, or of the earlier report where the DEF was not kept.

===== ================================================ ===== ===== ====== ==============
Trial Change                                           Taper Near  Off    Exceptions
                                                       (um)  pins  layers
                                                             (um)
===== ================================================ ===== ===== ====== ==============
none  run full7                                        498   168.2 0      28 (final DEF)
t1    trunk nets routed first                          498   168.2 0      20 (earlier)
t3    detailed route without timing                    386   136.6 0      3 (earlier)
t2    t3 with the trunk nets first                     386   136.6 0      4
t4    trunk alone without timing, then the rest        440   136.9 0      18 (earlier)
      with timing
t5    t3, each trunk cell FIRM in a slot of its own    405   107.4 1      19
      between met4 straps, pins in the middle row
      between met5 straps
t6    t5 with the trunk nets first                     405   107.4 1      not kept
t7    t5, first-level gates in slots too               1597  928.6 7      not kept
t8    t5, global route without timing                  712   311.1 0      not kept
t9    t5 with the slots PLACED, not FIRM               659   291.5 2      67
t10   slots at the planned height, PLACED              1643  844.3 28     163
t11   node inverters a quarter of the way to their     1303  645.0 1      102
      sinks
t12   node inverters half way to their sinks           1502  761.2 1      121
t13   the tree stage run again, route as t3            386   136.6 0      4
t14   tree stage with 16 free sites beside each trunk  550   262.1 2      72
      cell, route as t3
===== ================================================ ===== ===== ====== ==============

Routing without timing was the one change that helped. Every change to the
places of the trunk cells narrowed more of the trunk, most where the slots
put trunk and gate pins into the few rows between met5 straps that a wire of
twice the width and spacing can use. With a met5 strap every 20.4 um, such a
wire's centre line must lie in the 9.2 um between 5.6 um from one strap and
5.6 um from the next, which holds two trunk wires. Trial t5 also missed
setup by 0.026 ns after the routed repairs. Trial t13 repeated the tree stage
of run full7 at 4 threads, and its route matched t3's.

Fix
---

The route stage takes its detailed route options from a hook, which routes
without timing (commit 3d7183f). The routed repairs route only the nets that
they change and left the trunk wires as they were. The trunk report now
reads its allowance from the row height in the DEF and lists every narrow
piece with its place, and ``doc/plan.rst``, section Clocks and resets, states
which pieces it allows and why (commit d125cc3). On run full7's layout it
gives 28 pieces where the earlier report gave 20 lines, one for each net and
layer, and exits 1.

Result
------

The flow from the route stage on (``make route final``, 4 threads), on the
placed design and tree of run full7::

    trunk_report: exception clk_tree_1_1_0_0_0_0_1_net: a 14.1 um piece of met5 at minimum width at (1794.4, 1497.4)
    trunk_report: exception clk_tree_1_1_0_0_0_0_1_net: a 11.7 um piece of met5 at minimum width at (1783.3, 1490.6)
    trunk_report: exception clk_tree_1_1_0_0_0_0_1_net: a 19.6 um piece of met4 at minimum width at (1783.3, 1490.6)
    trunk_report: exception clk_tree_1_1_1_1_0_1_0_net: a 11.3 um piece of met4 at minimum width at (2439.6, 2111.6)
    trunk_report: 4 exceptions
    clock_report: clk: 22281 pins, latency 2.862 to 4.300 ns, mean 3.778, skew 1.438
    check_routed: pass worst setup slack 0.061 ns
    check_routed: pass worst hold slack 0.131 ns
    check_routed: pass router violations 0

=============================== ================ ================
Figure                          Run full7        This run
=============================== ================ ================
Trunk report, present           28 pieces        4 pieces
Trunk report, earlier           20 lines         3 lines
Narrowed trunk wire             498 um           386 um
Flow setup, hold (ns)           +0.051, +0.131   +0.061, +0.131
Router violations               0                0
clk insertion, aged ss (ns)     2.895 to 4.342   2.862 to 4.300
hclk insertion, aged ss (ns)    2.311 to 2.796   2.306 to 2.805
=============================== ================ ================

Sign-off's slack, clocks and electrical checks on this layout
(``--only slack,clocks,electrical -j 4``, 27 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
            setup/func/ss_100C_1v60: 0.14811 ns; hold/func/ff_n40C_1v95: 0.12717 ns
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 127.49 ps (at most 150), 0 of 22699 pins over
            port_skew/func/ss_100C_1v60/clk: 0.22442 ns (at most 0.5)

Against run full7 setup fell from +0.182 to +0.148 ns, hold rose from
+0.125 to +0.127 ns, the clock pin slew went from 127.65 to 127.49 ps and
the port register skew from 0.214 to 0.224 ns.

Both nets that remain leave three clkinv_16 of one tree node that abut in
neighbouring rows (clk_tree_1_1_0_0_0_0_1 beside clk_tree_1_1_0_0_0_1_0 and
above clk_tree_1_1_0_0_0_0_0), and the router narrows them beside the other
two inverters' pins. Every trial that moved the trunk cells apart narrowed
more wire elsewhere, so ``signoff/pending`` keeps the trunk report as an
open item of the router.

What was not checked
--------------------

The report holds each narrow piece to two rows but does not check where it
lies. A probe that also held each piece to within two rows of the outline of
a cell or port on the trunk found 22 pieces of 0.6 to 4.4 um further out on
this layout, where the router leaves a pin on met3 and climbs to met4 a few
microns aside. The whole sign-off was not run on this layout, and neither
were the scan shift simulation and the routed equivalence.

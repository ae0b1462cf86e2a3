Router check of the trunk
=========================

The router's own check of the wiring (``detailed_route -check_only``, see
``tools/README.rst``, section Hooks) on the rerouted trunk stage of release
1.1 lists 160,106 opens, 10 overlaps and 9 dead ends. The opens are the
signal nets, which that stage leaves unrouted. The overlaps and dead ends
lie on met4 of 10 trunk nets, and the trunk nets are whole at that stage, so
they are not an effect of checking a partial route. This record says what
each of them is, where it comes from and how the redraw now leaves none.

Runs chk1 and chk2 start from the tree stage of run rel4 (the release run of
release 1.1, commit 35d82e0) in a working copy, at four threads. Run chk1 is
the trunk stage of commit 036ed38 with the router's check after each step.
Its DEF is the same file as run rel4's, byte for byte. Run chk2 is the trunk
stage of commit d8958c3, which holds the mend, followed by the route, the
three repair stages and the final stage.

What the check finds
--------------------

You can repeat the examination on any database with::

    make trunk-check CHECK_DB=build/flow/6_trunk.odb

It writes the router's report, the list of places on trunk nets with the
net's own pieces on the line through each place, and a picture of each place
(``flow/scripts/trunk_check.tcl``, ``trunk_check_picture.py``). The target
fails when a violation lies on a trunk net. ``CHECK_PLACES`` takes an
earlier list and describes and draws its places again. On run rel4's trunk
stage it gives::

    trunk_check: 160125 violations, 19 on trunk nets at 14 places; on other nets: 160106 Open
    trunk_check: FAIL, 19 violations on trunk nets

and on run rel4's final layout, where every signal net is routed::

    Violations left: 10 Overlap, 9 DeadEnd.
    trunk_check: 19 violations, 19 on trunk nets at 14 places; on other nets: none

The 14 places and their descriptions are the same in both lists, so the
signal route and the repairs keep these pieces as they are. The later routes
report 0 violations because they pass over the trunk nets as special, and
sign-off's routing, DRC and LVS checks pass, because the extra metal belongs
to the net that it touches and keeps its spacing from every other net.

Cause
-----

Run chk1 ran the check after the router's trunk route, after each redraw and
after each reroute pass. The router's own trunk wire has no violation. The
first redraw leaves 16 (15 of those that remain and one on
``clk_tree_1_1_1_net``, which the first reroute pass routes again). The
second redraw adds 4 on ``clk_tap_23_1_net`` and ``clk_tap_45_0_net``, and 5
on ``clk_tap_56_3_net``, which the second reroute pass routes again. The
redraw makes all 19.

Each place is where the redraw moved a horizontal piece onto met5 at a new
line, 1.2 to 5.6 um from the old one at these places. It adds a met4 riser at the rule from
the old line to the new one and takes the old via between met4 and met5
out. Two things are then left:

- Dead end. Where the new line lies between the pin and the old line, the
  met4 from the new via to the old line stays, and it now ends in nothing.
  These stubs are 0.68 to 4.80 um long, all at the rule's width.
- Overlap. The riser is laid where met4 of the net already runs, because the
  redraw looks for one segment that covers the whole rise and does not see
  two that cover it together. A riser also crosses back over the old met4
  from the pin to the old line. Where the redraw widened the router's piece,
  the router's short narrow piece beside it is left under the new one.

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 8 12

   * - Net
     - Place (x, y um)
     - Kind
     - Real?
     - Mend
   * - ``clk_tap_23_1_net``
     - (622.38, 2452.42)
     - riser back over the met4 from the pin's via, 0.68 um of it past the
       via in nothing
     - yes
     - join, cut back
   * - ``clk_tap_23_1_net``
     - (645.38, 2451.74)
     - riser over the met4 from the pin's via, 1.36 um twice
     - yes
     - join
   * - ``clk_tap_25_0_net``
     - (999.58, 1633.70)
     - stub of 4.80 um below the new via
     - yes
     - cut back
   * - ``clk_tap_45_0_net``
     - (2560.82, 1047.02)
     - stub of 1.20 um above the new via
     - yes
     - cut back
   * - ``clk_tap_45_3_net``
     - (2707.10, 1099.90)
     - stub of 1.90 um below the new via
     - yes
     - cut back
   * - ``clk_tap_50_3_net``
     - (2353.82, 1550.70) and (2353.82, 1552.10)
     - riser over two met4 pieces at the rule, and a narrow piece of 3.40 um
       under one of them
     - yes
     - join
   * - ``clk_tree_0_0_1_0_1_1_0_net``
     - (1466.71, 591.90) and (1466.71, 593.30)
     - riser over two met4 pieces at the rule, and a narrow piece of 3.40 um
       under one of them
     - yes
     - join
   * - ``clk_tree_0_0_1_1_0_0_1_net``
     - (1047.42, 800.70)
     - stub of 3.68 um below the new via
     - yes
     - cut back
   * - ``clk_tree_0_0_1_1_0_0_1_net``
     - (1102.62, 800.70)
     - riser over the met4 from the pin's via, 3.40 um past the via in
       nothing
     - yes
     - join, cut back
   * - ``clk_tree_0_1_0_1_net``
     - (745.66, 1943.10)
     - stub of 1.50 um below the new via
     - yes
     - cut back
   * - ``clk_tree_1_0_0_1_0_1_0_net``
     - (1861.39, 1082.90)
     - riser over the router's narrow met4 from the pin's via, 0.68 um past
       the via in nothing
     - yes
     - join, cut back
   * - ``clk_tree_1_1_0_0_1_1_1_net``
     - (2374.06, 1732.30)
     - stub of 1.90 um below the new via
     - yes
     - cut back

Every place is real in the sense that the router counts it against the
net's own wire: a stub is metal that connects nothing, and an overlap is the
net's metal laid twice. None of them is a short to another net or an open
of the clock, and sign-off's DRC and LVS pass with them. Their only
electrical effect is the stubs' few microns of wire on the trunk.

The pictures in ``runs/trunk_check/rel4`` show each place on run rel4's
trunk stage, numbered as in the list, with each piece of the net outlined
on its own. Those in ``runs/trunk_check/mended`` show the same windows on run
chk2's trunk stage. Both sets were written by ``make trunk-check``.

.. image:: trunk_check/rel4/place_11.png
   :width: 240

.. image:: trunk_check/mended/place_11.png
   :width: 240

Fix
---

``flow/trunk_rule.tcl`` now tidies the wire of each net that it changed,
before writing it back:

- pieces of the net on one met4 or met5 line that lie over each other are
  joined into one, and a narrow piece loses the part that a piece at the
  rule covers;
- each met4 or met5 end that meets no other metal of the net is cut back to
  the nearest via or joint on its segment;
- a segment that meets other metal at one point only goes, with a via on it
  that nothing else meets on its layer.

No metal is added, and a change is kept only where the net's wire has no
more faults than before, as for every other change of the redraw. The
redraw's log on run chk2::

    trunk_rule: 8 pieces over another of the net joined, 8 open ends cut back to a joint, 1 segments left open at one end taken out
    trunk_rule: 3 pieces over another of the net joined, 3 open ends cut back to a joint, 1 segments left open at one end taken out

The second line's segment was on ``clk_tap_56_3_net``, a narrow met4 piece
whose two ends the second redraw had left open on either side of one via. A
trial of the tidy that only cut ends back left 3 dead ends there, until the
second reroute pass routed the net again, so the tidy now takes such a
segment out with its via.

Results
-------

================================================ ================ ================
Figure                                           rel4 and chk1    chk2
================================================ ================ ================
Commit                                           036ed38          d8958c3
Router's check, trunk stage                      160106 Open,     160106 Open
                                                 10 Overlap,
                                                 9 DeadEnd
Router's check, final layout                     19               0
Trunk nets with a violation                      10               0
Trunk report, pieces off the rule (both DEFs)    9 (99.3 um)      9 (99.3 um)
Places within the rule's spacing, final DEF      0                0
Trunk met4 on the trunk stage (um)               47,001.8         46,967.0
Router violations of the later routes            0                0
Flow's final setup / hold (ns)                   +0.058 / +0.135  +0.050 / +0.147
Trunk stage at four threads (min)                10.6             11.2
================================================ ================ ================

The reroute passes tried and kept the same nets in both runs, and the trunk
report lists the same 9 pieces. The trunk's met4 is 34.8 um shorter, on the
10 nets of the list. The signal route changed a little with the trunk's
metal, which moved the flow's final setup by 8 ps. ``make trunk-rule-fault``
still catches every damage on run chk2's trunk stage.

What was not checked
--------------------

Run chk2 was not signed off, so its DRC, LVS, antenna, clock insertion and
sign-off timing were not run. The tidy was tried on this one layout; it has
no guard of its own on damaged wires, and the place check was seen to fail
only on run rel4's two databases and with its hook missing, not on a report
line that it cannot read. The test command does not run the place check.

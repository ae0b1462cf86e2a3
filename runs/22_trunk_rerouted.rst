Trunk spacing held and trunk nets routed again
==============================================

This is the sixth attempt at a trunk that keeps its rule, on the placement of
runs 19 to 21 (the same DEF of the tree stage). Runs ring1 to ring3 are
``make final THREADS=8`` from the tree stage of run full13's build in a
working copy; run rel3 is the release run of the result
(``runs/23_release_1_1.rst``).

Where run full13 stood
----------------------

The trunk report of run full13 listed 78 pieces on 40 trunk nets. It did not
judge spacing, while the specification asks for the trunk at double spacing
too, and the router had said that other nets kept only the spacing of fixed
wires beside the held trunk at 694 places.

Cause
-----

- Spacing. Around each detailed route after the trunk stage the trunk nets
  are special, and the router keeps only the minimum spacing from a special
  net's wire, not the rule's (``tools/README.rst``, section Tapering of the
  trunk). The trunk report now lists each place where another net's metal
  comes within twice the minimum spacing of a trunk wire at the rule on met4
  or met5. On run full13's final DEF it lists 699 such places, and none on
  its trunk stage's DEF. (The messages of commits e82f625 and 5470979 say 700: that count
  took the straps' ends 0.8 um too long, which commit e82f625 mends.)
- Pieces. Of the 32 met5 pieces, 23 lie with their centre line, as the
  report places them, 5.6 um or more from the nearest met5 strap, where a
  met5 wire at the rule keeps the rule's spacing from the grid, and so do
  20 of the 28 met3 pieces; 8 of the met5 pieces lie 3.7 um from a strap.
  The redraw's list of pieces left names, for most of them,
  another trunk net's metal or the net's own as what the rule's metal would
  come too near, and for the met3 pieces under a met4 strap the strap
  itself. Met5 holds only two wires at the rule between two straps (20.4 um
  apart, 9.2 um for the wires' centre lines), so where many trunk nets meet,
  as round ``clk_tree_1_1_1`` near (2590, 1460), the pieces find no room by
  moving one at a time.

Fix
---

1. ``flow/trunk_hold.tcl`` lays a ring of obstruction, 0.1 um deep, on met4
   and met5 at the minimum spacing from every trunk shape and every strap,
   with nothing over the trunk itself, around each signal and repair route,
   and takes it out after the route. Another net keeps the minimum spacing
   from the ring, so more than twice the minimum from the trunk.
2. ``flow/trunk_reroute.tcl`` routes again, in the trunk stage, each trunk
   net that the redraw leaves off the rule, with the other trunk nets held,
   on a map of obstructions laid for that route alone: the same ring round
   the other trunk nets and the grid, and met2 and met3 closed except within
   two rows of the net's cells. A new route is kept only where the net is
   whole, lies inside the map's area, keeps the rule's spacing on met4 and
   met5 and leaves less wire off the rule in pieces longer than two rows.
   Three passes differ in the area's margin (40 um, then 100 um) and in
   whether met2 and met3 are closed; the redraw runs after each.

``make trunk-rule-fault`` now also lays a met5 wire at the rule 2 um from a
strap beside three trunk drivers: the reroute's spacing check refused all
three, and passed the same three nets' wires as they stand.
``tests/test_trunk_report.py`` gives the report a small hand-written layout:
a signal wire 0.45 um beside a met4 trunk wire and one 2.0 um beside a met5
trunk wire are each listed, and both at the rule's spacing are not.

Trials
------

- ring1, the ring alone: the route and the three routed repairs closed with
  0 router violations, the final DEF has no place within the rule's spacing
  of the trunk (699 before), and the flow's final setup and hold were
  +0.08 and +0.14 ns (run full13: +0.07 and +0.15). The trunk report: the
  same 78 pieces, and no place.
- Reroute by hand on the tree stage of run full13, three nets one at a time
  with met1 to met3 closed near them: all three came back at the rule, in
  about a minute each. In batches of nets apart, with met1 closed as well,
  the first batch had not ended after 16 minutes and was stopped; with only
  met2 and met3 closed a batch took under a minute, and 31 of the 40 nets
  were kept.
- ring2, two passes in the flow: 16 pieces and 4 places on the trunk stage,
  20 exceptions, the same on the final DEF. The places came from a new
  route that passed round the bitstream SRAM beyond the map's area, 2.9 um
  from ``hclk_host_1_net`` on met5, where the spacing check, confined to the
  area, did not look. The area now takes in the net's first wire, and a
  route that leaves it is not kept.
- ring3, three passes (commit 74f0006): 9 pieces on 5 nets and no place, the
  same on the trunk stage's DEF and the final DEF.

Results
-------

============================================ ============= ============= =============
Figure                                       full13        ring1         ring3
============================================ ============= ============= =============
Commit                                       5e6f9a6       (working)     74f0006
Trunk report, pieces off the rule            78            78            9
Trunk nets with such a piece                 40            40            5
Length of those pieces (um)                  981           981           99.3
Longest piece (um)                           51.8          51.8          19.1
Places within the rule's spacing, final DEF  699           0             0
Router violations, last route                0             0             0
Flow's final setup / hold (ns)               +0.07/+0.15   +0.08/+0.14   +0.06/+0.14
============================================ ============= ============= =============

The trunk stage of ring3 took about seven and a half minutes at eight
threads, of which about six went to the three passes (12 batches); the
whole flow from the tree stage to the final DEF took 11.6 minutes.

What stays open
---------------

The 9 pieces of ring3, listed in ``signoff/pending`` under
``trunk_report``: an 8.8 um piece of met4 at the minimum width on
``clk_tap_14_3_net``, whose new routes came apart in all three passes, and 8
pieces below met4 on ``clk_tap_13_5_net``, ``clk_tap_15_1_net``,
``clk_tree_1_0_0_0_1_net`` and ``hclk_host_1_net``, the longest 19.1 um of
met1 on ``clk_tap_13_5_net``, where each new route took more wire off the
rule than the old one or left its map. Placing the trunk's cells and gates
with the straps' pitch in mind, which would thin the crowd round them, was
not tried.

The reroute's acceptance looks at met4 and met5 for spacing and at the whole
wire for connection; it does not check the minimum spacing below met4, which
the router keeps and sign-off's DRC judges on the final layout.

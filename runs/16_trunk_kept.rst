Clock trunk routed first and kept
=================================

On the final layout of run full10 the trunk report listed 130 pieces of
trunk narrowed to the minimum width or run below met4, 1,615 um in all. The
router drew the trunk together with every signal net, and each routed
repair routed it again, so the count moved from 4 to 66 and 130 with small
changes of the layout. Its route stage logged::

    [WARNING DRT-9920] The spacing of a non-default rule is not kept at 7 places; wire there that is no wider than the default is written as TAPER.
    [WARNING DRT-9919] 1179.6 um of wire of 57 nets could not keep their non-default rule away from pins and are written as taper.
    [INFO DRT-9922] 2060 um of the wire of nets with a non-default rule are written as TAPER.

Cause
-----

A trunk net gives way to the signal nets wherever the router needs the
track. ``set_dont_touch`` does not stop that, on a routed trunk or an unrouted
one. The router leaves special nets alone, however, and their wires stay
where they are drawn.

Fix
---

The trunk gets a stage of its own, ``6_trunk`` (``flow/trunk.tcl``), between
the tree and the route. It marks every signal net but the 300 trunk nets
special, routes globally and in detail without timing, clears the marks and
saves the database. The route stage starts from ``6_trunk.odb``, and the
route and ECO stages make the trunk nets special around each detailed route
(``flow/trunk_hold.tcl``), so that timing, repair and extraction still see
the trunk as ordinary clock nets. The signal route then runs with timing
again. The trunk stage keeps its vias inside the
pins on met1 to met3 (``tools/hooks/route_options.tcl``), which took the
trunk back onto met4 and met5 on 17 more nets. ``make trunk-report`` reports
both the trunk stage's DEF and the final DEF.

Trials
------

Each trial started from the tree stage of the present flow (the placed
design of run full10) in a folder of its own under ``build/``. Taper is the
router's count of trunk wire written at the minimum width, and moved is the
count of trunk nets whose wires differ from the trunk stage's. Trial s4 was
stopped after its route stage.

===== =============================================== ======== ======= ================== ==============
Trial Change                                          Taper    Moved   Trunk report       Flow setup,
                                                      (um)                                hold (ns)
===== =============================================== ======== ======= ================== ==============
full  run full10, trunk routed with the signal nets   2060     --      130 (final DEF)    +0.073, +0.134
s1    trunk alone, every other net special            448      --      57 (stage DEF)     not timed
s2    s1, then the signal route with the trunk under  725      89      36 (route DEF)     not extracted
      dont_touch
s3    s1, then the signal route with the trunk        471      20      57 (route DEF)     not extracted
      special
s4    s3 with obstructions on met4 and met5 around    --       --      --                 --
      the trunk wires, to keep the rule's spacing
s5    s1, wires allowed off the tracks                498      --      26 (stage DEF)     not timed
s6    s1, vias kept inside the pins on met1 to met3   655      --      33 (stage DEF)     not timed
r1    s3 through the ECO stages and final             471      20      57 (final DEF)     +0.078, +0.139
r2    r1 with the signal route timed                  472      20      57 (final DEF)     +0.054, +0.138
r3    s6, then as r1                                  673      20      33 (final DEF)     +0.053, +0.100
r4    r3 with the signal route timed                  673      20      33 (final DEF)     +0.047, +0.139
===== =============================================== ======== ======= ================== ==============

In s2 the router routed the trunk again: 370.8 um was narrowed near the pins
of 18 nets, and 89 nets differed from the trunk stage. Its 36 exceptions
hold for that route only, since every later detailed route is free to move
the trunk as well. In s3 and r1 to r4 the 20 nets that differ each gained one
met5 bridge over a cut met4 wire, at the rule's width, which the antenna
repair ahead of the signal route added. Every other trunk wire stayed as the
trunk stage drew it. In s4 the router counted the trunk's own wires against
the obstructions and did not close::

    [WARNING DRT-9910] 7239 violations are left after 7 rounds; this layout does not close.

In s5 the router did not keep the rule's spacing between trunk nets::

    [WARNING DRT-9920] The spacing of a non-default rule is not kept at 59 places; wire there that is no wider than the default is written as TAPER.

so the flow does not take it. In s6 the trunk left met4 and met5 on 6 nets (first clk_tree_0_0_0_net)
where s1 left them on 23, and no spacing was lost, though more wire near
pins was written at the minimum width::

    [WARNING DRT-9919] 153.3 um of wire of 11 nets could not keep their non-default rule away from pins and are written as taper.
    [INFO DRT-9922] 655 um of the wire of nets with a non-default rule are written as TAPER.

Kept inside the pins on li1 to met3 or on met1 to met2, the vias gave the
same route.

Timing of the signal route
--------------------------

With the trunk held, the signal route was run with timing and without, on
each trunk stage. On the extracted wires of the route stage, before the
routed repairs, the timed route was better both times: setup -0.08 ns and
TNS -0.24 ns against -0.16 ns and -0.85 ns on the trunk of s1, and -0.02 ns
and -0.05 ns against -0.10 ns and -0.76 ns on that of s6. After the repairs
every run closed with no router violation and the same trunk report. On the
trunk of s6 the timed route ended 0.006 ns lower in setup and 0.039 ns
higher in hold, and the router missed the rule's spacing beside the trunk
at 532 places against 646. The signal route therefore times again (r4).

Result
------

``make final`` at 6 threads from the tree stage (run r4), then the reports::

    trunk: 300 trunk nets routed alone, 154785 signal nets held back
    trunk_report: 300 trunk nets in build/flow/6_trunk.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 33 exceptions
    trunk_report: 300 trunk nets in build/flow/9_final.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 33 exceptions
    clock_report: hclk: 462 pins, latency 2.303 to 2.856 ns, mean 2.626, skew 0.553
    clock_report: clk: 21965 pins, latency 2.931 to 4.301 ns, mean 3.847, skew 1.370
    check_routed: pass worst setup slack 0.047 ns
    check_routed: pass worst hold slack 0.139 ns
    check_routed: pass router violations 0

=============================== ================== ================== ==================
Figure                          Run full10         Run r1             Run r4
=============================== ================== ================== ==================
Trunk report, trunk stage DEF   no such stage      57 pieces, 671 um  33 pieces, 488 um
Trunk report, final DEF         130 pieces,        57 pieces, 671 um  33 pieces, 488 um
                                1,615 um
Trunk wire written as TAPER     2060 um            471 um             673 um
Spacing missed, last ECO route  not logged         946 places         532 places
Flow setup, hold (ns)           +0.073, +0.134     +0.078, +0.139     +0.047, +0.139
Router violations               0                  0                  0
clk insertion, aged ss (ns)     2.888 to 4.263     2.935 to 4.301     2.931 to 4.301
hclk insertion, aged ss (ns)    2.309 to 2.882     2.295 to 2.872     2.303 to 2.856
Design area (um2)               4,694,577          4,687,646          4,693,700
=============================== ================== ================== ==================

Of the 33 pieces on 14 nets, 12 run on met3 and 5 on met2 (355 um), and 16
are at the minimum width on met4 or met5 (133 um). The longest is 99.6 um of
met3 on clk_tap_37_1_net, which the router leaves met4 and met5 for over
232 um of its 431 um by the router's own net report, and 5 other nets
leave them for 3 to 26 um. The final DEF has the trunk stage's 33 pieces
exactly, so the route and the ECO stages added none. All 300 trunk nets have
parasitics in ``build/flow/9_final_slow.spef`` (0.0008 to 0.261 pF), and the
clock report's clk insertion rose by 0.043 ns at its earliest pin and
0.038 ns at its latest against run full10.

Each detailed route counts no fault within the held trunk's own wires, so
the final database was also checked whole, with the trunk nets ordinary
again, by the router's check alone, and gave 0 violations.

The rule's spacing is not kept everywhere. Around the held trunk the router
keeps only the spacing of fixed wires, and the last ECO route logged::

    [WARNING DRT-9933] The spacing of a non-default rule is not kept at 532 places beside fixed wires, which stay as they are.

The trunk report reads widths and layers, not spacing, so it counts none of
these. ``signoff/pending`` keeps the trunk report as an open item of the
router with these figures.

What was not checked
--------------------

Sign-off was not run on this layout, and neither were the scan shift
simulation, the equivalence checks and the hand-off views. The GDS was
merged (``make gds``) but not checked. The README's results table and the
hand-off trunk report still give the figures of run full10. The
trials ran at 3 to 6 threads, and the clock report and the flow's slack were
compared with run full10's published figures, not with a new run of the
old flow. The cause of the trunk's met3 run on clk_tap_37_1_net was not
found. Runs r2 and r4 ran their route and ECO stages in a folder of their
own, and r4 was then rebuilt by ``make final`` with the same figures.

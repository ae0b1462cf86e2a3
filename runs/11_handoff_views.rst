Hand-off views of the present layout
====================================

The hand-off views were written from the final layout of run 10 (commit
b9c2482, LANES 9) by ``make views`` and checked by ``make views-check`` at 4
threads. The check compares the LEF, the GDS, both netlists and the three
Liberty views pin by pin, and times a parent of one ``venc`` instance in
OpenSTA from the slow and the fast view against the block's own timing of the
final DEF and SPEF.

Abstract
--------

The abstract as written covered the outer end of 187 pins with obstructions
of their own layer: the 174 ``cap_wr_in`` and 4 ``cap_credit_out`` pins on
the west edge and 9 pins on the north and south edges::

    views_check: FAIL  signal pin cap_wr_in[0] on met3 lies under an obstruction of its layer at the die edge
    views_check: 187 failures

The abstract grows each shape until its neighbours merge, and the wires of
pins 0.68 um apart merged into a strip at 0.27 to 0.525 um from the edge. Two
other forms of the abstract were tried:

==================================== ========== =====================================
Obstructions                         LEF size   Outcome
==================================== ========== =====================================
grown shapes, the default            865 KB     187 pins covered at the edge
shapes grown by a factor of 1        97 MB      too large to hand over
each used layer closed over the die  364 KB     every pin lies under it
grown shapes with the pins cut out   905 KB     chosen; the check passes
==================================== ========== =====================================

``flow/scripts/lef_obstructions.py`` now cuts every pin shape out of the
obstructions of its layer and drops the well layers, which held 689,257 of
the abstract's shapes.

Timing views
------------

The first parent, timed with ideal clocks from the mean insertion, missed the
block's own port slack by up to 2.7 ns. Three causes were found, each in the
path reports of both sides:

* With ideal clocks the timer subtracts the view's clock tree arcs from the
  setup arcs (``macro clock tree delay -2.66``). The parent now propagates
  its clocks.
* The views' clock-to-output arcs carry no on-chip variation, while the
  setup and hold arcs do: ``wb_data[0]`` took 6.03 ns from the clock pin in
  the view and 6.32 ns in the block, a ratio of 1.048. The parent now
  derates the instance by 0.95 and 1.05.
* The block's budgets count from its reference register's late arrival for
  setup and its early arrival for hold, not from the mean. The parent now
  takes both from the block's own timing.

``hresetn`` also reaches the core clock's reset synchronizer, a crossing
bounded by ``set_max_delay`` that no view carries, so it is compared on its
``hclk`` paths alone (+0.878 ns in the block; +0.124 ns on the crossing).

================================================ ============================== ==============================
Parent                                           Setup, aged slow corner        Hold, fast corner
================================================ ============================== ==============================
ideal clocks, mean insertion                     ``wb_ready`` -2.73 ns          not run
propagated clocks, mean insertion, no derate     -0.07 to +0.30 ns,             not run
                                                 ``hresetn`` +1.05 ns
reference register's arrivals, no derate         inputs -0.002 to +0.018 ns,    inputs -0.006 to +0.008 ns,
                                                 outputs +0.21 to +0.34 ns      outputs +0.07 to +0.11 ns
final, with the derate                           -0.004 to +0.018 ns            -0.006 to +0.008 ns
================================================ ============================== ==============================

The figures are the parent's port slack minus the block's. The first two rows
were compared with the block timed with its SDC read before the wires, the
last two with the SDC read after them (integration notes, section The
SDCs). The final check compares 673 ports at each corner with a tolerance of
25 ps.

Fault run
---------

``make views-check-fault`` moves ``src_data[7]`` by 1 um in a copy of the LEF,
drops ``bs_ready`` from a copy of the typical view and lengthens the setup
arcs of ``wb_ready`` by 0.2 ns in a copy of the slow view. The check failed on
each::

    views_check: FAIL  port bs_ready of the netlist is not a pin of build/views_fault/views/venc_tt_025C_1v80.lib
    views_check: FAIL  LEF pin src_data[7] on met2 at (340.11, 2534.04, 340.39, 2535.04) has no GDS pin there
    views_check: FAIL  setup, aged slow corner: port wb_ready slack 0.354 ns in the parent, 0.546 ns in the block, -0.192 apart

Minimum period
--------------

The views state a minimum period for ``clk`` of 9.663 ns at the aged slow
corner and 3.28 ns at the fast one, where ``report_clock_min_period`` on the
block gives 9.56 and 3.09 ns, and 9.87 ns at the slow corner with the clock
reconvergence pessimism left in. The typical view's 4.689 ns agrees with the
block's 4.69 ns. The cause was not found. A parent's minimum-period check
fails on the slow view by 0.05 ns, so ``make views-check`` compares each
view's minimum period with the clock's period and fails on it::

    views_check: FAIL  build/views/venc_ss_100C_1v60.lib states a minimum period of 9.663 ns for clk, above its 9.615 ns period

It stands in ``signoff/pending`` as ``views_check``.

Not checked
-----------

The typical view and the SDCs are not timed against the block, and no timing
view of the scan shift mode was written. The GDS was not run through DRC or
LVS after the views were added, since its pins are those of run full7's GDS.

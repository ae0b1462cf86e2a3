Minimum period of the slow timing view
======================================

On the final layout of commit c7a4c6d (the layout of run full10, rebuilt from
an empty build folder with ``make final gds views THREADS=8``) the view check
failed on the slow view alone::

    views_check: FAIL  build/views/venc_ss_100C_1v60.lib states a minimum period of 9.616 ns for clk, above its 9.615 ns period
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.018 ns at cap_wr_in[44], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference -0.021 ns at ahb_hready, tolerance 0.025 ns

The view states ``values("9.61554")``, which is the period less the worst
internal setup slack of the view's own session.

Cause
-----

The view session and sign-off time the functional mode with scan enable held
low by case analysis (``TEST_PINS`` held). The flow leaves scan enable free in
that mode, so that the scan paths get their hold repair, and its last repair
round closed setup in that setting. The timer of the view session, given the
same database, the same slow-corner extraction and the functional SDC with
scan enable held, reports the path that sets the figure at -0.0005 ns and a
minimum period of 9.62 ns (``report_clock_min_period -clocks clk``)::

    Startpoint: u_intra.g_lane[3].u_lane.h1_minus_hi[3]$_DFF_P_
    Endpoint: u_intra.g_lane[3].u_lane.acc[14][12]$_DFF_P_
       3.596   clock network delay (propagated)
       1.070    4.665 ^ h1_minus_hi[3]$_DFF_P_/Q (sdfxtp_4)
       0.486    5.153 ^ rebuffer5790/X (buf_6)
       1.187    6.344 v u_lane._3982_/SUM (fa_1)
       ...     12.076 v acc[14][12]$_DFF_P_/D     data arrival
      -0.30            clock uncertainty
       0.06            clock reconvergence pessimism
      -0.46    12.076  library setup time, data required
      -0.000           slack (VIOLATED)

With scan enable free, every stage of the path has the same delay except the
full adder ``_3982_`` (``fa_1``), whose SUM arc the timer reads at 1.061 ns in
place of 1.187 ns, and the path meets with +0.127 ns. Its worst path in that
setting is ``u_recon.u_fwd.coef[254]`` at +0.073 ns, the figure of the flow's
final summary. The clock uncertainty (0.3 ns), the reconvergence credit
(0.06 ns) and the derates are the same in both sessions, so the writer counts
nothing that the block's own timer does not: it reports the block's own
slack in sign-off's setting, and no item of the view writer stands.

Sign-off's own extraction and timer gave this layout +0.189 ns (run full10),
so only the view's figure was over the period.

Fix
---

The size round, the last round of the ECO stage, now reads the functional
SDC with scan enable held low, as sign-off and the view session do
(``flow/eco.tcl``). The two rounds before it keep scan enable free and still
repair the scan paths' hold. The view check now asks the views' minimum
period to stay 25 ps under the clock period, the tolerance that it allows the
port slack, so that a parent's minimum-period check has that margin. Against
the earlier layout the new check fails, as it must (9.616 ns over 9.590 ns).

Figures
-------

The run below re-ran the size round and the final stage on the database of
the rounds before, then the views and their check.

=================================== =========== ===========
Figure                              Before      After
=================================== =========== ===========
Size round's setup, scan enable     +0.073 ns   +0.05 ns
as the round timed it               (free)      (held)
Cells resized in the size round     not kept    12 (10 up,
                                                2 down)
Slow view minimum period, clk       9.616 ns    9.562 ns
Slow view minimum period, hclk      8.336 ns    8.336 ns
Flow's final setup slack (free)     +0.073 ns   +0.073 ns
Flow's final hold slack             +0.134 ns   +0.134 ns
``make views-check``                FAIL        PASS
=================================== =========== ===========

The size round's own log gives 0.00 ns before its repair with scan enable
held, and its repair table +0.001 ns to +0.058 ns on the lane's ``acc``
registers.

Not checked in this run: sign-off's slack on the changed layout, which the
next whole sign-off run gives, and the views at the typical and fast
corners beyond their own minimum periods (4.722 and 3.160 ns for ``clk``),
which were far from the period before and after.

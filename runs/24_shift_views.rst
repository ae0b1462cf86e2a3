Timing views of the scan shift mode
===================================

A parent that times the chip's scan shift paths through the block needs the
block's timing in that mode, and release 1.1 handed over timing views of the
functional mode alone. ``make views`` now also writes
``venc_shift_ss_100C_1v60.lib`` and ``venc_shift_ff_n40C_1v95.lib`` from
``constraints/venc_shift.sdc``, each in a session of its own on the SPEF that
its corner's functional step extracted, because a second corner read into
a session mixes with the first. ``make views-check`` times a parent
of the shift mode (``constraints/venc_parent_shift.sdc``) from each of them
and compares every port's slack with the block's own shift timing of the
final DEF and SPEF, at the 25 ps tolerance of the functional views.

Run hv1 was ``make views views-check views-check-fault THREADS=4`` on the
final layout of release 1.1, which was not rebuilt. The functional views,
the LEF and the SDCs came out byte for byte as before, and the functional
rows of the check repeated run rel3's figures::

    views_check: build/views/venc_shift_ss_100C_1v60.lib minimum period 9.557 ns for clk, period 40.000 ns
    views_check: build/views/venc_shift_ff_n40C_1v95.lib minimum period 3.319 ns for clk, period 40.000 ns
    views_check: setup in scan shift, aged slow corner: not compared: clk, hclk, hresetn, rst_n, scan_en, scan_mode
    views_check: setup in scan shift, aged slow corner: 688 ports compared, largest difference +0.020 ns at cap_wr_in[46], tolerance 0.025 ns
    views_check: hold in scan shift, fast corner: 688 ports compared, largest difference +0.016 ns at cap_wr_in[56], tolerance 0.025 ns
    views_check: PASS

The shift mode holds ``scan_en``, ``scan_mode``, ``rst_n`` and ``hresetn``
at 1, so those pins have no arcs in the shift views and no slack in the
block, and they are not compared. The scan pins are compared. Their
largest difference is 0.012 ns (``scan_in[2]``, setup). The view writer
warns that it leaves out exceptions with ``-to``, which the shift SDC's
false hold paths between the clocks are. Every port agrees within the
tolerance all the same, so no port's worst path runs through them.

The fault run damages a copy of the fast shift view as well, with the hold
arcs of ``scan_in[3]`` made 0.2 ns longer, and requires the check to fail on
it. It did, beside the three damages that it already made::

    views_fault: lengthened 1 hold arcs of scan_in[3] in the fast shift Liberty by 0.2 ns
    views_check: FAIL  hold in scan shift, fast corner: port scan_in[3] slack 0.130 ns in the parent, 0.328 ns in the block, -0.198 apart

============================================ ================= ============================
Figure                                       Release 1.1       Run hv1
============================================ ================= ============================
Timing views of the scan shift mode          none              aged slow and fast
Ports compared, setup and hold in shift      none              688 and 688
Largest difference, setup in shift           not checked       +0.020 ns (``cap_wr_in[46]``)
Largest difference, hold in shift            not checked       +0.016 ns (``cap_wr_in[56]``)
Worst port slack in shift, block's own       not reported      setup +25.19 ns, hold +0.154 ns
Damages that the fault run must catch        3                 4
Functional check, setup and hold             673 ports,        unchanged
                                             +0.020, +0.016 ns
============================================ ================= ============================

Not checked: a shift view at the typical corner, which is not written; the
chip's shift paths themselves, since the check times the block's ports with
the budgets of the shift SDC only; and the sign-off command, which this run did
not call. The layout was not changed, so its sign-off figures stand as in
run rec3.

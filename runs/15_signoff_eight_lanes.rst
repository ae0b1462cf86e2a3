Whole sign-off at eight lanes
=============================

Each run below is ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a
clean checkout with an empty build folder, so synthesis, every layout stage,
the GDS, the views, the whole sign-off run and the project's own checks were
rebuilt from committed files.

Run full8: one cell far from a tap
----------------------------------

The layout of commit 85aef28 (the sign-off run itself on commit 293b06c, whose
only change is the bench's reading of the lane count) passed 28 checks and
failed one::

    FAIL  placement    3 of 4 items passed, 1656 s
            fail taps: 19.78 um (at most 15), from u_wb.wb_data[38]$_DFF_P_ at (2495.04, 1485.12) to a tap; 1 cells are too far
    SIGNOFF FAIL venc (not signed off): 28 passed; failed: placement

The routing lane along the east column covered part of the row above that
cell and took its taps, and the cell's own row is cut at u_coef_ram's
keep-out with no tap near its end. Commit c74061b ends the lane on whole
rows, from the row below u_coef_ram's keep-out to the row above u_wb_ram's,
so that every row beside the lane is whole and keeps its taps. The early
sign-off passed the taps on the placed design.

Run full9: the hresetn crossing
-------------------------------

On commit c74061b sign-off passed placement, but the flow's final stage
missed the 9.6 ns bound from ``hresetn`` to the core clock's crossing reset
synchronizer by 0.22 ns (setup -0.221 ns, the flow's worst path), so the run
was stopped before its slack check::

    hresetn (in)                      8.029   input delay 5.0 ns after hclk's 2.971 ns
    input223 ... rebuffer23171        9.880   seven buffers from x 1,641 to x 2,351 um
    u_host._124_/X (and2_4)          10.228
    library recovery time            10.008   required, slack -0.220

The synchronizer stood among u_host's registers at (2,274, 800) um, 1.4 mm
from the pin. Commit bc87b7f fences it and its reset gate in 80 um above the
``hresetn`` pin. rst_n, the gate's other input, has the whole 9.6 ns.

Run full10
----------

On commit bc87b7f the whole run took 83 minutes and ended::

    PASS  slack        42 of 42 items passed, 2141 s
    PASS  clocks       16 of 16 items passed, 2609 s
    PASS  drc          3 of 3 items passed, 3435 s
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ============ ============
Figure                   full8        full10
======================== ============ ============
Setup, func, aged ss     +0.172 ns    +0.189 ns
Hold, ff                 +0.134 ns    +0.129 ns
Clock pin slew, typical  114.1 ps     127.6 ps
IR drop, worst rail      0.60%        0.60%
Power, workload          219.7 mW     219.2 mW
Trunk report             66 pieces    130 pieces
======================== ============ ============

The project's own checks on the same layout: scan shift SCAN PASS (22,382
flops, 8 chains, 0 mismatches), four-state check PASS, clock insertion clk
2.888 to 4.263 ns and hclk 2.309 to 2.882 ns, equivalence of the synthesized
netlist EQUIVALENT (exit 0). The trunk report failed with 130 pieces, and the
view check failed on the slow view's minimum period of 9.616 ns, both open
items of a tool in ``signoff/pending``.

Not checked
-----------

The separate ``--release`` run and its figures are given in the README where
it ran. The trunk report and the view check are open items of the router and
of the view writer (``signoff/pending``).

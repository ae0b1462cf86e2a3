Release 1.0
===========

Release 1.0 is commit 6fbfbd6, the commit that recorded run full11 and
changed nothing that builds the layout. Run rel1 is ``make signoff THREADS=8
SIGNOFF_ARGS="--release -j 8"`` on a clean checkout of that commit with an
empty build folder, started at 17:23 and ended the sign-off command at
18:41, 78 minutes, and the whole target at 18:56, 93 minutes, ending with
exit status 2 because of the trunk report alone.
It rebuilt every level, applied the release bars and the lock, compared
every recorded figure with ``runs/signoff.csv`` of run full11, and then ran
the project's own checks. The flow repeated run full11 exactly (setup
+0.100 ns and hold +0.145 ns in the flow's final report).

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  placement    4 of 4 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  grid         7 of 7 items passed, 589 s
    PASS  crossings    8 of 8 items passed, 754 s
    PASS  antenna      1 of 1 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1366 s
    PASS  power        4 of 4 items passed, 1709 s
    PASS  macros       11 of 11 items passed, 1981 s
    PASS  electrical   19 of 19 items passed, 1987 s
    PASS  parasitics   3 of 3 items passed, 1989 s
    PASS  slack        42 of 42 items passed, 1993 s
    PASS  corners      13 of 13 items passed, 1996 s
    PASS  rtl          7 of 7 items passed, 2014 s
    PASS  lvs          11 of 11 items passed, 2246 s
    PASS  gatesim      24 of 24 items passed, 2873 s
    PASS  exceptions   3 of 3 items passed, 2888 s
    PASS  clocks       16 of 16 items passed, 2888 s
    PASS  constrained  19 of 19 items passed, 2889 s
    PASS  sdc          23 of 23 items passed, 2889 s
    PASS  ir           2 of 2 items passed, 2902 s
    PASS  routing      6 of 6 items passed, 3389 s
    PASS  drc          3 of 3 items passed, 3765 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
            measured: 0 recorded figures were not measured
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with no check
left out. Every figure of the report equals run full11's but the RTL
simulation time (22.2 s against 20.0 s).

The project's checks
--------------------

============================== =====================================================
Check                          Result
============================== =====================================================
Scan shift simulation          22,698 flops in 8 chains, 0 mismatches over 8,256
                               shifts, SCAN PASS
Four-state check               XCHECK PASS
Clock insertion, aged slow     clk 3.054 to 4.358 ns, hclk 2.305 to 3.475 ns, 0 pins
                               over 4.5 ns
Trunk report                   171 exceptions on the trunk stage's DEF and the final
                               DEF, FAIL, open as an item of the router
View check                     PASS: port slack within 0.019 ns (setup) and
                               0.014 ns (hold) of the block's, slow view's minimum
                               period 9.551 ns for clk
Equivalence, synthesized       EQUIVALENT (exit 0), PASS
netlist to RTL
============================== =====================================================

Comparison with the README
--------------------------

Every figure of the README's targets table was compared with this run. The
sign-off figures are equal to those of run full11, which the table gives,
and so are the clock insertion, the scan and four-state results and the
trunk report. No figure of the table changed.

What stays open
---------------

The trunk report, ``trunk_report`` in ``signoff/pending``: 171 pieces on 57
of 301 trunk nets at the minimum width or below met4, 2,200 um in all, where
the router narrows the trunk near its pins in the trunk stage and keeps
other nets at the spacing of fixed wires beside it (``runs/19_signoff_nine_lanes.rst``).
The release bars do not read that row, since the trunk report is the
project's own check. The block is therefore released but not signed off.

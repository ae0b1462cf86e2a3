Release 1.1
===========

Release 1.1 is the final layout of the second closure round, with the
rerouted trunk of ``runs/22_trunk_rerouted.rst``. Four runs led to it, each
on a clean checkout under the working area with an empty build folder (so
the lock was compared), at eight threads:

========= ========= ================================================ ==========================================
Run       Commit    Command                                          Verdict
========= ========= ================================================ ==========================================
rel2      4f935c0   ``make signoff THREADS=8 SIGNOFF_ARGS="--release  SIGNOFF PASS, 30 checks; 90 minutes
                    -j 8"``
rel3      1580f9a   the same                                         SIGNOFF FAIL on record alone; 87 minutes
rec3      1580f9a   ``signoff run signoff/venc.toml --record -j 8     SIGNOFF PASS, 29 checks; 55 minutes
                    --out build/signoff/rec`` on run rel3's build
rel4      35d82e0   the same as rel2                                 SIGNOFF PASS, 30 checks; 94 minutes
========= ========= ================================================ ==========================================

Run rel2
--------

Commit 4f935c0 holds the layout of run full13 (the redrawn trunk) and only
documents after it. Its release run, started at 00:33, rebuilt every level,
applied the release bars and the lock, compared every recorded figure with
run full13's ``runs/signoff.csv`` (24 of 24 within their bounds) and ended
SIGNOFF PASS with 30 checks passed, no check left out. The project's checks
gave run full13's figures: scan 22,698 flops in 8 chains with 0
mismatches, the four-state check passed, clk insertion 3.062 to 4.332 ns,
the view check passed (slow view's minimum period 9.549 ns for clk), the
equivalence of the synthesized netlist to the RTL passed, and the trunk
report listed its 78 exceptions and failed. It is not a release: the layout
changed after it.

Run rel3
--------

Run rel3 built commit 1580f9a, whose trunk stage repeated run ring3 of
``runs/22_trunk_rerouted.rst`` to the byte (the same trunk stage DEF), with
the flow's final setup and hold at +0.06 and +0.14 ns. Every check passed
but the record::

    FAIL  record       23 of 24 items passed, 0 s
            fail excepted_endpoints: 734, recorded as 732 (within 0.02)
    SIGNOFF FAIL venc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` still held run full13's figures, of the layout before
the reroute and the ring: the new layout times 96,025 endpoints against
96,024, and 734 of them under an exception against 732. The cause of the two
more endpoints was not traced. Its other figures (setup +0.2306 ns, hold
+0.1346 ns, 220.39 mW, 8,872,424 um of wire, 1,619,680 um2 of cells) lay
within their bounds of run full13's. Its sign-off lines::

    PASS  slack        42 of 42 items passed, 1387 s
            setup/func/ss_100C_1v60: 0.23063 ns (at least 0), u_recon.u_fwd.row_q[109]$_DFF_P_/Q to u_recon.u_fwd.coef[29]$_DFF_P_/D
            hold/func/ff_n40C_1v95: 0.13463 ns (at least 0), u_intra.u_fwd_buffer.g_row[2].resid_row[52]$_DFF_P_/Q to u_intra.u_rec_buffer.g_row[3].pred_row[36]$_DFF_P_/SCD
    PASS  clocks       16 of 16 items passed, 2098 s
            port_skew/func/ss_100C_1v60/hclk: 0.35795 ns (at most 0.5), 0 of 459 port registers over
            port_skew/func/ss_100C_1v60/clk: 0.19501 ns (at most 0.5), 0 of 252 port registers over
            port_skew/shift/ss_100C_1v60/clk: 0.46241 ns (at most 1.2), 0 of 267 port registers over
            slew/func/tt_025C_1v80: 98.522 ps (at most 150), 0 of 22699 pins over
    PASS  ir           2 of 2 items passed, 2640 s
            drop/VSS: 0.58417 % (at most 3), 10.5 mV at clk_tree_0_0_1_1_1_0_0 (1428.3, 930.24)
    PASS  routing      6 of 6 items passed, 2925 s
    PASS  drc          3 of 3 items passed, 3089 s
    PASS  lvs          11 of 11 items passed, 1900 s

and the project's checks that the same ``make signoff`` ran::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: hclk: 462 pins, latency 2.307 to 3.470 ns, mean 2.822, skew 1.164
    clock_report: clk: 22281 pins, latency 3.043 to 4.328 ns, mean 3.819, skew 1.285
    clock_report: 0 pins over 4.5 ns or without a clock, of 22743
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 9 exceptions
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.557 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.020 ns at cap_wr_in[46], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.016 ns at cap_wr_in[56], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

The trunk report gives the same on the trunk stage's DEF and the final DEF.
The edge pin table, the trunk report under ``doc/handoff`` and the pictures
under ``runs/`` were made from run rel3's build (``make handoff-reports``,
``make pictures``, ``make picture``).

Run rec3
--------

Run rec3 is the sign-off command with ``--record`` on the build that run
rel3 had just made from a clean checkout, in a folder of its own, started at
03:24 and ended at 04:20. It rebuilt nothing, compared the lock and ended::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of its report equals run rel3's but the RTL simulation time.
Commit 35d82e0 commits the ``runs/signoff.csv`` that it wrote: against run
full13's, the cell area, setup and hold slack, power, wire length and the
timed and excepted endpoints changed.

Run rel4
--------

Run rel4 is the release run of commit 35d82e0, which holds run rec3's
``runs/signoff.csv``. It started at 04:21, rebuilt every level, applied the
release bars and the lock, and compared every recorded figure with run
rec3's. The sign-off command ended at 05:36, 75 minutes in::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release with no check left out, and every
figure of it equals run rel3's and rec3's but the RTL simulation time. Its
flow repeated run rel3 (setup +0.06 ns in the flow's final report). The
project's checks that ``make signoff`` runs after the sign-off command
gave run rel3's results again, and the whole target ended at 05:55, 94
minutes, with exit status 2 because of the trunk report alone::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    XCHECK PASS
    clock_report: hclk: 462 pins, latency 2.307 to 3.470 ns, mean 2.822, skew 1.164
    clock_report: clk: 22281 pins, latency 3.043 to 4.328 ns, mean 3.819, skew 1.285
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: 9 exceptions
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.557 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.020 ns at cap_wr_in[46], tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.016 ns at cap_wr_in[56], tolerance 0.025 ns
    views_check: PASS
    equiv: PASS

Release 1.1 is commit 35d82e0. The repository holds no release tag.

Comparison with the README
--------------------------

Every figure of the README's targets table was compared with runs rel3,
rec3 and rel4, which agree. These changed from run full13: setup +0.249 to +0.231 ns, hold
+0.139 to +0.135 ns, shift setup +16.64 to +16.76 ns, port skew 0.351 to
0.358 ns (hclk), 0.198 to 0.195 ns (clk) and 0.467 to 0.462 ns (shift),
clock pin slew 97.2 to 98.5 ps, clk insertion 3.062-4.332 to 3.043-4.328 ns,
hclk 2.305-3.463 to 2.307-3.470 ns, the view check's hold difference +0.015
to +0.016 ns and the slow view's minimum period 9.549 to 9.557 ns, and the
trunk report from 78 pieces to 9. They changed because the signal route and
the routed repairs ran around a different trunk and beside the ring. The
bench, coverage, mutants, cells, outline, utilization, IR drop (0.58%),
power (220 mW), scan and four-state figures did not change at the precision
that the table gives.

What stays open
---------------

The trunk report, ``trunk_report`` in ``signoff/pending``: 9 pieces on 5 of
301 trunk nets, 99.3 um in all, at the minimum width or below met4. The
release bars do not read that row, since the trunk report is the project's
own check. The block is therefore released but not signed off.

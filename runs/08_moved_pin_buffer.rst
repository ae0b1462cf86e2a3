A buffer of its own for the moved port register
===============================================

Run 07 (sign-off run full3) failed one clock pin's slew at the typical
corner, 201.57 ps against 150, at u_rate.u_fifo.frame_bs_done, the port
register that the port balance had moved up its leaf tree to mend its skew.
Hung directly on the tree's second-level net, the pin sat at the end of that
net's longest branch.

Fix
---

``flow/scripts/port_balance.tcl`` gives the moved pin a clkbuf_4 of its own
and counts the buffer's 0.35 ns estimate in the choice of net. In the tree
stage the register went behind the buffer on the same second-level net,
about 0.22 ns after the mean in the flow's estimate. The flow ran on commit
402cea2 at 8 threads: setup +0.048 ns, hold +0.157 ns, 0 router violations.

Report lines
------------

Sign-off's clocks, slack and electrical checks on this layout (run b25,
``--only clocks,slack,electrical``)::

    PASS  clocks      slew/func/tt_025C_1v80: 138.18 ps (at most 150), 0 of 22699 pins over
                      port_skew/func/ss_100C_1v60/clk: 0.31039 ns (at most 0.5), 0 of 252 port registers over
    PASS  slack       setup/func/ss_100C_1v60: 0.073015 ns, bs_ready to u_rate.u_fifo.u_out_gate.u_cell/GATE
                      hold/func/ff_n40C_1v95: 0.14271 ns
    PASS  electrical  19 of 19 items; slew/func/ss_100C_1v60: 0 pins over

The whole sign-off of this layout (run full4, ``-j 8 --record``) started
after run b25 and had not ended when these records were written: routing,
drc and goals were still running after 43 minutes. Every check that had
ended passed (lock, design, size, bench, coverage, structure, equiv,
antenna, crossings, placement, mutants, electrical, parasitics, slack,
corners, power, lvs, gatesim, rtl, grid, ir, exceptions, constrained, sdc,
macros) but clocks, whose 16 measured items passed and whose 17th failed
only because the run had read ``signoff/pending`` while it still held the
slew row of run 07::

    FAIL  clocks       16 of 17 items passed, 2010 s
            fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
                 venc:clocks:slew/*/tt_025C_1v80: remove the row

The row is removed in the same commit as this record, so a run of the
present files does not meet it. ``runs/signoff.csv`` still holds run full3's
figures.

=============================== ============== ==============
Figure                          Run 07         This run
=============================== ============== ==============
Sign-off setup, func ss (ns)    +0.178         +0.073
Sign-off hold, ff (ns)          +0.144         +0.143
Port skew, clk, ss (ns)         0.318          0.310
Clock pin slew, typical (ps)    201.57         138.18
Flow WNS, TNS (ns)              +0.081, 0      +0.048, 0
Flow hold (ns)                  +0.157         +0.157
Router violations               0              0
=============================== ============== ==============

Whole sign-off pass on the moved pin buffer
===========================================

Run full5 is the whole sign-off of the layout that run 08 described, rebuilt
from a clean build folder at commit b5272db (``make all`` at 8 threads, then
``signoff run signoff/venc.toml -j 8 --record``, 52 minutes). The flow's own
figures repeated those of run 08 exactly: setup +0.048 ns, hold +0.157 ns,
0 router violations.

Report lines
------------

Every check passed::

    PASS  slack        42 of 42 items passed
            setup/func/ss_100C_1v60: 0.073015 ns, bs_ready to u_rate.u_fifo.u_out_gate.u_cell/GATE
            hold/func/ff_n40C_1v95: 0.14271 ns
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 138.18 ps (at most 150), 0 of 22699 pins over
            port_skew/func/ss_100C_1v60/clk: 0.31039 ns (at most 0.5)
    PASS  ir           drop/VDD 0.57772 %, drop/VSS 0.57356 % (at most 3)
    PASS  drc          ran 236 KLayout rules
    PASS  lvs          compared 708285 instances, 170423 nets and 705 ports
    PASS  routing      0 of 170118 signal nets open, 0 violations
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage was 98.13% of lines and 96.78% of branches, mutants 29 of 30
(control 19 of 20), power 215.8 mW on the workload at the typical corner.
``runs/signoff.csv`` holds this run's figures. The scan shift simulation of
its final netlist (``tb/scan/run.sh``) passed::

    scan: 22698 flops in 8 chains, 0 mismatches over 8256 shifts
    SCAN PASS

What stays open
---------------

Sign-off passes, but three of the project's own checks fail on this layout,
so the block is not signed off:

=============================== ===================================== ==================
Check                           Result on this layout                 Limit
=============================== ===================================== ==================
``make clock-report``           clk 3.571 to 5.861 ns, hclk 2.275     4.5 ns
                                to 2.832 ns
``make trunk-report``           2 exceptions (met5 pieces of 14.8     none
                                and 10.5 um at minimum width)
``make equiv``                  not run on this layout; undecided     proved
                                on run 07's
=============================== ===================================== ==================

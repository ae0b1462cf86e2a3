Whole sign-off after the sizing rounds and the port register move
=================================================================

Run 06 failed one port register's skew (0.687 ns against 0.5). The port
balance now moves a late port register's clock pin up its own leaf tree
(flow/scripts/port_balance.tcl). In the first layout with the move, the
routed repair lost 0.5 ns of setup on a through-bus input (record of run 06),
so each functional routed repair now ends with a round of slew repair and
sizing alone on the extracted wires, and a new stage after the shift mode's
repair (8_eco_size) runs that round in the functional mode
(``flow/eco.tcl``). The flow ran on commit 938e832 at 8 threads, and
``signoff run signoff/venc.toml -j 6 --record`` ran whole on it: run full3,
54 minutes. A clean checkout of the same commit, run by the test command,
reproduced the flow's figures exactly (setup +0.081 ns, hold +0.157 ns).

Report lines
------------

From ``build/signoff/full3``::

    SIGNOFF FAIL venc (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack       setup/func/ss_100C_1v60: 0.17754 ns, u_intra.shared_src_hi[24] to u_intra.g_lane[4].u_lane.h1[1][8]
                      hold/func/ff_n40C_1v95: 0.1443 ns; setup/shift/ss_100C_1v60: 15.735 ns
    FAIL  clocks      slew/func/tt_025C_1v80: 201.57 ps (at most 150), u_rate.u_fifo.frame_bs_done$_DFF_PP0_/CLK;
                      1 of 22699 pins over (the same in shift)
    PASS  clocks      port_skew/func/ss_100C_1v60/clk: 0.31802 ns (at most 0.5), 0 of 252 port registers over
    PASS  electrical  slew/func/ss_100C_1v60: 0 pins over; port_buffers: 0 ports meet logic with no buffer
    PASS  ir          drop/VDD: 0.57833 %; drop/VSS: 0.57433 % (at most 3)
    PASS  drc         deck: ran 236 KLayout rules
    PASS  lvs         top/venc: compared 708451 instances, 169640 nets and 705 ports
    PASS  power       total: 216 mW on the run test=workload, mode func, corner tt_025C_1v80
    PASS  coverage    lines: 98.13 %, branches: 96.78 %
    PASS  mutants     all: 29 of 30 caught; control: 19 of 20 caught
    PASS  gatesim, equiv, crossings, structure, rtl, placement, antenna, routing, grid, macros,
          parasitics, corners, sdc, constrained, exceptions, goals, size, bench, design, lock

The clocks check also asked for the port skew row of run 06 to be removed,
as nothing failed under it; ``signoff/pending`` now lists the slew miss in
its place. ``runs/signoff.csv`` holds this run's figures, written by
``--record``.

Diagnosis
---------

The moved register hangs on its leaf tree's second-level net, whose wire to
it gives the pin 201.57 ps of slew at the typical corner. Its skew is mended:
the worst clk port register now arrives 0.318 ns early, not 0.687 ns late.

Next
----

Giving the moved pin a clkbuf_4 of its own, with the buffer's delay counted
in the choice of net, was tried in one further layout (flow setup +0.048 ns,
hold +0.157 ns, the register about 0.22 ns after the mean in the flow's
estimate). It has not been through sign-off, so it is not in the flow.

The project's own clock report on this layout finds clk 3.59 to 5.87 ns
(mean 4.67) against 4.5 ns and hclk 2.31 to 2.92 ns, and the trunk report
six exceptions; both stand in ``signoff/pending``.

=============================== ============== ==============
Figure                          Run 06         This run
=============================== ============== ==============
Sign-off setup, func ss (ns)    +0.113         +0.178
Sign-off hold, ff (ns)          +0.149         +0.144
Port skew, clk, ss (ns)         0.687          0.318
Clock pin slew, typical (ps)    139.95         201.57
Flow WNS, TNS (ns)              +0.066, 0      +0.081, 0
Flow hold (ns)                  +0.12          +0.157
Insertion, clk (ns)             3.60 - 5.88    3.59 - 5.87
Trunk report exceptions         3              6
Router violations               0              0
Standard cells, final stage     160,821        162,941
Cell area, final (um2)          1,599,563      1,608,097
=============================== ============== ==============

The scan shift simulation (``tb/scan/run.sh build/flow/9_final.v``) on this
layout's final netlist printed ``scan: 22698 flops in 8 chains, 0 mismatches
over 8256 shifts`` and ``SCAN PASS``.

The scanned netlist and the outline are as in run 06 (``make area-report``:
123,389 cells, 1,324,298 um2 after the scan swap; 55% gives a core of
3,240 x 2,493 um and a die of 3,280 x 2,533 um; the present core is
3,239.78 x 2,491.52 um, 55.0%, and 58.6% routed).

Scan mode left free in the flow
===============================

Run 04 left the scan mode net at a 1.02 ns slew, because the flow held scan
mode low by case analysis and its repairs then saw a constant net. This run
left scan mode free in the flow's functional SDC, with only a false path
from it, and went through the flow again from placement; sign-off ran the
timing group and the crossings check with the hresetn entry of run 04.

Report lines
------------

::

    PASS  crossings, clocks, parasitics, corners, constrained, exceptions, sdc
    FAIL  electrical  slew/func/ss_100C_1v60: 2 pins over; worst cap_wr_out[131] 0.7931 ns (at most 0.75)
    FAIL  slack       recovery/func/ss_100C_1v60: -0.53021 ns, hresetn to u_host.u_clk_cross_reset.sync_stage2$_DFF_PN0_/RESET_B
                      setup/func/ss_100C_1v60: -0.49681 ns, ahb_haddr[10] to u_host.u_regs.phase[1]$_DFF_PN0_/D;
                      211 of 43125 endpoints miss, by 21.16 ns in all

Diagnosis
---------

The scan mode net was repaired, and the crossings now pass. But with scan
mode free the flow also times the reset synchronizers' bypass paths, which
sign-off's functional mode cuts by case analysis; the repairs spent effort
there, and the AHB input paths and hresetn's way into the clk domain's
reset synchronizer came out worse than in run 04.

Decision
--------

The functional SDC went back to holding scan mode low in the flow, as in
run 04, whose sign-off slack was better (-0.233 ns on 40 endpoints against
-0.530 ns on 211). The scan mode net's slew stays open; it needs a repair of
that one net on its own, outside the case analysis.

=============================== ============== ==============
Figure                          Run 04         This run
=============================== ============== ==============
Sign-off setup (ns)             -0.233         -0.497
Sign-off recovery (ns)          met            -0.530
Sign-off hold (ns)              +0.048         +0.043
Failing endpoints               40             213
Slew misses (pins)              11             2
Crossings                       hresetn fails  pass
Flow WNS, TNS (ns)              -0.46, -26.7   -1.16, -117.1
Insertion, clk (ns)             3.65 - 5.93    3.62 - 6.02
Router violations               0              0
=============================== ============== ==============

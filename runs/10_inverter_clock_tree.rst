Inverter tree for the core clock
================================

In run 09 (layout of commit b5272db) clk reached its registers 3.571 to
5.861 ns after the pin at the aged slow corner, against 4.5 ns, with 16,065 of
22,743 pins late. The trunk's five clkbuf_16 stages took 2.75 ns to the taps,
which stood at one point in each quarter of the die, and the tree builder then
spent up to seven levels of clkbuf_16, 0.25 to 0.3 ns each at a fanout of two
or three, to carry the clock from a tap to groups of registers up to 1 mm
away. One such path::

    clk_tap_3_1                  clkbuf_16   out 2.750  fanout 19
    clk_leaf_3_16                clkbuf_16   out 3.372  slew 0.428
    clkbuf_0_clk_leaf_3_16_net   clkbuf_16   out 4.068  (800 um from the leaf root)
    ... five more levels ...
    clkbuf_leaf_6_clk_leaf_3_16  clkbuf_16   out 5.825

Fix
---

``flow/cts.tcl`` now builds clk down to the registers (commit c54ad98, with
``doc/plan.rst``, section Clocking):

* A clkbuf_16 at the pin and a clkinv_16 halfway to the registers' centre,
  then six levels of clkinv_16, one for each branch, that cut the registers
  in two at the middle of their spread. A clkinv_16 stage took 0.2 to 0.4 ns
  where a clkbuf_16 stage took about 0.5 ns.
* 64 groups, of which 60 hold registers, each with inverting taps of at
  most 0.1 pF of pins within 200 um.
* Clock gates copied for every 128 registers within 250 um, each at its
  registers' centre, and a driver and cluster inverters (at most 32 pins
  within 150 um) below every gate and below each tap's ungated registers.
* The routed ECO balances the port registers again on the extracted tree.

Trial layouts of the tree stage in a working copy, timed on estimated wires,
led there:

===== ================================================ ================ =========================================
Trial Tree                                             clk latency (ns) What limited it
===== ================================================ ================ =========================================
t1    inverter trunk to 16 groups cut by weight,       2.5 to 5.25      leaf roots far from their registers
      tree builder below
t2    64 groups, gates and leaf roots among their      2.5 to 5.26      the tree builder's five levels for ten
      registers                                                         registers spread over 500 um
t3    inverter pairs below gates and taps              2.5 to 5.86      a group of 985 x 836 um, whose last
                                                                        inverter drove seven taps at 0.886 ns
t4    groups cut by place                              2.5 to 5.80      a gate copy's registers in two places,
                                                                        the gate driving two inverters at 2.38 ns
t5    gate copies within 250 um                        2.5 to 4.06
===== ================================================ ================ =========================================

Routed, t5 timed 2.900 to 4.319 ns but missed setup by 0.384 ns, from wb_ready
to u_wb.slot_count, whose clock came 0.72 ns before the registers' mean, and
a gate driving 16 registers directly slewed 0.48 ns at them. Placement
estimates had put the mean 0.66 ns early. The port registers are therefore
balanced again in the routed ECO, and every gate drives through an inverter
pair.

Whole sign-off of the first tree
--------------------------------

The flow on commit 601caef (8 threads) gave setup +0.052 ns, hold +0.149 ns,
0 router violations and clk insertion 2.877 to 4.290 ns (3.571 to 5.861 in
run 09). Its whole sign-off (run full6, ``-j 8 --record``) ended SIGNOFF FAIL
with 27 checks passed::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 192.68 ps (at most 150), u_recon.u_wb_writer.wbram_p0_en$_DFF_PP0_/CLK; 131 of 22699 pins over
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew63249/A 0.8907 ns (at most 0.75), load_slew63259/A 0.8534 ns (at most 0.75)

The clock pins sat behind cluster inverters of 25 to 32 pins at 0.25 pF,
which slewed 0.25 ns at the aged slow corner. The three data pins were repair
buffers in the channel west of u_wb_ram and u_coef_ram, where the router
took detours of up to 1.9 mm for links of 90 to 230 um, among some 40 clock
inverters of the gates there.

Second round
------------

Layouts of a working copy, routed at 8 threads and read in the flow's final
report, led to commits 3f20022 and b9c2482:

===== ============================================ ======== ======================================
Trial Change                                       Setup    What remained
===== ============================================ ======== ======================================
r1    a second slew repair after the last route    -0.214   the same three pins; the repair could
                                                            not meet the limit on the detours
r2    inverters sized by load                      -0.015   SRAM clock pins at 0.66 to 0.78 ns,
                                                            sized as if at the macro's origin
r3    places from the pins' shapes                 -0.438   detours west of u_wb_ram, 1.30 ns
r4    clusters cut by an estimated 120 fF, an      +0.063   a gate driving two inverters at 0.56 ns
      inverter for each three taps
r5    gate copies of 96 registers within 200 um    +0.055   a gate driving two inverters, and a
                                                            detour west of u_wb_ram at 0.92 ns
r6    one inverter below each gate, no clock cell  +0.051   none in the flow; sign-off's clocks
      within 50 um of an SRAM                               check found 32 pins at up to 167.43 ps
                                                            at the typical corner behind clkbuf_4
                                                            port delay buffers of 16 pins
r7    port delay groups of eight at the tree stage -0.123   detours west of u_wb_ram, 1.53 ns
===== ============================================ ======== ======================================

Trial r6's sign-off check (``--only clocks,slack,electrical``) passed slack
(setup +0.182 ns, hold +0.142 ns) and electrical. Instead of r7, the last
routed round now gives each port delay buffer of more than eight pins a
clkbuf_8, which leaves every other wire of r6 as it was (commit b9c2482):
setup +0.051 ns, hold +0.131 ns, no slew or load over its limit.

Detours in the channel west of u_wb_ram came and went with small changes of
the tree in trials r3, r5 and r7, so that channel stays a weakness of the
floorplan.

Result
------

The flow on commit b9c2482 (8 threads), against run 09, and its whole
sign-off (run full7, ``-j 8 --record``, 54 minutes)::

    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 127.65 ps (at most 150), 0 of 22699 pins over
            port_skew/func/ss_100C_1v60/clk: 0.21379 ns (at most 0.5)
    PASS  slack        setup/func/ss_100C_1v60: 0.18206 ns; hold/func/ff_n40C_1v95: 0.12542 ns
    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ================ ================
Figure                          Run 09           This run
=============================== ================ ================
clk insertion, aged ss (ns)     3.571 to 5.861   2.895 to 4.342
clk pins over 4.5 ns            16,065           0
hclk insertion, aged ss (ns)    2.275 to 2.832   2.311 to 2.796
Flow setup, hold (ns)           +0.048, +0.157   +0.051, +0.131
Sign-off setup, hold (ns)       +0.073, +0.143   +0.182, +0.125
Clock pin slew, typical (ps)    138.18           127.65
Port skew, clk, ss (ns)         0.310            0.214
Power, workload (mW)            215.8            218.4
Router violations               0                0
Trunk report exceptions         2                20
=============================== ================ ================

Insertion is read by ``make clock-report`` on the final DEF with the flow's
extraction at the aged slow corner. The scan shift simulation of the final
netlist passed (22,698 flops in 8 chains, 0 mismatches over 8,256 shifts).
The routed equivalence (``make equiv``) was not run on this layout.

The trunk now has 293 nets instead of 32, and the router narrows each to
the minimum width near its pins; 17 of the 20 exceptions are pieces of 5.5
to 10 um, against the report's allowance of 5.44 um, the longest 16.1 um of
met5 on clk_tree_1_0_0_0_1_net. The router's switch to stop this is not kept
(``tools/README.rst``, section Tapering of the trunk).

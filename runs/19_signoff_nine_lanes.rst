Whole sign-off at nine lanes
============================

Run full11 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a
clean checkout of commit 0b88471 with an empty build folder, so synthesis,
every layout stage, the GDS, the views, the whole sign-off run and the
project's own checks were rebuilt from committed files. It is the nine-lane
layout of run 18 with the trunk stage's final route options of run 16. The
sign-off command's checks took 61 minutes after the 12 minutes of the
layout. The checkout lay outside the project's working area, so the
lock check had no lock to compare. ``signoff lock`` in the working area on
the same limits gave ``LOCK PASS``.

Report lines
------------

::

    PASS  slack        42 of 42 items passed, 1946 s
            setup/func/ss_100C_1v60: 0.18686 ns (at least 0), ahb_haddr[4] to u_host.u_regs.ahb_hresp$_DFF_PN0_/D
            hold/func/ff_n40C_1v95: 0.13903 ns (at least 0), u_recon.u_quant.shift_q[3]$_DFF_P_/Q to u_recon.u_quant.shift_level_q[3]$_DFF_P_/D
            recovery/func/ss_100C_1v60: 0.44707 ns (at least 0), hresetn to u_host.u_regs.shadow_ack$_DFFE_PN0P_/RESET_B
    PASS  clocks       16 of 16 items passed, 2488 s
            port_skew/func/ss_100C_1v60/hclk: 0.35949 ns (at most 0.5), u_host.u_regs.ahb_hrdata[1]$_DFF_PN0_/CLK at 2.191, mean 2.55; 0 of 459 port registers over
            port_skew/func/ss_100C_1v60/clk: 0.19371 ns (at most 0.5), u_rate.u_fifo.bs_word_keep[3]$_DFF_PP0_/CLK at 3.21, mean 3.403; 0 of 252 port registers over
            port_skew/shift/ss_100C_1v60/clk: 0.51228 ns (at most 1.2), u_rate.u_qp.step[0]$_DFFE_PP0P_/CLK at 2.891, mean 3.403; 0 of 267 port registers over
            slew/func/tt_025C_1v80: 100.9 ps (at most 150), u_thru.cap_wr_out[14]$_DFF_P_/CLK; 0 of 22699 pins over
    PASS  ir           2 of 2 items passed, 2704 s
            drop/VSS: 0.58378 % (at most 3), 10.5 mV at clk_leaf_14_4_1 (1564.46, 908.48)
    PASS  mutants      2 of 2 items passed, 759 s
            all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
            bench_coded_mb_cycles: 370 (at most 400)
            die_area_um2: 8.3133e+06 (at most 8.32e+06)
    PASS  drc          3 of 3 items passed, 3670 s
    SIGNOFF PASS venc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks check's port skew figure (``port_skew_ns`` in
``runs/signoff.csv``, 0.512 ns) is the largest of its items, which is the
scan shift mode's at the slow corner, whose bar is 1.2 ns. In the functional
mode, whose bar is 0.5 ns, the largest is 0.359 ns on ``hclk``. The README
gave run full10's 0.517 ns against the functional bar, and now quotes both.

The mutant that survives the control draw, ``chroma_write_done`` stuck at 1
(rtl/venc_intra.sv line 1899), is the one that ``tb/formal`` proves
equivalent. That proof passed on the same RTL (``tb/formal/run.sh``, and its
faulted copy failed as it must).

The project's checks
--------------------

============================== =====================================================
Check                          Result
============================== =====================================================
Scan shift simulation          22,698 flops in 8 chains, 0 mismatches over 8,256
                               shifts, SCAN PASS
Four-state check               20,218 clk and 19,442 hclk edges, 0 with an unknown
                               control output, XCHECK PASS
Clock insertion, aged slow     clk 3.054 to 4.358 ns, hclk 2.305 to 3.475 ns, 0 pins
                               over 4.5 ns
Trunk report                   171 exceptions on the trunk stage's DEF and the final
                               DEF alike, FAIL (listed in ``signoff/pending``)
View check                     PASS: port slack within 0.019 ns (setup) and
                               0.014 ns (hold) of the block's, slow view's minimum
                               period 9.551 ns for clk
Equivalence, synthesized       EQUIVALENT (exit 0), PASS
netlist to RTL
============================== =====================================================

The trunk
---------

The trunk stage routed the 301 trunk nets alone and the later routes kept
them as drawn: the report lists the same 171 pieces on 57 nets, 2,200 um in
all, on both DEFs. 119 of them are met4 or met5 at the minimum width, which
the router narrowed near pins in the trunk stage itself (1,203 um of 54
nets, against 153 um of 11 nets at eight lanes in run 16), and 52 run below
met4. The longest is 146.3 um of met5 at the minimum width on
``clk_tree_0_1_0_0_net``. The signal route and the last ECO route did not keep
the rule's spacing at 905 and 765 places beside the trunk, which the report
does not count. The lines are in ``tools/README.rst``, section Tapering of
the trunk. The same flow left 33 pieces at eight lanes, so the count moves
with the layout as before. The item stays open as an item of the router.

Figures
-------

=========================== ============== ==============
Figure                      full10         full11
=========================== ============== ==============
Lanes                       8              9
Synthesized cells           120,289        124,081
Die (um)                    3,267.84 x     3,279.34 x
                            2,526.88       2,535.04
Setup, func, aged ss        +0.189 ns      +0.187 ns
Hold, ff                    +0.129 ns      +0.139 ns
Clock pin slew, typical     127.6 ps       100.9 ps
IR drop, worst rail         0.60%          0.58%
Power, workload             219.2 mW       220.3 mW
Coded MB, workload          398            370
Trunk report                130 pieces     171 pieces
Slow view min. period, clk  9.616 ns       9.551 ns
=========================== ============== ==============

Not checked
-----------

The lock check of the sign-off run (see above), and the release bars, which
a separate ``--release`` run applies.

First run of the full flow
==========================

The full netlist went from synthesis to the final stage in one ``make
final``, with every stage as committed then. The trunk had a buffer at the
north pin, a repeater, a centre buffer, west and east buffers, a repeater and
a tap for each quarter of the die; each tap drove the quarter's clock gates
where the placer had put them and one leaf root.

Results
-------

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Synthesized cells, registers    131,352 and 19,510 (synthesis missed the clock by 0.77 ns)
Core, die                       3,219.08 x 2,475.20 um, 3,259.56 x 2,518.72 um
Utilization after placement     56.5% (cells 1,269,675 um2 with scan twins at the outline)
Chains                          8, of 2,438 and 2,439 flops
Detailed routing                0 violations after the routed repair
Global routing                  no overflow (2,029 tracks over the derated capacity)
Setup after functional repair   WNS -1.02 ns, TNS -288.9 ns
Setup after the shift repair    WNS -9.70 ns, TNS -456.6 ns
Hold                            +0.12 ns
Clock insertion, clk            5.09 to 7.72 ns, mean 6.44 ns, 19,093 pins
Clock insertion, hclk           2.53 to 3.13 ns, mean 2.93 ns, 462 pins
=============================== ==========================================

Diagnosis
---------

Two faults stood out, both in the clock structure.

The trunk nets were longer than a clkbuf_16 drives within the 0.40 ns clock
transition. Extraction gave 0.19 fF/um for met4 and 0.33 fF/um for met5 at
twice the width, so the centre buffer's 1,100 um of met5 (0.39 pF) slewed at
0.60 ns, and each tap, which ran 3,000 um of wire to the quarter's 14 to 41
clock gates (0.73 pF), slewed at 1.1 ns and took 1.13 ns itself::

     2    0.388    0.598    0.806    1.787 ^ clk_centre/X (sky130_fd_sc_hd__clkbuf_16)
    15    0.727    1.100    1.129    4.106 ^ clk_tap_0/X (sky130_fd_sc_hd__clkbuf_16)

The leaf trees spread by up to 1.5 ns, since the tree builder spends skew on
timing unless it is bounded.

The shift-mode hold repair then padded the functional crossings between clk
and hclk. At 40 ns both clocks come from one tester edge, and clk arrived
3.5 ns after hclk, so every hclk-to-clk path into a D pin missed hold by up
to 3.6 ns. The padding broke the 9.6 ns bound on those crossings in the
functional mode::

    u_ctrl.stop_req$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_2)    8.98   14.36   -5.38 (VIOLATED)

Fix
---

The trunk was rebuilt with four levels and no repeater, each net held under
0.24 pF, and the quarters' clock gates moved next to their tap, so that the
tap's net stays short and every gated tree starts at the trunk's end. The
tree builder got a skew bound of 0.15 ns. In shift mode the hold checks of
functional paths from one clock into the other's D pins were declared false
with their reason, since every flop takes its scan input there; the lockup
latch's path into a scan input keeps its check. Run 03 gives the figures.

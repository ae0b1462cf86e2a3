Sign-off timing on the full RTL
===============================

The netlist of the complete RTL (120,976 cells, 21,238 registers, synthesis
met the clock with 0.14 ns to spare) went through the flow of run 03's fixes:
port buffers that the functional repair puts back where setup repair took
them out (379 ports), clkbuf_4 delay cells for early port registers, two
repeaters on each hclk branch and a 0.1 ns hold margin. Sign-off ran the
timing group and the crossings check on it.

Report lines
------------

::

    PASS  clocks, parasitics, corners, constrained, exceptions, sdc
    FAIL  slack       setup/func/ss_100C_1v60: -0.2331 ns, u_recon.u_quant.g_lane[7].u_lane.mag[6]$_DFF_P_/Q
                      to u_recon.u_bound.term_q[51]$_DFF_P_/D; 40 of 43130 endpoints miss, by 3.795 ns in all
    FAIL  electrical  slew/func/ss_100C_1v60: 11 pins over; worst max_cap62613/A 1.023 ns, _116033_/S 1.023 ns
    FAIL  crossings   reset/hresetn: hresetn to u_host.u_regs.ahb_hrdata[0]: stage 1 of 2 ... must feed one
                      flip-flop of its own clock and nothing else

Diagnosis
---------

The setup misses all end in the I_PCM bound of the reconstruction unit,
whose sum of 16 terms follows the quantizer lanes in one cycle; the flow saw
them at -0.46 ns. That path is the RTL's to shorten, by a register stage in
the bound's adder tree.

The slew misses lie on the scan mode net, which drives the reset
synchronizers' bypass multiplexers. Its case analysis kept it out of every
repair after placement.

hresetn counts as an asynchronous input, because the crossings' 9.6 ns bound
from hclk to clk covers its way into the clk domain. Its direct use by the
AHB side, released in step with hclk as the architecture's reset rules
require, then failed the reset scheme.

Fix
---

Every repair now buffers case-analysed ports too (``repair_design
-case_ports``), and ``signoff/venc.toml`` lists hresetn's direct use on
``u_host.u_regs`` as a crossing of scheme other, with its reason. The bound
path is left to the RTL and stands open.

=============================== ============== ==============
Figure                          Run 03 second  This run
=============================== ============== ==============
Sign-off setup (ns)             +0.054         -0.233
Sign-off hold (ns)              -0.008         +0.048
Clock pins over 150 ps (typ.)   37             0
Ports meeting logic             5              0
Flow WNS, TNS (ns)              -0.27, -3.7    -0.46, -26.7
Insertion, clk (ns)             3.62 - 5.87    3.65 - 5.93
Trunk report exceptions         8              4
Router violations               0              0
Design area (um2)               not kept       4,679,869
=============================== ============== ==============

The netlists differ: run 03's was synthesized before the intra unit's pair
buffers landed.

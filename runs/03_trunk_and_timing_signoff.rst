Trunk rework and the first sign-off timing runs
===============================================

After run 02 the trunk was rebuilt and the layout given to sign-off's timing
group (``signoff run signoff/venc.toml --only timing``) twice. Both runs were
on the netlist of the day, synthesized with the register policy keep.

First timing run
----------------

The trunk had four levels, the quarters' clock gates stood next to their
taps, and the tree builder's skew was bounded at 0.15 ns. Sign-off reported::

    FAIL  parasitics  19 of 170342 loaded nets have no or partial parasitics: clk_centre, clk_east, clk_leaf_0, ...
    FAIL  electrical  slew: worst u_thru.cap_wr_out[108]$_DFF_P_/D 0.7765 ns (at most 0.75)
                      port_buffers: 13 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  slack       setup/func/ss_100C_1v60: -0.32962 ns, bs_ready to u_rate.u_fifo.bs_valid$_DFFE_PP0P_/D
    FAIL  clocks      port_skew/func/ss_100C_1v60/clk: 0.62687 ns (at most 0.5), 37 of 252 port registers over
                      slew/func/tt_025C_1v80: 210.48 ps (at most 150), 3207 of 19511 pins over

The trunk nets carried their buffers' names, and the extractor's names for
them clashed, so they were timed as ideal wires; the flow's own clock report
had the same fault and read 3.4 ns for a tree that was really 5 ns deep. Trunk
nets now end in ``_net``. Every port got a buffer (``buffer_ports``, scan mode
by hand), the repairs keep 10% of the slew limit in hand, the flow's
extraction takes the kit's cut resistances as sign-off does, early port
registers get clock delay cells (``flow/scripts/port_balance.tcl``), and the
tree builder aims at 0.20 ns on clock pins.

The trunk then got five levels of two branches, each net under about 700 um,
because extraction gave it 0.2 to 0.3 fF/um and a clkbuf_16 slews past
0.40 ns above about 0.25 pF. Gates that drive over 300 flops or spread over
500 um were copied, one copy for each compact part, and the other sinks were
split into leaf trees of at most 150.

Second timing run
-----------------

On the netlist of 120,976 cells and 21,238 registers::

    FAIL  electrical  slew: worst max_cap60761/A 1.03 ns, scan_mode_buffer676/X 1.009 ns (at most 0.75)
                      port_buffers: 5 ports meet logic with no buffer: ahb_haddr[10], ahb_haddr[11], ahb_hwdata[17], ...
    FAIL  slack       hold/func/ff_n40C_1v95: -0.008398 ns, ahb_haddr[10] to u_host.u_regs.dp_index[8]$_DFFE_PN0P_/D
    FAIL  clocks      slew/func/tt_025C_1v80: 193.92 ps (at most 150), u_input.ref_data_q[34]$_DFF_P_/CLK; 37 pins over
    PASS  parasitics, corners, constrained, exceptions, sdc

Setup passed at every corner (+0.054 ns). The scan mode net was left
unbuffered by its case analysis, the repairs took out some port buffers
again, and the port registers' clock delay cells (clkbuf_2) drove too many
clock pins. The next run buffers case-analysed ports (``repair_design
-case_ports``), keeps the port buffers, uses clkbuf_4 delay cells for 16 pins
each, repairs hold to 0.1 ns and aims the trees at 0.18 ns on clock pins.

======================== ============ ============ ============
Figure                   Run 02       First        Second
======================== ============ ============ ============
Sign-off setup (ns)      not run      -0.330       +0.054
Sign-off hold (ns)       not run      +0.009       -0.008
Clock pins over 150 ps   not run      3,207        37
Port registers over      not run      37           0
Flow WNS, TNS (ns)       -9.70, -457  -0.03, -0.06 -0.27, -3.7
Insertion, clk (ns)      5.09 - 7.72  3.41 - 6.23  3.62 - 5.87
Router violations        0            0            0
======================== ============ ============ ============

Insertion is read by ``make clock-report`` at the aged slow corner on the
extracted layout; it stays over the 4.5 ns target (see the README).

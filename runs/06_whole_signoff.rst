Whole sign-off on the routed, streamed layout
=============================================

Run 04 left three causes open: the I_PCM bound's share stage (sign-off
setup -0.233 ns on 40 endpoints), the scan mode net's slew (11 pins over)
and, once these moved, the AHB read path. This run takes the flow from
synthesis to GDS and hand-off views on commit e6bbed2 (the layout's inputs
are the same through the commits after it that touch only documents and
reports), and runs ``signoff run signoff/venc.toml -j 6 --record`` whole, in
func and shift at every corner: run full2, 70 minutes.

Changes since run 04
--------------------

* RTL: the coded size bound registers the kmax thresholds, the nonzero count
  and each level's share without kmax first, and adds kmax a cycle later.
  The bound reaches the controller one cycle later, inside the MB schedule
  (bench 12 of 12, 384 and 58 cycles as before).
* RTL: the AHB read gate takes only the refusal terms that a read can meet,
  from the address bits, and the read selection uses the low five index bits.
  An interim sign-off timing run on the layout with the bound fix alone (run
  t16) read setup -0.235 ns from ahb_haddr[7] to ahb_hrdata[20], 11 endpoints.
* Flow: every electrical repair lifts scan mode's case analysis for its own
  run, and the routed repair keeps 30% of the slew limit in hand (run t16
  left an SRAM data pin at 0.80 ns with 20%).

Report lines
------------

From ``build/signoff/full2`` (the verdict line and the checks that carry
figures)::

    SIGNOFF FAIL venc (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack       setup/func/ss_100C_1v60: 0.11266 ns, u_intra.shared_src_hi[24] to u_intra.g_lane[4].u_lane.h1[3][8]
                      hold/func/ff_n40C_1v95: 0.14882 ns; setup/shift/ss_100C_1v60: 16.255 ns
    FAIL  clocks      port_skew/func/ss_100C_1v60/clk: 0.68688 ns (at most 0.5),
                      u_rate.u_fifo.frame_bs_done$_DFF_PP0_/CLK at 4.88, mean 4.193; 1 of 252 port registers over
    PASS  clocks      slew/func/tt_025C_1v80: 139.95 ps (at most 150), 0 of 22699 pins over
    PASS  electrical  slew/func/ss_100C_1v60: 0 pins over; worst u_coef_ram.u_macro/addr0[8] 0.5043 ns
                      port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  ir          drop/VDD: 0.57533 % (at most 3); drop/VSS: 0.57083 %
    PASS  drc         deck: ran 236 KLayout rules
    PASS  lvs         top/venc: compared 705367 instances, 167589 nets and 705 ports
    PASS  power       total: 215.2 mW on the run test=workload, mode func, corner tt_025C_1v80
    PASS  coverage    lines: 98.13 %, branches: 96.78 %
    PASS  mutants     all: 29 of 30 caught; control: 19 of 20 caught
    PASS  gatesim     synth and final, 12 runs each, from three random states and ones
    PASS  equiv, crossings, structure, rtl, placement, antenna, routing, grid, macros,
          parasitics, corners, sdc, constrained, exceptions, goals, size, bench, design, lock

``runs/signoff.csv`` holds the run's figures, written by ``--record``.

Diagnosis
---------

The one miss is a single port register of the byte stream, clocked 0.69 ns
after the mean of the clk port registers at the aged slow corner (0.41 ns at
typical, 0.28 ns at fast, both within 0.5). Its leaf tree below
``clk_leaf_2_3`` has five levels of the tree builder, and the flow's port
balance only delays early port registers and reports late ones; the flow's
own estimate at the tree stage saw it as the one late clk port register.

The project's own clock report on this layout still finds clk arriving 3.60
to 5.88 ns (mean 4.64) against 4.5 ns, and the trunk report three
minimum-width met5 and met4 pieces near the taps; both stand in
``signoff/pending``.

Fix tried, not kept
-------------------

The port balance was made to move a late port register's clock pin up its
own leaf tree, to the tree builder's net whose arrival lies nearest the mean,
stopping at clock gates and at the trunk. In the tree stage of that layout
the register moved to its tree's second level, 0.128 ns before the mean, and
no clk port register was left late. The routed repair of the same layout
then put buf_2 repeaters on the through-bus input cap_wr_in[76], and its
routed wires gave flow WNS -0.498 ns at u_thru.cap_wr_out[76] (the repair's
own estimate was +0.100 ns). A hold margin of 0.05 ns in the routed repair
(1,430 hold buffers in place of 6,276) and a setup repair behind each slew
repair left the same -0.498 ns. The change was taken back, so the flow is
the one of this run, and the port skew stays listed in ``signoff/pending``.
The weak repeaters that the routed slew repair chooses on the long
through-bus nets, which its estimate does not see, are the cause to mend
next. Run 07 brings the move back, behind a sizing round on the extracted
wires after each routed repair.

=============================== ============== ==============
Figure                          Run 04         This run
=============================== ============== ==============
Sign-off setup, func ss (ns)    -0.233         +0.113
Sign-off hold, ff (ns)          +0.048         +0.149
Slew misses (pins)              11             0
Port skew, clk, ss (ns)         not run        0.687
Flow WNS, TNS (ns)              -0.46, -26.7   +0.066, 0
Flow hold (ns)                  +0.14          +0.12
Insertion, clk (ns)             3.65 - 5.93    3.60 - 5.88
Trunk report exceptions         4              3
Router violations               0              0
Design area (um2)               4,679,869      4,717,784
Standard cells, final stage     not kept       160,821
=============================== ============== ==============

Cell area (``make area-report`` on this run's databases): the scanned
netlist after the scan swap has 123,389 standard cells of 1,324,298 um2, with
82,124 um2 of taps and 3,036,097 um2 of SRAMs, which at 55% gives a core of
8,077,307 um2, 3,240 x 2,493 um at 1.3:1, and a die of 3,280 x 2,533 um; the
present core is 3,239.78 x 2,491.52 um in a die of 3,280.26 x 2,535.04 um,
at 55.0%. The routed design has 160,821
standard cells of 1,599,563 um2 (clock tree, repair buffers and diodes
included), 58.4% of the same core.

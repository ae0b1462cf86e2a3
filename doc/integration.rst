Integration notes
=================

``venc`` is a hard block of 3,279.34 x 2,535.04 um on sky130hd with two
clocks (``clk``, ``hclk``), one supply pair (``VDD``, ``VSS``), 703 signal
pins on met2 and met3 at the die edges and a power grid whose met4 and met5
straps end on the die edges. It uses every routing layer from li1 to met5.
This page tells you what the chip around it must provide and what it may
rely on. The ports, registers and operation are specified in
:doc:`interface`, and the budgets are derived in :doc:`plan`, section Sizes
and margins.

Unless a row says otherwise, the figures on this page come from the final
layout of run t9, built with nine SATD lanes, and from its whole sign-off,
run rec16 (``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on run
t9's build), through the make targets named with them. Figures of the flow
alone name run t9. This layout is release 1.3, commit 13dc113: its release
run rel16 rebuilt it from an empty build folder, the same final DEF, and
ended SIGNOFF PASS (``runs/32_outline_held.rst``). The layouts of releases
1.0 to 1.2 and the figures of their runs are in ``runs/20_release_1_0.rst``,
``runs/23_release_1_1.rst`` and ``runs/28_release_1_2.rst``.

Views
-----

``make views`` writes the views into ``build/views`` from the final
database, ``make handoff-reports`` writes the edge pin table and the trunk
report into ``doc/handoff``, and ``make views-check`` checks the views
against each other and against the block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Made by
   * - ``venc.gds``
     - the routed layout merged with the cell and SRAM layouts in KLayout.
       Every top-level pin shape is on its metal's pin layer (datatype 16)
       and drawn on its metal (datatype 20), with its name as a label
       (datatype 5)
     - ``make gds``, ``flow/scripts/merge_gds.py``
   * - ``venc.lef``
     - abstract: size, pins with their layers and shapes, and obstructions
       of li1 to met5
     - ``make views``, ``flow/views.tcl``, ``flow/scripts/lef_obstructions.py``
   * - ``venc_ss_100C_1v60.lib``, ``venc_tt_025C_1v80.lib``,
       ``venc_ff_n40C_1v95.lib``
     - timing views of the functional mode at the aged slow, typical and fast
       corners, each written in a session of its own
     - ``make views``
   * - ``venc_shift_ss_100C_1v60.lib``, ``venc_shift_ff_n40C_1v95.lib``
     - timing views of the scan shift mode at the aged slow and fast corners,
       each written in a session of its own from the same layout and wires.
       Time the chip's scan shift paths through the block with them
     - ``make views``
   * - ``venc.v``, ``venc_physical.v``
     - routed netlist without fill and tap cells, and with them and the
       supply connections (for LVS at the chip)
     - ``make views``
   * - ``venc_ss_100C_1v60.spef``, ``venc_tt_025C_1v80.spef``,
       ``venc_ff_n40C_1v95.spef``
     - extracted parasitics of each corner
     - ``make views``
   * - ``venc_func.sdc``, ``venc_shift.sdc``
     - the constraints of the functional and scan shift modes as sign-off
       reads them, written out by the timer on the slow corner's wires
     - ``make views``
   * - ``venc_scan_chains.tsv``
     - scan chain order: chain, position, instance and clock
     - ``make views``, from the scan stitching stage
   * - ``doc/handoff/edge_pins.rst``
     - edge pin table: pin, direction, edge, layer, position and width
     - ``make handoff-reports``, ``flow/scripts/pin_table.py``
   * - ``doc/handoff/trunk_report.txt``
     - each clock trunk net with its layers, widths and exceptions, spacing included
     - ``make handoff-reports``, ``flow/scripts/trunk_report.py``

The abstract
~~~~~~~~~~~~

The obstructions follow the block's own shapes on each layer, grown until
neighbours merge, so a parent can route over the block only where the block
leaves room. In practice there is little: the share of the die left open is
41.9% on li1, 3.8% on met1, 19.1% on met2, 16.3% on met3, 19.9% on met4 and
6.4% on met5 (view check of run rec16's views), and that share is
scattered. Route around the block. Each pin shape is cut out of the
obstructions of its layer, because the grown shapes of the neighbouring pin
wires cover the outer end of edge pins. Without the cut they covered 187 of
them, every ``cap_wr_in`` pin among them, on the layout of run 10
(``runs/11_handoff_views.rst``).

The timing views
~~~~~~~~~~~~~~~~

Each view describes the block as one cell with setup and hold arcs at its
inputs, clock-to-output arcs at its outputs and clock tree arcs on ``clk`` and
``hclk``. The views were written from ``constraints/venc_func.sdc`` with the
test pins held low and without the port drivers, which a parent counts
itself. The clock insertion is inside the arcs. Read them as follows:

* Time the parent with propagated clocks. With ideal clocks the timer takes
  the block's insertion back out of the setup arcs (reported as macro clock
  tree delay). On the layout of run 10 that made ``wb_ready`` 2.7 ns worse
  than the block's own timing (``runs/11_handoff_views.rst``).
* Derate the block instance's cell delays by 0.95 early and 1.05 late. The
  clock-to-output arcs are written without the on-chip variation that the
  block signs off with, while the setup and hold arcs include it. Without
  the derate the parent's output slack on the layout of run 10 was better
  than the block's own by 0.21 to 0.34 ns for setup at the aged slow corner
  and by 0.07 to 0.11 ns for hold at the fast corner.
* ``hresetn`` reaches only ``hclk`` registers of the host interface, which
  take it with recovery and removal checks, and no register of ``clk``. Time
  it against ``hclk`` with the 5.0 ns budget of the AHB inputs.
* Each view states a minimum period for each clock, which a parent's
  minimum-period check reads. It is the block's own worst internal setup in
  the functional mode with scan enable held low, the setting of sign-off.
  ``make views-check`` requires it to stay at least 25 ps under the clock's
  period (9.471 ns for ``clk`` and 7.817 ns for ``hclk`` at the aged slow
  corner).

``constraints/venc_parent.sdc`` is a parent set up in this way, with the
budgets of the specification. ``make views-check`` times it in OpenSTA from
the slow and the fast view and compares each port's slack with the block's
own timing of the final DEF and SPEF with ``constraints/venc_func.sdc``:

.. list-table::
   :header-rows: 1

   * - Check
     - Ports compared
     - Largest difference (parent minus block)
     - Tolerance
   * - setup, aged slow corner
     - 673
     - +0.014 ns (``cap_wr_in[124]``)
     - 25 ps
   * - hold, fast corner
     - 673
     - +0.009 ns (``cap_wr_in[93]``)
     - 25 ps

The tolerance covers the interpolation of the views' tables over input slew
and load. The check also holds each view's minimum period 25 ps under the clock
period. The clocks, ``rst_n``, the scan pins and the nine AHB inputs that
no cell reads are not compared.

The shift views
~~~~~~~~~~~~~~~

The shift views describe the same cell in scan shift. They were written from
``constraints/venc_shift.sdc``, which holds ``scan_en``, ``scan_mode``,
``rst_n`` and ``hresetn`` at 1 and runs both clocks at 40 ns with one
waveform, again without the port drivers. Those four pins have no arcs in
these views, so hold them at 1 in your own shift mode. Every other port has a
budget of 10.0 ns for input and output delay in that mode, counted from the
reference register of its clock as in the functional mode. ``scan_in[0]``,
the AHB ports, ``irq`` and the through-bus are on ``hclk``, and the streams,
the bitstream, the other scan inputs and every scan output on ``clk``. Read
the shift views as you read the functional ones, with propagated clocks and
the same derate on the instance.
``constraints/venc_parent_shift.sdc`` is a parent of the shift mode set up in
this way, and ``make views-check`` compares its port slack from each shift view
with the block's own shift timing of the final DEF and SPEF. The scan pins are
compared with the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Ports compared
     - Largest difference (parent minus block)
     - Tolerance
   * - setup in scan shift, aged slow corner
     - 688
     - +0.014 ns (``cap_wr_in[124]``)
     - 25 ps
   * - hold in scan shift, fast corner
     - 688
     - +0.009 ns (``cap_wr_in[93]``)
     - 25 ps

These figures are from the view check (``flow/scripts/views_check.sh``, which
``make views-check`` runs) on the views that run rec16 wrote from the layout
of run t9, and every comparison passed. The shift views were first written
and checked on the layout of release 1.1 (run hv1,
``runs/24_shift_views.rst``). In the block's own shift timing the worst port
setup slack is +25.39 ns (``wb_data[11]``) and the worst port hold slack
+0.158 ns (``ahb_haddr[8]``). The scan pins lie between +25.73 and +27.49 ns
for setup and between +0.353 and +1.085 ns for hold. The shift views state
minimum periods of 9.471 ns for ``clk`` and 7.817 ns for ``hclk`` at the aged
slow corner, far under the 40 ns period.

The SDCs
~~~~~~~~

The SDCs of the views count every port budget from a reference register, the
one nearest the mean clock arrival. Which register that is
depends on the wires that the timer has read when the SDC is sourced. The
views, the view check and every routed stage of the flow read the extracted
wires first. Read before them, the ``hclk`` budgets of the nine-lane layout
counted from a register clocked 0.09 ns later than the capture register of
``ahb_hrdata[11]``, and the flow's final report gave -0.60 ns where the
extraction read first gave -0.20 ns (``runs/18_nine_lanes.rst``).

Clocks
------

``clk`` enters at the centre of the north edge and ``hclk`` at the centre of
the south edge. The two clocks are asynchronous, and the block synchronizes
everything that crosses between them. Each clock's trunk starts at its pin
with a clkbuf_16. The block was timed with each clock pin driven by a
sky130_fd_sc_hd__buf_4, which gave 0.12 ns of rising slew at the pins
(0.123 ns at ``clk``, 0.117 ns at ``hclk``) at the aged slow corner, on the
final DEF of run t9 with run rec16's slow-corner wires. Drive each pin from
your own tree no weaker than that.

The block's budgets count from the clock arrival at a reference register
near the mean of its registers, the one that the SDCs name. The flops outside
that drive and capture the block's ports must therefore be clocked at that
time. Balance your tree so that those flops see the reference register's
arrival below (the middle of its early-to-late range), on top of whatever
your tree takes to the block's pin. For ``hclk`` that register is clocked
0.03 ns after the mean at the aged slow corner and less than 0.01 ns after
it at the fast corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ns)
     - Reference register, early to late (ns)
   * - clk
     - aged slow
     - 3.637
     - 3.455 to 3.819
   * - clk
     - typical
     - 1.846
     - 1.754 to 1.939
   * - clk
     - fast
     - 1.260
     - 1.197 to 1.323
   * - hclk
     - aged slow
     - 2.652
     - 2.544 to 2.811
   * - hclk
     - typical
     - 1.354
     - 1.294 to 1.430
   * - hclk
     - fast
     - 0.911
     - 0.868 to 0.959

These figures are from ``flow/scripts/block_port_slack.tcl``, the block
timing that ``make views-check`` runs, on the final DEF of run t9 with the
extracted wires of each corner from the views of run rec16 and the port
drivers of ``constraints/venc_environment.sdc``. They count from the input
of the buf_4 that drives the clock pin, which adds 0.10 ns at the aged
slow corner. The early and late arrivals differ by the 5% on-chip
variation. The block's budgets take the late arrival for setup and the
early one for hold, so a parent that times its paths to the block must do
the same, as ``constraints/venc_parent.sdc`` does.

In scan shift both clocks run at 25 MHz with one waveform (period 40 ns,
rising at 0).

Earliest and latest sinks
~~~~~~~~~~~~~~~~~~~~~~~~~

At the aged slow corner every ``clk`` sink is clocked 2.960 to 4.326 ns
after the edge at the input of the pin's buf_4 and every ``hclk`` sink 2.244
to 2.974 ns after it, against the specification's 4.5 ns. ``make
clock-report`` writes ``build/flow/reports/clock_sinks.txt``, which sorts
each clock's sinks by kind and gives the tree above the earliest and latest
ones with the arrival at each cell. The trunk end is the tap, the last cell
of the trunk above a sink. These figures are from ``make clock-report`` on
the final layout of run t9 in run rec16, which reads the flow's own DEF and
slow-corner SPEF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - Insertion (ns)
     - Below the trunk end (ns)
   * - clk
     - registers behind a clock gate
     - 18,684
     - 3.377 to 4.326
     - 0.539 to 1.190
   * - clk
     - registers without a clock gate
     - 3,316
     - 2.960 to 3.768
     - 0.175 to 0.691
   * - clk
     - SRAM clock pins
     - 22
     - 3.002 to 3.600
     - 0.156 to 0.577
   * - clk
     - port registers, 106 of them behind one or two delay buffers
     - 253
     - 3.587 to 3.994
     - 0.563 to 0.945
   * - hclk
     - through-bus registers, each behind a delay buffer
     - 178
     - 2.491 to 2.656
     - 0.848 to 1.013
   * - hclk
     - registers at the AHB ports and ``irq``
     - 270
     - 2.531 to 2.974
     - 0.397 to 0.841
   * - hclk
     - other registers of the host interface, the core reset synchronizer
       among them
     - 117
     - 2.531 to 2.940
     - 0.397 to 0.806
   * - hclk
     - scan lockup latch
     - 1
     - 2.244
     - 0.601

In ``clk`` about two fifths of the spread lies in the trunk, whose taps are
reached from 2.651 to 3.180 ns, since the inverter stages above them drive
branches of different lengths. The rest lies below the taps. A register
without a clock gate is clocked through two inverters, and one behind a
gate through the gate and then two inverters, so the gate's own delay comes
on top (0.57 ns on the latest path). Since 84% of the ``clk`` sinks are
behind a gate, their mean insertion (3.901 ns) sets the clock's (3.818 ns),
while the ungated registers' mean is 3.363 ns. Every cell of both trees was
built by the tree stage, and no later repair put a buffer on a clock net.

* The earliest ``clk`` sinks are registers without a gate on an early tap,
  such as ``u_intra.g_lane[4].extra[8]`` at 2.960 ns on ``clk_tap_5_0``
  (reached at 2.785 ns), below which two inverters drive it and 2 other
  registers. The SRAM clock pins have no gate either and come early, from
  3.002 ns.
* The latest ``clk`` sinks are writeback registers of
  ``u_recon.u_wb_writer``, up to 4.326 ns, behind the clock gate of their
  entry on ``clk_tap_26_2``, a late tap (3.136 ns). The gate takes 0.57 ns
  and the two inverters below it another 0.62 ns. The last of them drives
  17 registers. Registers of ``u_intra`` behind copies of ``u_gate_nbr`` on
  ``clk_tap_24_1`` (3.180 ns) end within 9 ps of them.
* The port registers set neither end. The port register balance of the tree
  and ECO stages delays each one clocked more than 0.3 ns before the mean,
  so they lie from 3.587 to 3.994 ns, around the mean of 3.818 ns.

``hclk`` has no clock gates and two taps, one at the through-bus in the
centre (reached at 1.643 ns) and one for the host interface (2.134 ns).

* The earliest ``hclk`` sink is the scan lockup latch of chain 0
  (``scan_lockup_0``, 2.244 ns), on the leaf tree of the through-bus tap.
  It is no port register, so nothing delays it, while the 178 through-bus
  registers on the same tap are each behind a clkbuf_4 and clocked 2.491 to
  2.656 ns. The earliest AHB registers follow from 2.531 ns.
* The latest ``hclk`` sinks are on the leaf trees of the host interface
  tap, which take 0.40 to 0.84 ns below it. The last is the AHB read data
  register ``u_host.u_regs.ahb_hrdata[13]`` (2.974 ns). The host
  interface's registers that drive or take no port, the core reset's
  synchronizer into ``hclk`` among them, end at 2.940 ns. No AHB register
  is behind a delay buffer.

Your port budgets count from the reference register named earlier in this
section, not from either end, so the spread inside the block does not change
them.

Resets
------

``rst_n`` is asynchronous and may be asserted and released at any time. The
block releases it through its own two-stage synchronizer in ``clk``, and the
fabric side takes it through a two-stage synchronizer in ``hclk``.
``hresetn`` must be released in step with ``hclk``, as AHB-Lite requires,
because the fabric side takes it directly and a master may start a transfer
in the next cycle. It is a timed input with the 5.0 ns budget of the AHB
inputs and reaches only the fabric side.

Hold each reset asserted for at least 8 cycles of ``clk`` and 8 cycles of
``hclk``, whichever is longer. That covers the synchronizer of ``rst_n`` into
``hclk``, which must clear the fabric end of the command crossing before the
core end is released. A reset of one domain alone is
allowed while the other keeps running, with the effects listed in
:doc:`interface`, section Resets. No port accepts a transfer while the logic
behind it is in reset.

Ports and budgets
-----------------

Every port but the clocks, the resets, the AHB inputs and the scan pins is
registered at the block edge. The budgets are the specification's and are
written into ``constraints/venc_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``src_*``, ``ref_*``, ``wb_*``
     - clk
     - 4.3
     - 4.3
   * - ``bs_*``
     - clk
     - 4.3
     - 3.8
   * - ``ahb_*``, ``hresetn``, ``irq``
     - hclk
     - 5.0
     - 5.0
   * - ``cap_*``
     - hclk
     - 5.5
     - 5.0

The block was timed with every input driven by a sky130_fd_sc_hd__buf_4 and
every output loaded with 10 fF at its pin. Place repeaters outside the block
for longer wires. The place of every pin is given in
``doc/handoff/edge_pins.rst``. The streams, ``clk`` and ``rst_n`` are on the
north edge, and the byte stream, AHB, ``hclk``, ``hresetn``, ``irq`` and the
scan pins on the south edge, all on met2. The through-bus is on met3 on the
west and east edges.

Through-bus
-----------

The capture write path ``cap_wr_in[173:0]`` enters on the west edge and
leaves as ``cap_wr_out[173:0]`` on the east edge, and the credit return
``cap_credit_in[3:0]`` enters on the east edge and leaves as
``cap_credit_out[3:0]`` on the west edge. All are on met3, 0.3 um wide, and
bit i sits at exactly the same height on both edges, so the capture front
end and the memory controller can abut the block with straight wires.
``make views-check`` checks this on the LEF for all 178 pairs. Each bit has
one register stage at the centre of the block. The stage has no reset and
keeps running while ``hresetn`` is asserted.

DMA
---

The source and reference streams of a P frame are consumed beat for beat
together, and a beat moves only when both valids and the ready are 1. A DMA
that serves both reads from one request queue keeps both full.

The frame store is updated in place, so the DMA must read the reference of
MB k before it writes the reconstruction of MB k. It must keep the order of
its own requests on the reference read and the writeback write, and it may
read ahead at most four MBs on each stream. The block holds at most 11 MBs,
skipped MBs included, between accepting a reference and sending its
reconstruction, so with the read-ahead 15 MBs can be in flight. Under these
rules any frame of 16 MBs or more is safe, even with the writeback stream
stalled, and the block refuses a smaller frame at start.

Power
-----

The supply pins are ``VDD`` and ``VSS``. The grid has met1 rails, met4
vertical straps and met5 horizontal straps, each 1.6 um wide, with one strap
of each net every 54.28 um on met4 and every 40.8 um on met5. The met4 straps
end on the north and south edges and the met5 straps on the west and east
edges (59 ``VDD`` and 60 ``VSS`` strap ends on each of the north and south
edges, 61 of each on the west and east edges, listed in
``doc/handoff/edge_pins.rst``). Join every strap end to your grid: the block's
drop was analysed with all of them fed.

The specification allows a static drop of 3% of the supply on each rail, and
the drops of the levels add. The block's own drop on the layout of run t9
is 0.59% on ``VDD`` and 0.59% on ``VSS`` (10.6 mV each, worst at the clock
tree inverters near (1431, 942) um), from sign-off's ir check in run rec16.
That leaves 2.4% (43 mV at 1.8 V) on each rail to the chip's grid from its
supply to the block's strap ends.

Test
----

Full scan has eight chains, through-bus flops included. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and ``venc_scan_chains.tsv`` gives the
order of every chain. The lengths below are those of run t9.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Clocks
   * - 0
     - 2,853 flops and a lockup latch
     - 565 ``hclk`` flops, then a dlxtn lockup latch, then 2,288 ``clk`` flops
   * - 1
     - 2,853 flops
     - clk
   * - 2 to 7
     - 2,852 flops each
     - clk

To shift, hold ``scan_en`` and ``scan_mode`` at 1, hold ``rst_n`` and
``hresetn`` at 1, and run ``clk`` and ``hclk`` at 25 MHz with one waveform.
``scan_mode`` also bypasses the core reset synchronizer, so the tester drives
``rst_n`` directly. In functional operation both test pins are
held at 0. Time the chip's shift paths into and out of the block from the
shift views (section The shift views). The scan shift simulation of the
final netlist of run t9 in run rec16 shifted through all 22,818 flops with
no mismatch (``tb/scan/run.sh``).

What is open
------------

Nothing is open in ``signoff/pending``. Release run rel16 passed every
check of sign-off, and the trunk report lists no exception on the 297 trunk
nets of run t9, on the trunk stage's and the final DEF
(``doc/handoff/trunk_report.txt``). The trunk of release 1.2 had 301 nets
and 6 pieces off its rule, 100.6 um in all.

SRAM timing rests on the macros' typical-only Liberty, so every figure with
an SRAM on its path is an estimate.

ECO
---

``flow/eco.tcl`` changes the routed database in place and is the stage where
you, as the block's owner, make timing changes after routing. It runs three
rounds, each in a session of its own: ``func`` (port register balancing,
slew and load repair, setup and hold repair, and a buffer back at every port
whose buffer the repairs took out), ``shift`` (hold repair in the scan shift
mode) and ``size`` (slew repair and setup sizing on the extracted wires, with scan
enable held low as sign-off holds it). It
takes these changes:

* buffers and delay cells inserted on existing nets, and cells resized,
* placement of the new and resized cells by incremental legalization,
* routes of the changed nets by incremental global and detailed routing.

It takes no change of logic, pins, macros, the power grid or the clock
trunk. Such a change means a new synthesis or floorplan and a whole new
layout. A change asked for as an ECO on a frozen design is a script of its
own on the routed database, with any RTL or test change as a patch, and has
its own sign-off configuration with the same limits and a frozen table.

After any ECO, run again ``make final gds views``, the whole sign-off
(``make signoff``, which also runs the scan shift simulation, the four-state
check, the clock and trunk reports, the router's check of the trunk, the
view check and the routed equivalence), then ``make handoff-reports``, and
hand over the new views together.

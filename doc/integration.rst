Integration notes
=================

``venc`` is delivered as a hard block with its GDS, LEF, Liberty for the slow,
typical and fast corners, the routed netlist, SPEF, the SDCs of both modes and
the edge pin order. ``make views`` writes them into ``build/views``. This page
tells you what the chip around the block must provide.

Clocks
------

``clk`` enters at the centre of the north edge and ``hclk`` at the centre of
the south edge. The two clocks are asynchronous to each other, and the block
synchronizes everything that crosses between them. Drive each clock with its
own tree stub at the pin. The block's own trunks start at the pins, so the
insertion delay inside the block (at most 4.5 ns at the aged slow corner) adds
to your tree's latency at the block's port registers. The Liberty views carry
that latency in their arcs.

In scan shift both clocks run at 25 MHz with one waveform.

Resets
------

``rst_n`` may be asserted and released at any time. The block releases it
through its own synchronizer. ``hresetn`` must be released in step with
``hclk``, as AHB-Lite requires, because the fabric side takes it directly and
a master may start a transfer in the next cycle. Hold each reset for at least
8 cycles of ``clk`` and 8 cycles of ``hclk``. A reset of one domain alone is
allowed while the other keeps running, with the effects listed in
:doc:`interface`, section Resets.

DMA
---

The DMA must keep the order of its own requests on the reference read and the
writeback write, because the frame store is updated in place. It may read
ahead at most four MBs on each stream. Under those two rules any frame of 16
MBs or more is safe, and the block refuses smaller frames. The source and
reference streams of a P frame are consumed beat for beat together, so a DMA
that serves them from one request queue keeps both full.

Port timing
-----------

The block's budgets are the specification's and are written into
``constraints/venc_func.sdc``. Budgets count from the mean clock arrival at
the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
   * - ``src_*``, ``ref_*``, ``wb_*``
     - 4.3
     - 4.3
   * - ``bs_*``
     - 4.3
     - 3.8
   * - ``ahb_*``, ``hresetn``, ``irq``
     - 5.0
     - 5.0
   * - ``cap_*``
     - 5.5
     - 5.0

Every input is expected to be driven by a cell no weaker than
sky130_fd_sc_hd__buf_4, and every output loaded with at most 10 fF at the block
edge. Place repeaters outside the block for longer wires.

The through-bus crosses the block from west to east on met3, bit i at the same
height on both edges, so the capture front end and the memory controller can
abut with straight wires.

Power
-----

The block has one supply pair, vccd1 and vssd1, on its met4 and met5 straps.
The straps end on the die edges, where the chip grid must join them. The block
was signed off with a static drop of at most 3% of the supply per rail, with
the straps fed at their ends. In a hierarchy the drops of the levels add, so
the chip grid up to the block's strap ends must stay within your own share of
the chip's budget.

Test
----

Full scan has eight chains, balanced within 1%. ``scan_en`` and ``scan_mode``
are held at 1 during shift and at 0 in functional mode. ``scan_mode`` also
bypasses the core reset synchronizer, so the tester drives ``rst_n``
directly. The through-bus flops are in the chains. Chain 0 starts with the
``hclk`` flops and passes to ``clk`` flops through a lockup latch.

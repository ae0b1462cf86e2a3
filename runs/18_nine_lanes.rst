Nine lanes
==========

Bench run worstmb found a coded MB of 421 cycles at eight lanes, an I_PCM MB
that starts slice row 2 or later in a frame one MB wide, against the
specification's 400 (doc/plan.rst, section Longest coded MB). The block was
therefore laid out again at nine lanes, the planned count, where the same MB
takes 393 cycles. Synthesis gives 124,092 cells, 22,698 of them registers,
and the outline by R11 at 1.3:1 is 3,279.34 x 2,535.04 um (8,313,258 um2,
under the 8,320,000 um2 ceiling). ``make check-floorplan`` passed on every
run below: utilization 56.7% placed, core aspect 1.300, 8 chains of 2,837 or
2,838 flops.

Each run below is ``make final THREADS=8`` from the tree stage or earlier,
in a build folder of its own, on the RTL of commit 28dd17c with the trunk
stage of run 16.

Run n1: hresetn behind a chain of buffers
-----------------------------------------

The flow ended with setup -3.262 ns on the crossing reset synchronizer of
``clk``, fenced 80 um above the ``hresetn`` pin since run full10. Read on
the final extraction with sign-off's setting, the same path was -0.52 ns::

    5.04   ^ hresetn (in)                 input delay 5.0 ns after hclk
    5.21   ^ rebuffer28708/X (buf_6)      ... 20 buffers ...
   10.21   ^ load_slew48094/X (buf_6)
   10.53   ^ u_host._124_/X (and2_4)       sync_stage1 RESET_B, required 10.01

Repair had buffered hresetn's 270 loads as one chain that runs through
u_host, and the fenced gate, although it stands beside the pin, hung at the
chain's far end. The place stage now gives the gate a buffer of its own at
the pin (``hresetn_cross_buffer``, in the fence beside the port's own
buffer) and keeps the pin's net of two loads under dont_touch, so that
repair buffers the rest behind the port buffer. The ECO's check that every
port meets a buffer passes over that net.

Run n2: port budgets from a register chosen without wires
---------------------------------------------------------

With the gate fed from the pin, the flow ended at -0.60 ns on the AHB inputs
(``ahb_hwdata[11]`` to ``ahb_hrdata[11]``), while the size round before it had
reported +0.05 ns for the same database. The port budgets count from the
register nearest the clock's mean arrival when the SDC is read, and each
stage read its SDC before any wire was annotated. The size round and the
final report picked different registers of hclk, and the one of the final
report arrived at 3.46 ns where the capture register arrived at 3.37 ns.
Read with the extraction loaded first, as sign-off and the block's own port
slack script read it, both databases gave -0.20 ns. Commit 6da6726 extracts
each routed stage before its constraints are read, and the views likewise.

Run n3: moved port registers on one leaf
----------------------------------------

On the extracted tree the port balance found 108 hclk port registers later
than 0.3 ns after the mean and moved 101 of them onto one leaf net, each
behind a clkbuf_4. The net's slew read 0.91 ns against the clock limit of
0.40 ns at 101 pins, and setup ended at -0.06 ns (``ahb_hresp``). A net that
takes moved pins now stops at 16 loads (commit 707146d), which left 13
moved.

Run n4
------

=========================== ========== ========== ========== ==========
Figure                      n1         n2         n3         n4
=========================== ========== ========== ========== ==========
Flow setup (ns)             -3.262     -0.60      -0.06      +0.086
Flow hold (ns)              +0.144     not kept   +0.15      +0.146
Clock slew misses           0          not kept   101        0
Router violations           0          0          0          0
Slow view, clk min. period  not run    not run    not run    9.565 ns
``make views-check``        not run    not run    not run    PASS
=========================== ========== ========== ========== ==========

In run n4 the views' port slack stayed within 0.020 ns (setup,
``cap_wr_in[56]``) and 0.015 ns (hold, ``cap_wr_in[29]``) of the block's own.
Its trunk stage used run 16's first route options and left 171 trunk-report
pieces on both DEFs, where the same options left 57 at eight lanes. The
whole sign-off run full11 that follows uses run 16's final options.

Not checked in these runs: sign-off itself, which run full11 gives, and the
trunk report with the final route options.

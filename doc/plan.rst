Plan
====

``venc`` is an H.264 Baseline-profile encoder for 4:2:0 screen content up to
1920 pixels wide, built as one flat hard block on sky130hd with a 104 MHz core
clock, about 85,000 standard cells and eleven SRAM macros. It sits in a
KVM-over-IP transmitter that runs for ten years in hot server racks, so timing
is closed on an aged slow corner. The first frame after a start is an IDR frame
in which every MB is coded intra. Every later frame is a P frame in which an MB
whose SAD against the co-located reference stays under a threshold is sent as
P_Skip, and every other MB is coded as Intra 4x4, Intra 16x16 or I_PCM. One
column of MBs, which advances by one MB each frame, is never skipped, so a
decoder that joins late recovers within one sweep. The ports, registers and the
stream are specified in :doc:`interface`.

Units and MB pipeline
---------------------

Four stages are decoupled by SRAMs, so that each one works on a different MB.

.. list-table::
   :header-rows: 1
   :widths: 10 16 38 9 9 9 9

   * - Instance
     - Module
     - Function
     - Planned
     - LANES 3
     - LANES 8
     - LANES 9
   * - u_input
     - venc_input
     - stream intake, source buffer, SAD and skip decision, refresh column, reference edges
     - 5,000
     - 2,010
     - 2,020
     - 2,052
   * - u_intra
     - venc_intra
     - intra predictors, LANES SATD lanes (venc_satd_lane), mode costs and decision, neighbour pixels
     - 38,000
     - 34,331
     - 47,887
     - 50,360
   * - u_recon
     - venc_recon
     - 4x4 integer transform, quantization, inverse quantization and transform, DC transforms, reconstruction
     - 15,000
     - 51,022
     - 51,413
     - 50,779
   * - u_cavlc
     - venc_cavlc
     - MB headers, CAVLC of coefficients, bit packing
     - 10,000
     - 9,463
     - 9,564
     - 9,360
   * - u_rate
     - venc_rate
     - QP per MB row, NAL and slice framing, emulation prevention, bitstream buffer and output
     - 6,000
     - 4,155
     - 4,153
     - 4,159
   * - u_wb
     - venc_writeback
     - writeback stream
     - 1,500
     - 667
     - 661
     - 664
   * - u_ctrl
     - venc_ctrl
     - frame and MB sequencing, stalls, neighbour SRAM arbiter
     - 3,000
     - 1,153
     - 1,142
     - 1,178
   * - u_host
     - venc_host
     - AHB-Lite slave, registers, interrupt, clock-domain crossings
     - 4,500
     - 993
     - 971
     - 1,016
   * - u_thru
     - venc_thru
     - through-bus pipeline stage
     - 400
     - 178
     - 178
     - 178
   * - u_*_ram
     - venc_sram_512x32, venc_sram_256x32
     - SRAM wrappers, read registers and collision checks, without the macros
     - 
     - 1,646
     - 1,603
     - 1,604
   * - (top)
     - venc
     - port buffers and glue between the units
     - 
     - 817
     - 697
     - 773
   * - total
     -
     - standard cells
     - 85,000
     - 106,435
     - 120,289
     - 122,123

The last three columns are the synthesized cells of each unit, before the
scan swap and layout (``make unit-cells`` on the RTL of commit fad19fb, which
synthesizes with the logic optimised across the unit borders and then counts
the cells under each instance). The plan missed u_recon by more
than three times: at eight lanes its quantizer (u_quant) takes 18,126 cells,
the inverse transform 7,878, the coefficient writer 5,115 and the
dequantizer 4,910. u_host and u_rate come out below plan.

One SATD lane is about 2,700 cells (u_intra at 9 lanes against 3), so the
parameter ``LANES`` (legal 3 to 9, planned 9) moves the block between 106,435
and 122,123 cells. Even three lanes leave the block 25% over the planned
85,000, and three lanes miss their 460 cycles per coded MB (see MB schedule),
so ``LANES`` is 9 by default, the planned count. Eight lanes meet 400 cycles
in the workload run (398) but not in every place of a frame: the first MB of a
row below the second row of its slice takes 418 cycles in a frame two MBs wide
and 421 after an I_PCM MB in a frame one MB wide (see Longest coded MB). With fewer than nine lanes the nine 4x4 modes
are scored in ceil(9/LANES) passes. The lane count changes no bit of the
bitstream or the writeback stream, only the schedule.

Stage 1 (u_input) takes both streams at one 64-bit beat a cycle and sums the
SAD over all 384 bytes as the beats arrive. A 32-bit macro takes one word a
cycle, so the source MB is written across u_src_ram and u_ref_ram side by side,
which makes the pair one 512 x 64 buffer of eight MB slots. The reference MB is
not kept, because a coded MB never uses it again. Only its right column and
bottom row are kept with the slot, because they are a skipped MB's
contribution to its neighbours. They are gathered in registers and written to
the slot's spare words in the cycles after the 48 beats, so a skipped MB costs
64 cycles.

Stage 2 (u_intra and u_recon) codes one MB in sixteen slots of the 4x4 loop
and a short tail. It was planned at 460 cycles with three lanes and 332 with
nine. As built it takes at most 393 cycles with nine lanes, 421 with eight
and 535 with three, which miss the 400 and 460 of the specification (see MB
schedule). Stage 3
(u_cavlc and u_rate) codes the MB's headers and coefficients while stage 2
works on the next MB. Stage 4 drains the writeback SRAM on the
writeback stream and the bitstream buffer on the byte stream.

The 4x4 loop
~~~~~~~~~~~~

Each 4x4 luma block predicts from its neighbours' reconstructed pixels, so
prediction to reconstruction is one loop per block. It is budgeted at 20
cycles, with at least one register stage on each line.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycles
     - Step
   * - 1
     - neighbour pixels of this block from the previous block's reconstruction
   * - 4
     - nine predictions and residual rows, a row a cycle, horizontal Hadamard
   * - 3
     - vertical Hadamard, absolute values, 16-input adder tree
   * - 2
     - mode cost (SATD plus lambda times mode bits), nine-way compare
   * - 4
     - forward transform and quantization of the chosen residual
   * - 4
     - inverse quantization and inverse transform
   * - 1
     - reconstruction (prediction plus residual, clipped) and neighbour update
   * - 1
     - spare

The lanes are busy 4 cycles in 20 and the reconstruction path about 9. The
Intra 16x16 modes and the chroma modes are scored in the idle lane cycles of
the first slots, because they predict only from the MB's own neighbours. Their
residuals are transformed in two passes in the idle reconstruction cycles. The
first pass collects the DC coefficients and writes the AC levels. The second
recomputes the same AC levels, adds the dequantized DC and reconstructs. The DC
term adds exactly to the AC-only inverse transform before its final rounding,
so the second pass gives the decoder's result. At the end of the sixteenth
block the MB decision only selects which luma coefficient set and which luma
reconstruction stand, and no further pass is needed.

MB schedule
~~~~~~~~~~~

The plan allows 12 cycles outside the sixteen slots, because the neighbour
reads for MB x+1 run during MB x and MB x's neighbour writes run during the
first slot of MB x+1. With ceil(9/LANES) passes the loop takes 20, 24 or 28
cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Loop
     - Coded MB, planned
   * - 9
     - 20
     - 16 x 20 + 12 = 332
   * - 5 to 8
     - 24
     - 16 x 24 + 12 = 396
   * - 3 or 4
     - 28
     - 16 x 28 + 12 = 460

The neighbour rows of the next MB are read ahead during the current MB, and a
coded MB inside a row starts its first slot one cycle after the intra unit
takes it. The Intra 16x16 and chroma work runs in windows of four source rows
beside the 4x4 passes. A scoring window needs the lanes, so it fits only after
the last pass of the slot, four windows a slot. With more than one pass the
source port is idle from slot cycle 3 to the first scoring window, and the
windows there carry first passes, second passes and I_PCM copies, which need
no lane (two more a slot with three lanes, one with five to eight). First and
second passes each lend their pair buffer to the other while it is idle, and
the writeback writer takes the block's source words ahead of its queue of
second-pass reconstructions, because a late source word holds the slot.

The table gives the longest interval between two coded MBs and between two
skipped MBs of the bench's workload run, where the figures are taken, split
into steps by ``tb/schedule/run.sh``. The longest coded interval is the first
MB of a row, which waits four cycles for its row QP. "Before" is the RTL of
commit 688a17f, built at each lane count, and "after" is that of commit
ee35db5.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step of a coded MB
     - 3 lanes, before
     - 3 lanes, after
     - 9 lanes, before
     - 9 lanes, after
   * - start handshake and row QP, to the first slot
     - 5
     - 5
     - 5
     - 5
   * - sixteen slots
     - 448
     - 448
     - 320
     - 320
   * - slots held for the source copy
     - 0
     - 0
     - 53
     - 0
   * - side jobs and copies after the sixteenth slot
     - 89
     - 44
     - 1
     - 26
   * - reconstruction unit drain to its MB summary
     - 12
     - 12
     - 2
     - 16
   * - MB decision
     - 1
     - 1
     - 1
     - 1
   * - line and mode writes, descriptor
     - 2
     - 2
     - 2
     - 2
   * - interval (FIGURE coded_mb_cycles)
     - 557
     - 512
     - 384
     - 370
   * - outside the sixteen slots
     - 109
     - 64
     - 64
     - 50

A skipped MB takes 58 cycles at both lane counts, before and after. The intra
unit needs 3 cycles to its first edge read, 10 for the eight edge reads and 5
for its writes and descriptor, and then waits 40 cycles for stage 1, which
takes the 48 beats of the next MB and writes its edge words. The wait for the
next MB is 0 cycles in every coded interval above.

Three lanes miss 460 by 52 cycles in the workload run. The worst coded MB
adds the same 15 + 9 + 3 cycles as at eight and nine lanes (see Longest coded
MB) to the 508 of an MB inside a row and takes 535, 75 over, in case narrow of
bench run worstmb (``tb/schedule/run.sh 3 worstmb`` on commit 392bdc6, in a
copy with the cycle check removed). Two limits meet at the tail of the MB.
The 4x4 passes hold the lanes for 12 of the 28 cycles of a slot, so the 36
scoring windows of the Intra 16x16 and chroma modes take nine slots. Chroma is
scored first, and the window trace of MB 100 in the workload run
(``+schedule_windows=100``, commit ee35db5) finds the chroma decision made by
cycle 119 of the MB and the Intra 16x16 decision by cycle 319. The coefficient SRAM takes
the levels through its single write port at one word a cycle. An MB writes 320
words, and after that decision about 170 of them are still to come: 128 of
the 16x16 first passes and those of the remaining 4x4 blocks. The 16x16 second
passes wait for all sixteen first passes and the DC transform. A trial build
that scored luma first moved the decision to cycle 199 but left the 64 chroma
words behind it as well. It gave 509 cycles with three lanes and 413 with
nine, so the chroma order stays. The windows alone come close to the limit as
well. The intra unit bench with a stand-in reconstruction unit that has no
write port and holds second passes only for the DC transforms
(``tb/unit/intra/run.sh --ready 100``, cases small and qp0) gives 457 to 465
cycles a coded MB at three lanes. Closing the rest needs the
side work of MB n to overlap the slots of MB n+1. That needs a fourth luma
coefficient region, and the coefficient SRAM is full at three of 128 words
and two of 64, and the next MB's 16x16 and chroma predictors need MB n's
decision and reconstructed right column first.

A coded MB may take at most 400 cycles, which gives 1080p30 with nothing
skipped (8,160 MBs at 30 frames is 244,800 MBs a second, and 104 MHz allows
424.8 cycles per MB). Three lanes are accepted at 460 cycles. A skipped MB
takes 64 cycles, counted at the source port (see Longest coded MB). One
skipped MB can take longer there, but from the first source beat of an
encode to the end of any frame the port takes at most 64 cycles for each
skipped MB and the worst coded figure of the lane count (table below) for
each coded MB.

With three lanes out of reach, the block is built with the smallest lane
count that meets 400 cycles. The workload run on the RTL of commits ee35db5
and fad19fb, which differ only in the default lane count, gives the coded
MB figures, and case narrow of bench run worstmb the worst ones (see Longest
coded MB). Either run fails when a figure is over the limit of its lane count:

.. list-table::
   :header-rows: 1

   * - LANES
     - Coded MB
     - Worst coded MB
     - Limit
   * - 3
     - 512
     - 535
     - 460
   * - 4
     - 462
     - not measured
     - 400
   * - 5 to 7
     - 436
     - not measured
     - 400
   * - 8
     - 398
     - 421
     - 400
   * - 9 (default)
     - 370
     - 393
     - 400

The workload run times only MBs inside runs of ten alike, in a frame 120 MBs
wide whose slices are two rows high, so it never meets the longest coded MB
below.

Stage 3 reads one coefficient word, two levels, a cycle and codes both, with
each block's coeff_token and the header elements packed beside the levels. An
MB with all 384 levels nonzero then takes about 260 cycles. At one level a
cycle it would take 384 + 26 + 21 = 431 and hold stage 2 back.

Stage 2 starts MB n+1 only after stage 3 has released MB n-1's coefficient
regions and writeback has released MB n-1's bank. Stage 2 is therefore at most
one MB ahead of stage 3, which makes the row QP rule below deterministic.
Skipped MBs hold no region and do not count in this rule. Their descriptors
queue for stage 3 instead, one in the descriptor register and four in the
skip queue, so stage 2 runs at most five skipped MBs ahead of stage 3.

Longest coded MB
~~~~~~~~~~~~~~~~

An MB's interval is taken from the cycle in which the intra unit takes it to
the cycle in which it takes the next MB, with every ready high. Every coded
MB runs the same sixteen slots, so the interval varies only in the steps
around them. The table gives each step at eight and nine lanes, as the
schedule monitor measures it in bench run worstmb (``tb/schedule/run.sh 8
worstmb`` with the cycle check removed, and ``tb/schedule/run.sh 9 worstmb``),
and what it varies with.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - Step
     - 8 lanes
     - 9 lanes
     - Varies with
   * - take to first slot, inside a row
     - 1
     - 1
     - fixed (``start_fast``)
   * - take to first slot, first MB of rows 0 and 1 of a slice
     - 5
     - 5
     - row QP request and acknowledge, then ``ST_INIT``
   * - take to first slot, first MB of row 2 or later of a slice
     - 16
     - 16
     - row QP from the bits through row j-2: 8 multiply steps, scale and
       compare in u_rate
   * - sixteen slots
     - 384
     - 320
     - fixed, 24 or 20 cycles a slot
   * - side work after the sixteenth slot
     - 0
     - 26
     - fixed per lane count
   * - reconstruction drain to the MB summary
     - 6
     - 16
     - fixed per lane count
   * - MB decision
     - 1
     - 1
     - fixed
   * - line and mode writes, descriptor
     - 2
     - 2
     - Intra 4x4 or 16x16: both line writes start during the MB
   * - line and mode writes, descriptor, I_PCM
     - 5
     - 5
     - I_PCM is known only at the decision, so both line writes start then
   * - next MB's neighbour prefetch
     - 0
     - 0
     - frame wider than two MBs: read during the MB
   * - next MB's neighbour prefetch, frame one or two MBs wide
     - 9
     - 9
     - the next MB's neighbours are this MB's own writes, so the read waits
       for them
   * - longest interval
     - 421
     - 393
     - I_PCM, first MB of row 2 or later, frame one MB wide

The levels change no step of stage 2, because the slots and the coefficient
writes are the same for any value, and an MB with all 384 levels nonzero
takes about 260 cycles in stage 3, less than in stage 2. Stage 3 is therefore
never still coding MB n-1 when stage 2 could start MB n+1, and no coded MB
in bench run worstmb waited for ``resources_ok``. Intra 4x4 and Intra 16x16
take the same time. The row QP waits for row j-2 to be complete in u_rate,
but stage 2 starts the first coded MB of row j-1 only after stage 3 has
released the MB two coded MBs before it, and a row always holds a coded MB
(the refresh MB in a P frame), so row j-2 is complete when row j asks, even
after a row of skipped MBs. Only the 16 cycles of the arithmetic remain.

A skipped MB takes 18 cycles in the intra unit when its descriptor finds room
and its source is waiting. The sixth skipped MB after a coded MB waits in its
write state until stage 3 has finished that MB, up to 148 cycles at either
lane count (MB 23 of case nonzero, after an MB with all levels nonzero). The
source port does not see this wait. The five skipped MBs before it freed
their slots about 18 cycles apart, and stage 1 needs 58 cycles for each MB
that it takes, 348 cycles to refill six slots, longer than stage 3 takes
for any MB. At the port a skipped MB therefore takes 58 cycles, the intake's
own time.

The window rule of the MB schedule section above counts 36 scoring windows,
four a slot after the last pass. That holds for three lanes only. A scoring
window scores every Intra 16x16 or chroma mode of its pair with as many lanes
as the 4x4 passes leave idle (``TASKS``): three lanes need three windows per
pair (36 in all), four to seven lanes two (24), and eight or nine lanes one
(12). At eight lanes the twelve windows, the first and second passes and the
I_PCM copies all end inside the sixteen slots, so the MB ends 6 cycles after
its last slot, which gives 394 cycles inside a row. Five to seven lanes have
the same slot of 24 cycles but twice the scoring windows, which pushes side
work past the sixteenth slot (436). The measured 398 of the workload run is
its longest case, the first MB of row 1 of a slice, 394 plus the four cycles
of the row QP handshake.

The worst coded MB at eight lanes combines the row QP arithmetic (15 cycles
over an MB inside a row), the prefetch of a narrow frame (9) and the I_PCM
writes (3): 394 + 15 + 9 + 3 = 421 cycles, over the limit of 400. At nine
lanes the same MB takes 366 + 15 + 9 + 3 = 393. Nine lanes are therefore the
default, for 1,834 cells more than eight (:doc:`design_review`, finding W1).

Encoder decisions
-----------------

Every bitstream rule is taken from the H.264 standard (ITU-T Recommendation
H.264), Baseline profile. The decisions below are the encoder's own, and the
reference model in ``model/`` implements them bit for bit.

Availability
~~~~~~~~~~~~

The left MB is available when ``mb_x`` is above 0. The MB above is available
when ``mb_y`` is not the first row of its slice. Above-right needs the MB above
and ``mb_x`` below WIDTH minus 1, and above-left needs both the left MB and the
MB above.

Skip
~~~~

In a P frame an MB is P_Skip when its SAD, the sum over all 384 bytes of the
absolute difference between source and reference, is below SKIP_THRESHOLD and
the MB is not in the refresh column.

Mode decision
~~~~~~~~~~~~~

lambda(QP) is max(1, round(2^((QP - 12)/6))), rounded half up, kept as a
52-entry table. SATD4 of a 4x4 residual is the sum of the absolute values of
its 4x4 Hadamard transform, shifted right by one.

For each 4x4 block in decoding order, every mode whose samples are available
is a candidate (H.264 8.3.1.2, with the standard's substitution of the
above-right samples). In a P frame, block 5 of an MB in the refresh column
never takes modes 3 or 7, because those read the unrefreshed MB above and to
the right. The cost of mode m is SATD4 plus lambda times 1 when m is the
predicted mode (H.264 8.3.1.1) and lambda times 4 otherwise. The lowest cost
wins, and ties go to the lower mode number. The Intra 4x4 cost of the MB is the
sum of the sixteen chosen costs plus 24 times lambda.

The Intra 16x16 modes (H.264 8.3.3) that are available are scored by the sum of
SATD4 over the sixteen blocks. The MB is coded Intra 16x16 when the best of
these is below the Intra 4x4 cost. The chroma modes (H.264 8.3.4) are scored by
the sum of SATD4 over the four Cb and four Cr blocks and chosen independently
of luma. Ties go to the lower mode number in both.

Quantization
~~~~~~~~~~~~

The forward core transform is W = Cf X Cf^T. A level is
sign(W) ((abs(W) MF + f) >> qbits), with qbits = 15 + QP/6 and f = floor(2^qbits / 3).

.. list-table:: MF by QP mod 6 and position class
   :header-rows: 1

   * - QP mod 6
     - both even
     - both odd
     - other
   * - 0
     - 13107
     - 5243
     - 8066
   * - 1
     - 11916
     - 4660
     - 7490
   * - 2
     - 10082
     - 4194
     - 6554
   * - 3
     - 9362
     - 3647
     - 5825
   * - 4
     - 8192
     - 3355
     - 5243
   * - 5
     - 7282
     - 2893
     - 4559

The Intra 16x16 DC coefficients form a 4x4 matrix by block position, the
element at block row i and column j coming from the block at that place. Its
Hadamard transform is shifted right by one (arithmetic), and the levels are
sign (abs(Y) MF0 + 2f) >> (qbits + 1). The chroma DC coefficients take a 2x2
Hadamard with no shift and the same rounding, using the chroma QP from Table
8-15 with chroma_qp_index_offset 0. Every level saturates at plus or minus
2,063, the largest that Baseline CAVLC codes, before inverse quantization. The
reconstruction is exactly the decoder's (H.264 8.5, flat scaling lists), so the
writeback stream equals the decoder's reference picture at any QP.

I_PCM
~~~~~

After the MB type decision, the bits of the MB are bounded from its levels.
For a block with N nonzero levels out of maxC, largest level M and
kmax = 1 + [M > 3] + [M > 6] + [M > 12] + [M > 24] + [M > 48], the bound is

  16 + (17 + 3 min(N, maxC - N) when N < maxC) + the sum over its nonzero
  levels l of min(28, 2 abs(l) + kmax + 3 [abs(l) >= 8]).

The terms cover coeff_token, total_zeros with the run_before codes, and each
level's prefix and suffix at the largest suffix length the block can reach.
The MB's bound is 128 for the header plus the bounds of its luma blocks (16
blocks of maxC 16 for Intra 4x4, the DC block of maxC 16 and 16 AC blocks of
maxC 15 for Intra 16x16) and its chroma blocks (two DC blocks of maxC 4 and
eight AC blocks of maxC 15). Above 3,200 bits the MB is sent as I_PCM with its
source as reconstruction. An MB with every level at plus or minus 1 stays at
1,696 bits as Intra 4x4 and 1,712 as Intra 16x16, and is coded normally. The limit applies to macroblock_layer(), so
the mb_skip_run in front of an MB is not counted.

Rate control
~~~~~~~~~~~~

QP is set per MB row against the slice budget B (SLICE_BUDGET bytes for S =
SLICE_ROWS rows). Row 0 of a slice takes the QP of the previous slice's last
row, or qp_init after a start, and row 1 takes the QP of row 0. For row j of
two or more, let E be the MB-layer bits of the slice through the end of row
j - 2, A = E S and T = 8 B (j - 1). The QP rises by one when 8A exceeds 9T, falls
by one when 8A is below 7T, and is clamped to qp_min and qp_max. Rows j - 1 and
j are still in flight in stages 3 and 2 when row j starts, which is why the
rule looks back two rows. The slice QP is the QP of its row 0.

E counts every bit that the entropy coder emits for the slice's MBs, including
mb_skip_run codes where they are emitted and the pcm_alignment_zero_bits of
I_PCM MBs, and excludes the slice header. S stays SLICE_ROWS for a shorter last
slice. With SLICE_ROWS of 1 or 2 no row reaches j = 2, so the QP stays at
qp_init. Choose three or more rows per slice when rate control is wanted.

Memories
--------

Every macro stands behind a wrapper (venc_sram_512x32 or venc_sram_256x32).
Port 0 is the read-write port and port 1 the read-only port. Read data appears
after the clock's falling edge, so each macro's read data is registered beside
it and a read issued in cycle t is used in cycle t + 2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Instance
     - Macro
     - Owners (port 0, port 1)
     - Content
   * - u_src_ram, u_ref_ram
     - 512 x 32
     - u_input, u_intra
     - eight slots of 64 words, low and high halves of each beat. Words 0 to
       47 hold the source beats, 48 to 55 the reference edges (luma right
       column, Cb and Cr right columns, luma bottom row, Cb and Cr bottom rows)
   * - u_wb_ram
     - 512 x 32
     - u_recon, u_wb and u_cavlc through u_wb
     - two banks of 256 words. Each holds the Intra 4x4 luma (words 0 to 63),
       Intra 16x16 luma (64 to 127) and source luma (128 to 191), the chroma
       reconstruction (192 to 223) and the source chroma (224 to 255). The
       source copy makes I_PCM sendable without a copy after the decision
   * - u_coef_ram
     - 512 x 32
     - u_recon, u_cavlc
     - three luma regions of 128 words and two chroma regions of 64, two
       16-bit levels a word in zigzag order, DC levels in the DC positions
   * - u_above_y_ram
     - 512 x 32
     - u_intra, u_intra
     - bottom luma row of the MB row above, four words a column (480 used)
   * - u_above_c_ram
     - 512 x 32
     - u_intra, u_intra
     - bottom Cb and Cr rows of the MB row above (480 used)
   * - u_nbr_ram
     - 256 x 32
     - u_ctrl arbiter
     - two words a column. Word 2x holds the modes of blocks 10, 11, 14 and 15
       (u_intra) and two Cr counts (u_cavlc). Word 2x + 1 holds four luma and
       two Cb counts (u_cavlc)
   * - u_bs_ram0 to u_bs_ram3
     - 512 x 32
     - u_rate
     - bitstream FIFO of 2,048 words

The coefficient SRAM is written at up to 320 words per coded MB through one
port, so its writer keeps a small queue. Each field of the neighbour SRAM has
one owner, which reads and writes it in its own MB order through the byte write
mask. Otherwise stage 2 would overwrite the counts of the MB above before stage
3 has coded the MB below it. The macros' Liberty is typical only, so every
SRAM timing figure is an estimate.

Regions and banks
~~~~~~~~~~~~~~~~~

A coded MB starts in stage 2 only when at most one coded MB waits for stage 3
and at most one for writeback. It then takes two free luma regions (one for
each luma candidate), a free chroma region and a free writeback bank. A bank
is free when writeback has sent it and no unread I_PCM samples are left in
it. Bank 0 is taken when it is free, and bank 1 otherwise. Skipped MBs take
neither regions nor a bank.

The regions and banks are released as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Released
   * - End of the MB in stage 2, once the reconstruction unit reports every
       coefficient and writeback SRAM write done
     - the losing luma region. An I_PCM MB releases both luma regions and its
       chroma region, because stage 3 reads no levels for it
   * - Stage 3 has received the last read of the MB
     - the winning luma region and the chroma region of a coded MB. For an
       I_PCM MB, its hold on the bank, after the 96th sample word has returned
   * - Writeback has received the last word of the MB
     - the writeback hold on the bank

Stage 3 reads the 96 I_PCM sample words (source luma, then source chroma) on
port 1 of u_wb_ram through u_wb, which grants them ahead of its own reads, so
writeback waits in those cycles. With bs_ready low and wb_ready high,
writeback sends an I_PCM MB while stage 3 is still stalled in it. The bank
then stays held for the samples, and the next MB starts in the other bank.
Case pcmrun of bench run ``pcm`` covers this case. There the bank monitor
counted 3 MB starts turned away from a bank held only for I_PCM samples, and
the case fails on a copy of the RTL that allocates by the writeback hold
alone.

Stage 1 takes a new MB only while fewer than 11 MBs are held, which is the
count of the interface's minimum frame (:doc:`interface`, section Minimum
frame). The count is the MBs in the source slots plus those that stage 2 has
released and that have not yet left. u_input keeps the released MBs in order,
one bit each, set for a coded MB until writeback has sent its last beat. A
skipped MB takes no bank and sends nothing, but it counts until every coded MB
before it has left, and then leaves with the last of them. A stalled
writeback stream therefore stops the intake of skipped MBs too, once 11 are
held. With every ready high the limit costs no cycle in the bench. In runs
workload and worstmb the held MB monitor (``tb/probe/venc_held_monitor.sv``)
finds at most 10 MBs held and no cycle in which the limit kept a new MB out.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Edge
     - Registers
   * - clk
     - 9.615 ns (104 MHz)
     - north, centre
     - every unit but u_host's AHB side and u_thru
   * - hclk
     - 10.0 ns (100 MHz), asynchronous to clk
     - south, centre
     - u_host's AHB side, u_thru

The modes are ``func`` and ``shift``. In shift both clocks run at 40 ns with
one waveform, scan_en and scan_mode are held at 1 and the eight chains shift.
In func both are held at 0.

Each clock's tree has a trunk from the port to the first-level gates, which
are the clock gates and the drivers of the ungated registers. The trunk is
placed by script and routed on met4 and met5 only, at twice the minimum width
and spacing. Every unit has its own clock gates (venc_clock_gate around
sky130_fd_sc_hd__sdlclkp, test enable on scan_en).

A trunk net leaves its rule only on the way into a pin. A cell's pin is drawn
on li1 and is reached by a stack of single-cut vias with landings at the
minimum width, and the pins of the neighbouring cells in the same row and in
the next row are reached the same way, at the minimum spacing. A wire of
twice the width and spacing therefore starts only where it has left those two
rows. The trunk report (``make trunk-report``) allows a piece of a trunk net
at the minimum width on met4 or met5, or any piece below met4, when it is at
most two cell rows long (5.44 um with the kit's 2.72 um rows, which the
report reads from the DEF). Every other piece must be on met4 or met5 at the
rule's width, and each longer narrow piece is an exception. The report holds
each piece to that length but does not check that it lies at a pin. It also
lists, as an exception, each place where metal of another net, the grid's
straps included, comes closer to a trunk wire at the rule's width on met4 or
met5 than twice the minimum spacing.

Before the trunk is routed, the tree stage gives every cell that a trunk net
reaches a site on which each of its trunk pins has a met4 track over it or
within 1.4 um, at least 2.8 um from a strap's centre and 3.2 um from the
column of any other trunk net within 12 um, and holds those cells in place
while the other cells are legalized round them. The trunk's buffers keep
50 um from the SRAMs, since an SRAM keeps met4 out and leaves a trunk along
its edge no room (``flow/trunk_sites.tcl``).

The trunk is routed in a stage of its own after the tree, alone on the
placed design and without timing, before any signal net. The router still
narrows some pieces near pins and beside the grid, so the same stage then
redraws each narrow or low piece longer than two rows at the rule's width,
widened in place, lifted to met4 or moved onto a free met5 line between the
straps, wherever the rule's spacing fits. Met5 holds only two wires at the
rule between two of the grid's straps, 20.4 um apart, so where many trunk
nets meet some pieces find no room. Each trunk net that still has such a
piece is then routed again by the router, with the other trunk nets held as
they stand, on a map of temporary obstructions: a thin ring at the minimum
spacing around the other trunk nets and the straps on met4 and met5, which
keeps the new wire more than twice the minimum spacing from them, and met2
and met3 closed except within two rows of the net's cells. The new route is
kept only where it is whole, keeps the rule's spacing and leaves less wire off
the rule; the redraw then runs again (``flow/trunk_reroute.tcl``). After each
redraw, the nets that it changed are tidied: pieces of one net that lie over
each other are joined, and met4 or met5 that ends in nothing is cut back to
the nearest via or joint.

The last pieces that this leaves are mended at their places alone, by an
ECO in a second session of the trunk stage (``flow/trunk_mend.tcl``,
``flow/trunk_eco.tcl``). The cell at a piece's pin, or at a crowded tree node
the inputs of the node's net, must pass a site test: each trunk pin has a
met4 column clear of the straps and of the other trunk nets' met4 by the
rule, with room for a met5 wire at the rule above it, and a cell's input and
output columns stand 6.4 um apart. A cell that fails moves to the nearest
site that passes and the cells round it are legalized; only the trunk nets
that reach a moved cell are routed again, from met2 up, on the same maps,
away from the SRAMs' pins, with every other trunk net held. A try is kept
only where the nets are whole, keep the rule's spacing, and the count of
pieces falls with no piece on a clean net; else the cells and wires go back
and the next variant of the route is tried. Where a piece below met4 crosses
one met4 strap, the last variant moves each cell whose input lies across
the strap from the net's driver to the nearest site on the driver's side
that passes the test, so that the net no longer crosses the strap there.

The signal route and the routed repairs route around the trunk's wires and
leave them as they are, so the trunk at the final stage is the one of the
trunk stage. Around each of those routes the same thin ring of obstruction is
laid on met4 and met5 around every trunk wire and taken out afterwards
(``flow/trunk_hold.tcl``), so that other nets keep twice the minimum spacing
from the trunk. The signal route runs with timing, and the routed repairs
time the extracted wires and route again only the nets that they change.

The clk trunk is a clkbuf_16 at the north pin, a clkinv_16 halfway to the
centre of the registers, and six levels of clkinv_16 pairs. Each level cuts
its registers in two at the middle of their spread, so the 64 groups at the
bottom lie within an eighth of the core's width and height. A clkinv_16 stage
takes about 0.3 ns at the aged slow corner where a clkbuf_16 stage takes
0.5 ns, and every inverter drives a single branch, under 0.3 pF. Each group
has inverting taps, one for every 0.1 pF of pins within 200 um, which drive
the clock gates and the drivers of the ungated registers. That is eight
inversions from the pin to the taps.

A clock gate is copied for each part of its registers of at most 96 within
200 um, and each copy stands at the centre of its registers. Below a gate, and
below a tap for the ungated registers, a driver inverter feeds cluster
inverters, each for clock pins of at most 120 fF of estimated load (pins and
wire), which keeps the pins under 150 ps at the typical corner. Each inverter
is a clkinv_4, clkinv_8 or clkinv_16 by its load, and no clock cell stands
within 50 um of an SRAM, whose pin edges need the channels. Every path
from the pin to a register thus passes the pin's buffer and ten inverters,
and a gate where the register is gated. The hclk trunk is a clkbuf_16 at the
south pin with two repeaters to each of two taps, and the tool builds its
leaf trees.

What each reset does at the ports is given in :doc:`interface`, section
Resets. rst_n clears the clk domain through its reset synchronizer in clk. It
reaches hclk only through a two-stage synchronizer without a reset, whose
output core_in_reset every hclk register takes on an hclk edge, and it clears
no hclk register asynchronously. hresetn clears only registers of the AHB side
and reaches no clk register.

A CTRL write sends its command as a toggle, synchronized into clk in two
stages, with a copy of the configuration. The copy is loaded only while no
command is crossing and is held until the acknowledge has returned, and no
reset clears it, so whenever the core takes a command, it takes the
configuration as it was written. Status and counters cross back as a held set
with a toggle, and events as toggles. The held set is taken by a register that
the core reset clears, so it stays unchanged while the core reset is asserted
and a set that is crossing then still arrives whole. The status and event
toggles are synchronized into hclk in three stages, one more than
core_in_reset, so a toggle that the core reset clears arrives only once
core_in_reset is 1, and it is taken for no status set or event. Every crossing
path and asynchronous input is bounded by set_max_delay of 9.6 ns.
``tb/formal/reset_reach.sh`` holds the RTL to these rules: each reset port and
reset synchronizer output may reach only the register pins listed in
``tb/formal/reset_reach.allow``, and no register that the other clock reads as
held data may have an asynchronous clear.

Floorplan
---------

The outline is a rectangle of 1.3:1, wider east-west, sized so that standard
cells, taps and macros fill 55% of the core (R11 of :doc:`design_review`).
Ten 512 x 32 macros of 683.1 x 416.5 um and one 256 x 32 macro of 479.8 x
397.5 um give 3.04 mm2. The 124,092 cells of nine lanes take 1.32 mm2 at
the size of their scan twins, and with about 0.08 mm2 of taps the core is
(1.32 + 0.08 + 3.04) / 0.55 = 8.07 mm2, 3,239 x 2,492 um, and the die
3,279 x 2,535 um (8.31 mm2) with the core about 20 um inside it (run 18). The floorplan
stage holds the core at that area, the outline of RTL freeze
(``CORE_AREA_UM2`` in ``flow/config.mk``), so the outline stays as the cells
change: the mended RTL's cells are 0.8% larger, and cells, taps and SRAMs fill 56.9% of the core
once placed (run t9, ``runs/32_outline_held.rst``).

::

                 north: clk rst_n src_* ref_* wb_*
   +--------------------------------------------------------------+
   |  port registers, input unit                  writeback unit  |
   |  [SRC FS] [REF FS]                              [WB N]       |
   |  [ABOVE_Y]     intra lanes, reconstruction      [COEF]       |
   |=cap_wr_in=====  through-bus corridor, stage at centre  ======|=cap_wr_out
   |  [ABOVE_C]     mode decision, CAVLC, rate        [NBR]       |
   |  [BS0 FS] [BS1 FS] [BS2 FS] [BS3 FS]                         |
   |  host interface, bitstream output, test                      |
   +--------------------------------------------------------------+
                 south: hclk hresetn bs_* ahb_* irq scan_*

A macro's port 0 data sits on its bottom edge and its port 1 data on its top,
so orientations follow the data. The source pair is flipped so that its write
port faces the north stream registers and its read port the core. The
writeback macro is upright, written from the core and read toward the north
pins. The bitstream row is flipped so that its write port faces u_rate and its
read port the south pins. The line-above macros turn their read port to
u_intra, which lies between them: u_above_y_ram is flipped and u_above_c_ram
upright, so that both write ports face the channels. The control pins on the west and east macro edges,
and the two read-address bits on the port 0 edge, need their own escape, so
every macro stands at least 44 um from the west and east core edges (R13).
Bands of 110 um along the north and south edges hold the port registers. The
corridor is 200 um tall at mid-height, with 60 um of pin escape on each side,
and carries the 178 through-bus nets on met3 with their repeaters and the
stage registers at the die's centre. Pins on the west and east edges are on
met3 in the corridor, bit i at the same height on both edges. Macros keep 60 um
channels between them and stand flush with the north or south core edge or at
least 14 um from it, because shorter rows get no taps.

u_wb_ram stands over u_coef_ram against the east core edge, a wall of 900 um
that every net between the north band's east half and the core must pass on
its west side, where both macros' port 0 control and address pins also need
the vertical tracks. A routing lane of 40 um along that side holds no cells
(a placement blockage over whole rows, from the row below u_coef_ram's
keep-out to the row above u_wb_ram's), and the cells are placed at a target
density of 0.50 (V5 of :doc:`design_review`).

The power grid has met1 rails, met4 vertical straps and met5 horizontal
straps, and a macro grid joins each macro's met4 ring to the met5 straps.
Power enters at the strap ends on the die edges. Signal routing uses met1 to
met5.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, and every
port is registered at the edge, so the path inside the block is one buffer
and one flop. Setup uncertainty is 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Inside the block
   * - src, ref inputs
     - 9.615
     - 4.3
     - 5.0
   * - src_ready, ref_ready, wb outputs
     - 9.615
     - 4.3
     - 5.0
   * - bs outputs
     - 9.615
     - 3.8
     - 5.5
   * - AHB, hresetn, irq
     - 10.0
     - 5.0
     - 4.7
   * - through-bus inputs to the centre stage
     - 10.0
     - 5.5
     - 4.2
   * - centre stage to through-bus outputs
     - 10.0
     - 5.0
     - 4.7

The through-bus runs about 1,600 um from each edge to the centre stage.
Buffered on met3 that is about 1.5 ns at the aged slow corner, well inside 4.2
ns.

SRAM read path
~~~~~~~~~~~~~~

The macro drives read data 0.38 to 0.53 ns (typical view) after the falling
edge. With the 10% derate of a typical-only view and the 8% aging on top, the
data reaches the wrapper register about 5.5 ns after the rising edge, which
leaves about 3.8 ns of the 9.615 ns period. The address and mask setup is
0.10 ns.

Insertion delay
~~~~~~~~~~~~~~~

Insertion is at most 4.5 ns at the aged slow corner. The 5% derate applies to
the uncommon part of launch and capture paths, so a 4.5 ns tree costs up to
0.2 ns of a cross-die path. Within one unit the common part is most of the
tree.

IR drop
~~~~~~~

The static drop is at most 3% of the supply on each rail, 54 mV at 1.8 V,
with 5 mW added for each SRAM. The straps are fed at their ends on the die
edges.

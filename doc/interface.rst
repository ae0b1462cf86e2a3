Interface
=========

The block ``venc`` encodes 4:2:0 screen content into an H.264 Baseline
byte stream. You give it frames as source and reference macroblocks (MBs)
on two 64-bit streams, it returns the reconstruction of every coded MB on the
writeback stream for the frame store, and it sends the byte stream on a 32-bit
stream. You configure and start it over an AHB-Lite slave on the fabric clock.
This page specifies what is seen at the ports and registers, fully enough to
verify the block from. The encoder decisions behind the stream are in the
plan (:doc:`plan`, section Encoder decisions).

Ports
-----

Every port is registered at the block edge, except the clocks, the resets and
the scan pins. The AHB inputs are the one exception on the input side. They
pass through the address decode and the read multiplexer before their first
register, so that reads complete with no wait states while every AHB output
comes from a register. A valid/ready transfer takes place on a rising edge at
which both are 1.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 104 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``src_valid``, ``src_data``
     - in
     - 1, 64
     - clk
     - source MB beats
   * - ``src_ready``
     - out
     - 1
     - clk
     -
   * - ``ref_valid``, ``ref_data``
     - in
     - 1, 64
     - clk
     - reference MB beats (P frames)
   * - ``ref_ready``
     - out
     - 1
     - clk
     -
   * - ``wb_valid``, ``wb_data``, ``wb_last``
     - out
     - 1, 64, 1
     - clk
     - reconstruction of coded MBs
   * - ``wb_ready``
     - in
     - 1
     - clk
     -
   * - ``bs_valid``, ``bs_data``, ``bs_keep``, ``bs_last``
     - out
     - 1, 32, 4, 1
     - clk
     - byte stream
   * - ``bs_ready``
     - in
     - 1
     - clk
     -
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 100 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released in step with ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``cap_wr_in[173:0]``, ``cap_wr_out[173:0]``
     - in, out
     - 174
     - hclk
     - capture write path, west to east
   * - ``cap_credit_in[3:0]``, ``cap_credit_out[3:0]``
     - in, out
     - 4
     - hclk
     - its credit return, east to west
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     -
     - both
     - test; held at 0 in functional mode
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - test

Streams
-------

Source and reference
~~~~~~~~~~~~~~~~~~~~

An MB is 48 beats in raster order inside the MB. Beats 0 to 31 hold luma,
beat 2r holding pixels 0 to 7 of row r and beat 2r+1 pixels 8 to 15. Beats 32
to 39 hold the Cb rows 0 to 7 and beats 40 to 47 the Cr rows. Byte i of a beat
(bits 8i+7 to 8i) is the pixel at the beat's first x position plus i.

MBs arrive in raster order over the frame, with ``mb_x`` running fastest. The
source stream carries every MB of every frame. The reference stream carries
every MB of every P frame and nothing in the IDR frame, where ``ref_ready``
stays 0.

In a P frame the two streams move together, beat b of the source with beat b
of the reference. ``src_ready`` and ``ref_ready`` are then equal, and a beat is
transferred on both streams at a rising edge where ``src_valid``,
``ref_valid`` and the ready are all 1. A valid that is 1 while the other is 0
is not a transfer, so the DMA must hold that beat until its partner is valid
too. A DMA that serves both reads from one request queue does so naturally.

The reference of an MB is the co-located MB of the previous frame's
reconstruction. The frame store is updated in place, so the DMA must read the
reference of MB k before it writes the reconstruction of MB k. It does so when
it keeps the order of its own requests and the frame has at least the minimum
size given below.

Writeback
~~~~~~~~~

Each coded MB leaves as one header beat followed by its 48 reconstruction
beats in the source beat format. ``wb_last`` is 1 on the last of the 48. A
skipped MB sends nothing and leaves the frame store untouched.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``mb_x``
   * - 15:8
     - ``mb_y``
   * - 31:16
     - frame index, counted from 0 at the IDR frame, modulo 65,536
   * - 63:32
     - 0

Byte stream
~~~~~~~~~~~

The stream is an Annex B byte stream. Every NAL unit starts on a word
boundary with the start code 00 00 00 01. ``bs_data[31:24]`` is the first
byte of a word and ``bs_data[7:0]`` the last. ``bs_keep[3]`` marks
``bs_data[31:24]`` valid, down to ``bs_keep[0]`` for ``bs_data[7:0]``.
``bs_keep`` is 1111 on every word but the last of a NAL unit, where it is
1000, 1100, 1110 or 1111. ``bs_last`` is 1 on the last word of each NAL unit.

Through-bus
~~~~~~~~~~~

``cap_wr_out`` equals ``cap_wr_in`` one ``hclk`` cycle later, and
``cap_credit_out`` equals ``cap_credit_in`` one cycle later. The stage has no
reset and keeps running while ``hresetn`` is asserted, so credits returned in
the cycles right after a reset pass through.

Registers
---------

The slave decodes 4 KB. A transfer is taken in its address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1, and its data phase
follows. Every register is a 32-bit word. Reads and writes complete with no
wait states, except a write to CTRL, which holds ``ahb_hreadyout`` at 0 until
the core clock side has taken the command. ``ahb_hrdata`` is 0 outside read
data phases.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x56454E43
   * - 0x004
     - CTRL
     - WO
     - [0] start, [1] stop; reads as 0
   * - 0x008
     - STATUS
     - RO
     - [0] busy, [1] config_error, [2] core_in_reset
   * - 0x00C
     - IRQ_STATUS
     - R/W1C
     - [0] frame_done, [1] config_error
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [1:0], one bit for each IRQ_STATUS bit
   * - 0x020
     - WIDTH
     - RW, idle
     - [7:0] picture width in MBs
   * - 0x024
     - HEIGHT
     - RW, idle
     - [7:0] picture height in MBs
   * - 0x028
     - QP
     - RW, idle
     - [5:0] qp_init, [13:8] qp_min, [21:16] qp_max
   * - 0x02C
     - SKIP_THRESHOLD
     - RW, idle
     - [15:0] SAD below which a P-frame MB is skipped
   * - 0x030
     - SLICE_ROWS
     - RW, idle
     - [7:0] MB rows per slice; 0 acts as 1
   * - 0x034
     - SLICE_BUDGET
     - RW, idle
     - [23:0] bytes per slice for rate control
   * - 0x038
     - FRAME_COUNT
     - RW, idle
     - [15:0] frames to encode after a start; 0 runs until stop
   * - 0x03C
     - CROP_BOTTOM
     - RW, idle
     - [2:0] frame_crop_bottom_offset, in pairs of luma rows
   * - 0x040
     - FRAMES_DONE
     - RO
     - [15:0] frames completed since the last start
   * - 0x044
     - CODED_MBS
     - RO
     - coded MBs since the last start
   * - 0x048
     - SKIPPED_MBS
     - RO
     - skipped MBs since the last start
   * - 0x04C
     - BYTES_OUT
     - RO
     - byte-stream bytes sent since the last start

Bits outside a register's fields read as 0, and writes to them are ignored.

Registers marked idle can be written only while STATUS.busy is 0. Their reset
values are WIDTH 0, HEIGHT 0, QP with qp_init 26, qp_min 10 and qp_max 51,
SKIP_THRESHOLD 0, SLICE_ROWS 1, SLICE_BUDGET 0, FRAME_COUNT 0 and CROP_BOTTOM 0.
IRQ_STATUS and IRQ_ENABLE reset to 0. The counters are copies of core clock
counters that cross as a held register set, so they can lag the streams by a
few cycles. They return to 0 at each start.

``irq`` is the registered OR of IRQ_STATUS and IRQ_ENABLE, bit by bit.

Error responses
~~~~~~~~~~~~~~~

The slave answers with the two-cycle ERROR response of AHB-Lite
(``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1) and changes nothing
for these transfers:

* an address that the map does not name,
* ``ahb_hsize`` other than a word, or an address that is not word aligned,
* a write to a read-only register,
* a write to an idle register while STATUS.busy is 1,
* a write to CTRL while the core is in reset, which STATUS.core_in_reset shows.

Operation
---------

To encode, write the configuration registers, then write CTRL with start set.
The core clock side captures the whole configuration at that moment, sets
STATUS.busy and starts frame 0. Frame 0 is an IDR frame. Every later frame is a
P frame. The block takes each frame's MBs from the source stream, and in P
frames from the reference stream too, and sends the stream and the
reconstructions as they are coded.

A start is refused when WIDTH is 0 or above 120, HEIGHT is 0 or above 68,
WIDTH times HEIGHT is below 16, qp_max is above 51, qp_min is above qp_max, or
qp_init lies outside qp_min to qp_max. A refused start encodes nothing, leaves
busy at 0 and sets STATUS.config_error and IRQ_STATUS.config_error, and leaves
the counters as they were. STATUS.config_error stays set until the next start.
A start while busy is 1 is ignored.

IRQ_STATUS.frame_done is set once for each frame, when both the frame's last
byte-stream word and its last writeback beat have been sent. After FRAME_COUNT
frames, or after the last frame that started before the core took CTRL.stop,
busy falls once that frame is complete. IRQ_STATUS.frame_done of that frame is
set by the time STATUS.busy reads 0.

Frame start and stop
~~~~~~~~~~~~~~~~~~~~

A frame is in progress from its start edge, a rising edge of ``clk``, until its
frame_done. A frame that has started is always encoded in full. The source
stream sets the start edge:

* Frame 0 starts at the first edge at which ``src_valid`` is 1, from the
  third edge after the one at which the core takes the start, that edge
  included.
* Frame n+1 starts at the first edge at which ``src_valid`` is 1, from edge
  L + 1 on, or L + 9 when frame n is a P frame, where L is the edge that took
  the last source beat of frame n.

The block takes a frame's first source beat at the third edge after its start
edge at the earliest. While every source slot is full, or 11 MBs are held (see
Minimum frame), it takes the beat only when a slot frees or a writeback ends,
which can be several hundred cycles later.

The core takes a CTRL command at one rising edge of ``clk``, and the command
acts in the cycle that this edge begins. It is the third edge after the end of
the write's first wait state, that is, after the first rising edge of ``hclk``
at which ``ahb_hreadyout`` is 0 in the write's data phase. Because the clocks
are asynchronous, a ``clk`` edge inside the synchronizer's setup and hold
window around that ``hclk`` edge can add one cycle. The write completes some
cycles later, once the acknowledge has crossed back.

.. list-table:: Stop command
   :header-rows: 1
   :widths: 40 60

   * - The core takes CTRL.stop
     - Outcome
   * - while STATUS.busy is 0
     - None. The write completes with OKAY.
   * - in the same write as start (CTRL 0x3)
     - The start is checked and the counters return to 0 as for any accepted
       start, but no frame starts. STATUS.busy reads 0 once the write has
       completed, and no source beat is taken.
   * - while STATUS.busy is 1, in the same write as start (CTRL 0x3)
     - The start is ignored and the stop acts as in the rows below.
   * - before the start edge of frame 0
     - The encode ends with no frame. Nothing is sent, frame_done is not set
       and FRAMES_DONE reads 0.
   * - at the start edge of frame n or later, and before the start edge of
       frame n+1
     - The encode ends after frame n. busy falls once frame n is complete, and
       no source beat of frame n+1 is taken.
   * - after the start edge of the last of FRAME_COUNT frames
     - None. The encode ends after that frame.

A source beat that the DMA offers for a frame that does not start stays
untaken. The DMA must withdraw it, or the next start takes it as the first
beat of frame 0.

Minimum frame
~~~~~~~~~~~~~

Between accepting an MB's reference and sending its reconstruction, the block
holds at most 11 MBs, skipped MBs included. A skipped MB sends nothing, but it
stays counted until every coded MB before it has sent its last writeback beat,
so a stalled writeback stream holds back skipped MBs as well as coded ones. At
the ports, with MBs numbered in stream order across frames, the first source
beat of MB m is taken only after the last writeback beat of MB m-11 has been
sent, where that MB is coded. The DMA may read ahead at most four MBs on each
stream. Fifteen MBs can therefore be in flight, so a frame must have at least
16 MBs for the reference of frame n+1 to be read after the reconstruction of
frame n has been written. A smaller frame is refused at start.

Byte stream content
-------------------

The stream follows the Baseline profile of the H.264 standard (ITU-T
Recommendation H.264). Every slice covers SLICE_ROWS whole MB rows, the last
slice of a frame fewer if the height requires it. The frame that starts the
encoding is an IDR frame, preceded by the SPS and the PPS.

Intra refresh
~~~~~~~~~~~~~

In P frame f the MB column f mod WIDTH is the refresh column, in which no MB
is skipped. A refresh period starts in each P frame with f mod WIDTH equal to 0.
That frame is preceded by the SPS, the PPS and a recovery point SEI with
recovery_frame_cnt equal to WIDTH minus 1. The last frame of each period, f mod
WIDTH equal to WIDTH minus 1, carries memory_management_control_operation 5. The
next frame therefore has frame_num 1, and the recovery point falls on
frame_num WIDTH, the period's last frame, as the SEI states. A decoder that
joins at a refresh-start frame shows a clean picture from the period's last
frame on, the recovery point that the SEI states.

.. list-table:: NAL units
   :header-rows: 1

   * - NAL unit
     - First byte
     - Sent
   * - SPS
     - 0x67
     - before the IDR frame and each refresh-start frame
   * - PPS
     - 0x68
     - after each SPS
   * - SEI, recovery point
     - 0x06
     - after the PPS of a refresh-start frame
   * - IDR slice
     - 0x65
     - frame 0
   * - P slice
     - 0x61
     - later frames

.. list-table:: Fixed syntax elements
   :header-rows: 1

   * - Element
     - Value
   * - profile_idc, constraint_set0_flag, constraint_set1_flag
     - 66, 1, 1
   * - level_idc
     - 40
   * - log2_max_frame_num_minus4
     - 4 (MaxFrameNum 256)
   * - pic_order_cnt_type
     - 2
   * - max_num_ref_frames
     - 1
   * - frame_cropping_flag
     - 1 when CROP_BOTTOM is not 0, with only the bottom offset set
   * - entropy_coding_mode_flag
     - 0
   * - deblocking_filter_control_present_flag
     - 1, with disable_deblocking_filter_idc 1 in every slice
   * - pic_init_qp_minus26, chroma_qp_index_offset
     - 0, 0
   * - slice_type
     - 7 in the IDR frame, 5 in P frames
   * - idr_pic_id
     - 1 in the first IDR frame after ``rst_n``, then 2 and 1 in turn, the
       same in every slice of a frame. A start does not reset it.
   * - slice_qp_delta
     - QP of the slice's first row minus 26

Because every MB is intra or P_Skip, the predicted P_Skip motion vector is
always zero, and a skipped MB's reconstruction is the co-located reference MB.
Deblocking is disabled, so the reconstruction on the writeback stream is the
decoder's reference picture.

Every coded MB stays within the 3,200 bits per macroblock that the standard
allows (H.264 Annex A.3.1). An MB whose bit bound exceeds that is sent as
I_PCM, with its source as its reconstruction.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - AHB write of an idle register against the core
     - The core reads the configuration only at start, so a write while idle
       takes effect at the next start. A write while busy is refused with ERROR.
   * - CTRL write against the crossing
     - The write completes only when the core side has taken the command. A
       second CTRL write waits behind the first. A read after the write has
       completed shows its outcome: STATUS.busy, or STATUS.config_error after
       a refused start, and after a start the new encode's counters.
   * - CTRL.stop against the start of a frame
     - A stop taken at a frame's start edge or later lets that frame be
       encoded, and a stop taken before it does not (section Frame start and
       stop).
   * - Counter reads against core updates
     - A read returns the last held copy. Copies are taken one at a time and
       each is consistent in itself. Counters from different copies can differ
       by the MBs coded between them.
   * - SRAM port 0 write and port 1 read of one word
     - Never issued. The neighbour SRAM's arbiter holds a write back one cycle
       when the other port reads the same word, and every other SRAM's owners
       use disjoint regions (slots, banks, coefficient regions, columns).
   * - Neighbour SRAM read and write of one word
     - The read goes first and returns the old word, and the write follows in
       the next cycle. A write that has already waited once goes first, and a
       read of the same word in that cycle waits and returns the new word.
   * - Line-above SRAM at MB x and x+1
     - MB x writes its bottom row over the entry that MB x+1 still needs as
       its above-left pixel, so that pixel is read and kept before the write.
   * - Neighbour SRAM fields
     - Each field has one owner that reads and writes it in its own MB order
       with the byte write mask. The coding stage owns the 4x4 modes, the
       entropy coding stage owns the coefficient counts.
   * - Stream stalls
     - A full byte-stream buffer stalls entropy coding, then MB coding, and
       then ``src_ready`` and ``ref_ready`` fall. A stalled writeback stream
       stalls MB coding two MBs later. Nothing is dropped.

Resets
------

``rst_n`` resets the core clock domain. It is asserted asynchronously and
released through a two-stage synchronizer in ``clk``. The fabric clock side
sees it only through a second two-stage synchronizer in ``hclk``, as
STATUS.core_in_reset, which changes at the second or third rising edge of
``hclk`` after ``rst_n`` does. ``hresetn`` resets the fabric clock side
directly, with no synchronizer, so a master can start a transfer in the first
``hclk`` cycle after its release. It does not reach the core clock side.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core stops at once and loses the frames in progress. ``src_ready``,
       ``ref_ready``, ``wb_valid`` and ``bs_valid`` are 0 while it is asserted.
       The registers keep their values, except STATUS.config_error, which is
       cleared, and the counters, which read 0 once the first copy after the
       release arrives. While STATUS.core_in_reset is 1, STATUS.busy reads 0,
       a CTRL write is refused, and a CTRL write that waits for its
       acknowledge ends with an ERROR response. No frame_done is raised for
       the lost frames.
   * - ``hresetn`` alone
     - The registers, ``irq`` and the slave return to their reset values. The
       core keeps encoding the frames it was started for. The slave sends a
       CTRL command at the end of the write's first wait state. A command
       that it has sent is taken by the core with the configuration as
       written, even when ``hresetn`` follows before the core has taken it,
       and a CTRL write after the release waits until that command's
       acknowledge has returned before it sends its own. A CTRL write cut
       short before that edge sends nothing. Events raised while ``hresetn``
       is asserted, except in its last three ``hclk`` cycles, are lost, and
       the counters show the first copy that arrives after the release.
       STATUS.busy and STATUS.config_error read 0 until that copy arrives,
       which a read issued in the eighth ``hclk`` cycle after the release, or
       later, shows. The through-bus keeps running.
   * - both
     - Everything but the through-bus stage returns to reset.

Each reset must be asserted for at least 8 cycles of ``clk`` and 8 cycles of
``hclk``. That covers the synchronizer of ``rst_n`` into ``hclk``, which must
clear the fabric clock end of the command crossing before the core clock end
is released, with margin.

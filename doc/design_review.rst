Design review
=============

The plan was checked against the requirements before design work, and again
later from the plan and the requirements alone, by working concrete cases
through it step by step. Each finding below is such a case, and the plan was
changed as the table states. The last column names the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A decoder that joins after the first frame never receives SPS or PPS.
       Even with them the picture never cleans, because block 5 of a
       refresh-column MB may take mode 3 or 7, which read the unrefreshed MB
       above and to the right.
     - high
     - The frame in which the refresh column returns to column 0 carries SPS,
       PPS and a recovery point SEI with recovery_frame_cnt of the width in MBs
       minus 1. Modes 3 and 7 are barred for block 5 in the refresh column.
     - Model test that decodes from a recovery point with no reference and
       gets the model's picture at the recovery frame. Bench run refresh.
   * - R2
     - Stage 2 writes the coefficient counts of MB (x, y) into the neighbour
       SRAM before stage 3 has coded MB (x, y) with those of MB (x, y-1), so
       nC is wrong and the slice cannot be parsed.
     - high
     - Each neighbour SRAM field has one owner that reads and writes it in
       its own MB order with the byte mask.
     - Bench runs workload and small, which compare every word over several
       MB rows with nonzero counts.
   * - R3
     - At low QP an MB with about 16 levels near 30 in every block needs about
       3,640 bits, over the 3,200 bits per macroblock of H.264 Annex A.3.1.
     - medium
     - Stage 2 bounds the MB's bits at its decision and sends it as I_PCM above
       the limit, with the source as reconstruction.
     - Bench run pcm. Model test on a noise MB at qp_min and a check that no
       coded MB exceeds 3,200 bits.
   * - R4
     - With fewer than nine lanes an MB overhead of 80 cycles gives 464 and 528
       cycles, against 400 and 460.
     - medium
     - MB overhead outside the sixteen slots is planned at 12 cycles, giving
       332, 396 and 460 cycles for 9, 5 to 8, and 3 or 4 lanes. As built the
       bench measures 370 with nine lanes, under the 400 limit, and 512 with
       three, over 460 (V1).
     - FIGURE coded_mb_cycles in bench run workload.
   * - R5
     - With one IDR frame and only P frames, the picture order count of type 2
       passes 2^31 after 2^30 frames, 414 days at 30 frames a second.
     - medium
     - Every refresh period carries memory_management_control_operation 5,
       which resets frame_num and the picture order count.
     - Model test that decodes across several refresh periods. Bench run
       refresh.
   * - R6
     - A toggle synchronizer's sender is reset alone and returns to 0 while
       the receiver holds 1, so the receiver sees an event or a start that
       never happened.
     - high
     - The core reset reaches hclk only through a two-stage synchronizer
       (core_in_reset), which clears the hclk end of the command crossing on
       an hclk edge before the clk end is released. The hclk receivers of the
       status and event toggles take three stages and follow their toggles
       through both resets, and take nothing while core_in_reset is 1.
       hresetn reaches no clk register and clears neither the command toggle
       nor the held copy of the configuration.
     - Bench runs reset_core, reset_host and reset_both, which check that no
       spurious start, event or interrupt appears. ``tb/formal/reset_reach.sh``
       and sign-off's crossings check hold the RTL and the netlist to those
       paths.
   * - R7
     - hresetn is released in step with hclk and a master may start a transfer
       in the next cycle, but a synchronizer would hold the slave in reset two
       more cycles and the first write would be lost. Credits returned just
       after reset would be cleared in the through-bus stage.
     - high
     - The hclk side takes hresetn directly, timed with recovery and removal
       checks. The through-bus stage has no reset.
     - Bench runs reset_host (write and read-back in the first cycle after
       release) and thru.
   * - R8
     - On a 64 x 32 frame of 8 MBs, frame n+1's reference for MB 0 is read
       while frame n's reconstruction of MB 0 is still in writeback, so skips
       copy frame n-1 and the decoder drifts.
     - medium
     - The minimum frame is 16 MBs, derived from the 11 MBs that the block
       holds, skipped MBs included, and the DMA read-ahead. A smaller frame is
       refused at start.
     - Bench run minframe, at the minimum and below it, and in cases wbstall
       and wbstallrow with the writeback stalled.
   * - R9
     - At QP 0 a Cb step from 16 to 240 gives a chroma DC level of 2,867,
       beyond the 2,063 that Baseline CAVLC can code.
     - medium
     - Levels saturate at plus or minus 2,063 before inverse quantization, so
       the reconstruction matches the decoder.
     - Bench run qp0. Model test at QP 0 on full-swing content, decoded by an
       independent decoder.
   * - R10
     - Stage 3 at one level a cycle needs 431 cycles for an MB with every level
       nonzero, over 400 and over the 424.8 that 1080p30 allows.
     - high
     - Stage 3 codes two levels a cycle from one coefficient word, about 260
       cycles at worst.
     - Bench run workload, which holds an MB with every level nonzero at
       qp_min, and FIGURE coded_mb_cycles.
   * - R11
     - The outline was sized on the die, so the core's utilization came out at
       56.4%, and 57.4% with taps.
     - medium
     - The core is (cells + taps + macros) / 0.55, and the outline is fixed
       from the scanned netlist at RTL freeze.
     - The floorplan check script, which measures utilization on the placed
       design.
   * - R12
     - The SRAMs have a typical view only, so a 10% derate applies, and their
       address and mask pins carry a 0.04 ns transition limit that no cell
       meets.
     - medium
     - 10% early and late derate on the SRAM instances, 8% aging on top at the
       slow corner. The pins are held to the SDC's 0.75 ns, and the flow reads a
       copy of the view without the limit.
     - The sign-off sdc and electrical checks in every full run.
   * - R13
     - Port 0 control and addr0[8:2] sit on the macro's west edge, csb1 and
       addr1[6:2] on its east edge and addr1[8:7] on its bottom edge, so a
       macro flush with a west or east core edge blocks them.
     - medium
     - Every macro stands at least 44 um from the west and east core edges,
       orientation follows the real pin map, and the read address is routed to
       both edges.
     - The floorplan check script and the first global route's congestion map.
   * - S1
     - With memory_management_control_operation 5 in the refresh-start frame
       itself, the next frame_num is 1 and the SEI's recovery point, frame_num
       of that frame plus the width minus 1, is never reached or is reached
       too early.
     - high
     - Operation 5 is carried in the last frame of each refresh period. The
       period then starts at frame_num 1 and recovers at frame_num equal to
       the width, as the SEI states.
     - Model test that decodes from a recovery point and checks the frame at
       which the picture is clean. Bench run refresh.
   * - S2
     - An MB found at the end of block 16 to need I_PCM has no path for its
       source samples to stages 3 and 4 within 400 cycles. Copying 96 words
       after the decision takes 428 cycles.
     - high
     - During the sixteen slots the source is also written to the writeback
       SRAM as a third candidate. The CAVLC unit and the writeback unit both
       read it there.
     - Bench run pcm, with FIGURE coded_mb_cycles from the workload.
   * - S3
     - The QP of row r+1 would depend on the bytes of row r, which stage 3 has
       not finished when stage 2 needs it. Waiting costs about 592 cycles, and
       not waiting makes the stream depend on output stalls.
     - high
     - The QP of row j is set from the bits through the end of row j-2, and
       stage 2 never runs more than one MB ahead of stage 3.
     - Bench runs worstmb (case rowqp) and stalls, which compare the stream
       under random stalls with the model's.
   * - S4
     - The neighbour SRAM's port 0 can write the word that port 1 reads in the
       same cycle. The macro does not guarantee such a read, and its
       simulation model only prints a warning.
     - high
     - The arbiter holds a port 0 write back one cycle whenever port 1 reads
       the same address. Every SRAM wrapper asserts in simulation that the two
       never meet.
     - The wrapper assertion in every bench run, and the arbiter's unit test.
   * - V1
     - At nine lanes the scanned netlist is 123,389 cells, 45% over the
       planned 85,000. Three lanes is the setting nearest the planned size,
       and the as-built schedule then spends 109 cycles outside the sixteen
       28-cycle slots, 557 cycles per coded MB against 460.
     - high
     - LANES was 3 by default, then 8, and is 9 since W1. Windows in the source port's idle slot cycles
       carry the side jobs, the pair buffers lend to each other, and source
       words go ahead of queued reconstructions. A coded MB takes 512 cycles
       in the workload and 535 at worst (run worstmb, case narrow), which
       still misses 460, because the lanes leave four scoring windows a
       slot and the coefficient SRAM takes one word a cycle after the last
       mode decision (Plan, section MB schedule).
     - FIGURE coded_mb_cycles in bench run workload at LANES 3 (512) and
       LANES 9 (370). ``tb/schedule/run.sh``, and ``tb/schedule/run.sh 3
       worstmb`` with the cycle check removed (535). All twelve bench runs at
       both lane counts.
   * - V2
     - On the layout of run full7 the router draws the 293 trunk nets at the
       minimum width near their pins: the trunk report lists 20
       exceptions, 17 of them pieces of 5.5 to 10 um against the two cell
       rows (5.44 um) allowed for the way into a pin, the longest 16.1 um of
       met5 on clk_tree_1_0_0_0_1_net.
     - medium
     - The trunk is routed alone in a stage of its own after the tree,
       without timing, and held as special nets through every later route,
       so the later routes keep it as drawn. The plan states which narrow
       pieces the report allows and why, and the report takes its allowance
       from the row height. The router still narrows wire near pins in the
       trunk stage, so the trunk stage then redraws each long piece off the
       rule by script where the rule's metal fits, and routes again, on a
       map of obstructions that leaves only the rule's room, each net that
       the redraw leaves off the rule. Around every later route a thin ring
       of obstruction keeps other nets at twice the minimum spacing from the
       trunk, and the report lists any place closer than that. The tree
       stage gives every cell of the trunk a site whose trunk pins have free
       met4 columns and keeps the trunk's buffers 50 um from the SRAMs, and
       the redraw tidies the stubs and overlaps that its moves leave. The
       last pieces are mended locally by an ECO in the trunk stage, which
       moves the cell at each piece to a site whose via stack has a free
       met4 column and routes only the trunk nets that reach it, with every
       other trunk net held (``runs/29_trunk_eco.rst``), and which also
       takes each place within the rule's spacing between trunk nets as a
       piece. Where a piece below met4 crosses one met4 strap, the ECO may
       also move the net's cells whose inputs lie across the strap from the
       driver to the driver's side. On the layout of the mended RTL with the
       core held at the outline of RTL freeze (run t9, 297 trunk nets) the
       trunk report shows no exception (``runs/32_outline_held.rst``).
     - ``make trunk-report`` on the trunk stage's DEF and the final DEF:
       run 16 (33 pieces at eight lanes), run full11 (171 at nine), run
       full13 (78 with the redraw, 699 places within the rule's spacing) and
       run rel3 (9 with the reroute, no place), run r12b (6 with the
       trunk cells' sites, no place), run rec13 (none, with the ECO) and
       run rec15 (1 on the mended RTL, from 32 pieces and 17 places before
       the ECO) and run rec16 (none, from 5 pieces before the ECO);
       ``make trunk-eco-fault`` for the ECO's site test on bad sites,
       ``make trunk-rule-fault`` for the
       redraw's and the reroute's guards, ``make trunk-check`` for the
       router's check of the trunk wiring, and
       ``tests/test_trunk_report.py`` for the report's spacing check.
   * - V3
     - The routed netlist was proved against the RTL directly. With scan
       flops, 486 clock gate copies and the RTL's x values, the proof ended
       undecided with 14,999 points open, and a check with registers paired
       by name reported 1,995 differing points that were never classified,
       so a real difference could hide among them.
     - high
     - The proof is split at the synthesized netlist: make equiv proves it
       against the RTL from reset, and sign-off's equiv check proves the
       routed netlist against it register by register. The differing points
       were classified as the RTL's x values taken as free, wrong pairs,
       states not known to be reachable and registers without partner, none
       of them a real difference.
     - make equiv and sign-off's equiv check in the test command, make
       equiv-fault, and run 12.
   * - V4
     - With all eight source slots full, frame n+1 starts when the DMA offers
       its first beat, but that beat is taken only when a slot frees, about
       290 cycles later in bench run refresh. A stop written in between ends
       the encode after frame n+1, while the interface put the frame's start
       at its first beat taken and so promised the end after frame n. No bench
       run took a stop near a frame's start, and a sign-off mutant that drops
       the stop's term in the frame offer survived.
     - medium
     - The interface defines each frame's start edge and the edge at which
       the core takes a CTRL command, both from the ports, and gives the
       outcome of a stop on either side of a start edge. The RTL is unchanged.
     - Bench run refresh, whose stop trials take the stop from two cycles
       before to one cycle after the start edges of frames 0, 1 and 2.
   * - V5
     - u_wb_ram stands over u_coef_ram against the east core edge, a wall of
       900 um, so every net between the north band's east half and the core
       passes it on the west side, where both macros' port 0 control and
       address pins also need the vertical tracks. With cells placed up to the
       macros' keep-outs the router took detours of up to 1.9 mm there at nine
       lanes, and at eight lanes 42 nets ran more than twice their span, the
       worst 2,048 um of wire for a link of 445 um.
     - medium
     - A 40 um placement blockage keeps a routing lane free of cells along the
       column's west edges, and the placement density is 0.50, which thins the
       u_recon cluster beside it. The line-above SRAMs turn their read port to
       the lanes.
     - Run 13: congestion maps of the first global route before and after,
       and the count of nets routed more than twice their span.
   * - V6
     - The layout pictures show the supply grid over everything, so the units'
       places against the data flow and the clock trunk cannot be judged.
     - low
     - ``make pictures`` draws the final layout with the cells coloured by
       unit and without the grid, the trunk nets alone, and the congestion map
       of the first global route.
     - ``runs/venc_units.png``, ``runs/venc_trunk.png`` and
       ``runs/venc_congestion.png`` of the final layout.
   * - W1
     - The plan's window rule (four scoring windows a slot after the last
       pass, 36 windows, one coefficient word a cycle after the Intra 16x16
       decision) gives at least 408 cycles for the first MB of a row at eight
       lanes, while 398 is measured, and it names no reason why five to seven
       lanes take 436 and eight 398 with the same slot. The default rests on
       one measurement, 2 cycles under the limit.
     - high
     - The plan derives the longest coded MB step by step (Plan, section
       Longest coded MB). The 36 windows hold for three lanes only. Eight or
       nine lanes score each pair in one window, 12 in all, so the side work
       ends inside the sixteen slots. The measurement missed the row QP
       arithmetic of row 2 or later of a slice (15 cycles), the prefetch of a
       frame one or two MBs wide (9) and the I_PCM writes (3): 421 cycles at
       eight lanes. The schedule is unchanged, and LANES is 9 by default,
       where the same MB takes 393.
     - Bench run worstmb, cases skiprow (418 at eight lanes, 390 at nine) and
       narrow (421 and 393), which fails at eight lanes and passes at nine.
   * - W2
     - If skipped MBs count in the rule that stage 2 runs at most one MB ahead
       of stage 3, a skipped MB after a coded MB whose levels are all nonzero
       waits about 260 cycles for stage 3. If they do not, a row of skipped
       MBs lets stage 2 run far ahead, and the row QP of a narrow frame waits
       far longer than the 4 cycles stated.
     - medium
     - Skipped MBs hold no region and do not count, but at most five of
       their descriptors wait for stage 3, so the sixth skipped MB after a
       coded MB waits in the intra unit until stage 3 has finished that MB
       (148 cycles measured). The source port still takes a skipped MB every
       58 cycles, because refilling the six freed slots takes longer. The row
       QP waits 4 cycles in rows 0 and 1 of a slice and 15 in later rows,
       since every row holds a coded MB and row j-2 is then complete (Plan,
       section Longest coded MB).
     - Bench run worstmb: case nonzero (six skipped MBs after MBs with all
       levels nonzero, skipped MBs 58 at the port), skiprow (coded rows after
       a row of one skipped and one refresh MB) and rowqp.
   * - W3
     - At a width of one or two MBs, the next MB's neighbours are the current
       MB or its right neighbour, and the read-ahead during the current MB
       could return stale pixels.
     - medium
     - None. The plan does not state the order, but the intra unit bench at
       widths of one and two MBs matches the model bit for bit, so no stale
       pixel reaches the stream there.
     - Intra unit bench cases narrow1 and narrow2 (widths of one and two MBs)
       against the model, passed at eight lanes on commit 85815d9.
   * - W4
     - The plan gives stage 3 no read port for the I_PCM samples in the
       writeback SRAM and does not say when an I_PCM MB's coefficient regions
       are released, so nothing in the plan stops MB n+1 from overwriting a
       bank whose samples stage 3 has not yet sent.
     - medium
     - The plan's Regions and banks section states when each region and bank
       is released. An I_PCM MB holds its bank until stage 3 has read its
       samples, and the next MB then starts in the other bank.
     - Bench run pcm, case pcmrun (bs_ready low for 500 cycles at a time
       behind the full bitstream buffer, wb_ready high), bit-exact against the
       model at LANES 8 in ``tb/run.sh`` on commit 35e50a1 and at LANES 9 in
       sign-off run full11 (bench). It fails on a copy of
       the RTL without the bank hold, which cases pcm and crop pass.
   * - W5
     - The plan does not state the outcome of a neighbour SRAM read and write
       of one word in one cycle, or the arbiter's priority.
     - medium
     - As S4: the arbiter holds the port 0 write back one cycle.
     - The wrapper assertions in every bench run, and the arbiter's unit test.
   * - W6
     - Events that cross between the clocks as toggles would make a phantom
       event when one domain alone is reset with a toggle at 1.
     - medium
     - The interface, section Resets, gives the outcome of a reset of either
       domain alone (events raised during ``hresetn`` are lost, the counters
       show the next copy). The hclk receivers follow their toggles through
       both resets, as in R6, so a toggle standing at 1 leaves no difference
       to be taken for an event at the release.
     - Bench runs reset_core, reset_host and reset_both, and the resets while
       an event crosses in the host unit bench (``tb/unit/front``).
   * - W7
     - The plan gave 1,792 bits for an MB with every level at plus or minus 1,
       which counts the chroma blocks as blocks of sixteen levels.
     - low
     - The plan gives 1,696 bits as Intra 4x4 and 1,712 as Intra 16x16.
     - None beyond the text. The conclusion, no I_PCM for such an MB, stands.
   * - W8
     - The floorplan section sized the core on 1.2 mm2 of cells, the figure of
       the planned 85,000 cells.
     - low
     - The section gives the figures of the built lane count: at nine lanes
       1.32 mm2 of cells, a core of 8.07 mm2 and a die of 8.31 mm2.
     - The floorplan check script, which measures utilization on the placed
       design.
   * - W9
     - The plan gave about 3,000 cells a lane, where u_intra's figures give
       2,672.
     - low
     - The plan gives about 2,700.
     - ``make unit-cells``.

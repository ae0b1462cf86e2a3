Equivalence of the routed netlist through synthesis
===================================================

The routed netlist of run 10's layout (run full7, commit b9c2482, LANES 9,
with the RTL unchanged at commit 688a17f) had never been proved equal to the
RTL. Checked directly, the proof ended undecided, and a check with registers
paired by name reported differing points that were never classified. This run
classifies them and replaces the direct proof with a chain of two proofs that
both pass.

Direct check of the routed netlist
----------------------------------

``make equiv`` used to check ``9_final.v`` against the RTL, from reset with
free registers and a 20-minute budget. It never decided:

=============================== ========================================
Layout                          Result of the test command's run
=============================== ========================================
run full2                       15,006 points undecided, first
                                u_src_ram.u_macro.din0
run full3                       10,653 points undecided, 468 registers
                                without partner
run full7 (this layout)         14,999 points undecided, first
                                u_src_ram.u_macro.din0[9], 486 clock
                                gate copies made by the tree stage
=============================== ========================================

A 40-minute budget with clock gates read as enables and their copies
allowed ended the same on run full3's layout. That check is kept as ``make
equiv-routed`` for diagnosis and is no longer part of CI or ``make signoff``.
Run again on this layout with 4 threads and a 1,200 s budget, it ended the
same way after 15 minutes::

    equiv: 896.08 s wall, 3442852 KiB peak memory
    diagnosis: 882 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 892 s; no-proof no relation between the registers was found
    equiv: 0 points differ in unproven states, 26074 undecided

Register pairing
----------------

``make equiv-paired`` checks the same netlist with registers paired by name,
which the checker accepts only with the RTL's x values taken as free. On run
full3's layout it gave 1,995 differing points. On this layout, with 4
threads, each run ended in under 90 s::

    diagnosis: points that differ, with registers paired by name or behaviour (3280): u_above_y_ram.u_macro.din0[28], u_above_y_ram.u_macro.din0[2], u_above_c_ram.u_macro.din0[28], u_above_c_ram.u_macro.din0[2] and 3276 more
    diagnosis: registers without partner (merged): candidate u_intra.pf_y_valid[0]$_DFF_PP0_, candidate u_recon.stage_valid[8]$_DFF_PP0_
    diagnosis: 1384 points rest on registers without partner and were not compared in full
    diagnosis: 894 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The count is not stable: a second run of the same job reported 3,448
differing points, and a run with clock gate copies allowed and gates read as
enables reported 386 with 1,104 registers without partner. The 1,995 of run
full3 is the same kind of count. The checker writes 16 counterexamples a run.
Raising ``max_reported_differences`` to 500 or 5,000 dropped the diagnosis
from the report, so only those 16 per run were read (48 in all). They fall
into four classes:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Counterexample read
     - Cause
   * - x values of the RTL taken as free
     - u_intra.g_lane[0].i4_row[0] to [15], RTL 1 and netlist 0 or the
       reverse, with u_intra.sc at 0
     - ``i4_row`` loads ``pred_all[...][4 * ((sc - 1) % 4) +: 4]``, a
       part-select at -4 when sc is 0, which is x in the RTL. Pairing makes
       the netlist match every value of that x, which no netlist can. The
       reference writer lists seven such reads (``venc_intra.sv`` lines 132,
       323 and 760, ``venc_recon_coef_writer.sv`` line 96,
       ``venc_writeback.sv`` lines 273, 281 and 282).
   * - Registers paired by behaviour with unrelated ones
     - bits 48, 50 and 55 of u_input.g_edge[0].g_column.word compared with
       u_cavlc.i4_rem[37], [39] and [43]
     - The reference keeps each RTL vector as one word register with a
       generated cell name (here ``_16136_``), and bits that name pairing
       misses are paired by behaviour, here with a CAVLC register of another
       unit.
   * - Points that rest on paired registers only
     - u_nbr_ram.u_macro.addr0[7:6], csb0, web0, addr1[7:6], csb1, and
       din0[2], din0[28], csb0, web0 of u_above_y_ram and u_above_c_ram,
       for example addr0[7] with u_intra.modes_write_pending at 0 and
       u_cavlc.u_context.write_left at 1
     - A paired check starts from any state in which the pairs agree, and the
       report calls these "points that differ in unproven states". The
       states or the pairs may be wrong, and the report does not say which.
       The counterexample of din0[28] reads bit 98 of u_intra.work_top where
       the RTL selects bit 124, which points to a wrong pair inside that
       128-bit word.
   * - Registers without partner
     - 235 clock gates, nearly all of them copies made by the tree stage
       (``u_cell_copy_N``), the lockup latch scan_lockup_0,
       u_recon.luma_dc_pending, two registers equal to others, and 17
       reference bits that the netlist has no register for, most of them
       bit 0 of u_rate's flag fields (held_flags, op_flags, the FIFO's
       flags). The report lists 256 of the 894.
     - Clock gate copies and the lockup latch exist in the netlist only, and
       the synthesized netlist already lacks held_flags[0] and op_flags[0].
       1,384 points rest on these registers and were not compared.

The same paired job on the synthesized netlist stopped after 15 s on 395
registers without partner, bits that synthesis did not keep (such as
held_flags[0]), and reported no differing point. Its diagnosis looked only at
the points near the first open one, so this does not show that the RTL's x
values play no part there.

None of the classes is a real difference. The two proofs below show the
routed netlist equal to the RTL in every state reachable from reset, under
the assumptions that they state, so each of these counterexamples rests on
an x of the RTL, a wrong pair, a register without partner or a state that
reset never leads to.

The chain
---------

The proof is split at the synthesized netlist, which still has the RTL's
register names and no clock tree or scan:

=================================== ======================================== =========================================
Link                                Command                                  Claim
=================================== ======================================== =========================================
Synthesized netlist against the RTL ``make equiv``                           from reset with free registers, x of the
                                                                             RTL as don't-care, scan_en at 0
Routed against synthesized netlist  ``make signoff-equiv`` (sign-off's       register by register, with each
                                    equiv check)                             register's clock, edge, reset and set,
                                                                             scan_en at 0
=================================== ======================================== =========================================

Both links hold scan_en alone at 0, so scan_mode is free in both. The first
run of the first link also held scan_mode at 0 and passed in 122 s. The test
command runs both links one after the other.

Results
-------

Both links were run with 4 threads on the netlists described above
(synthesized netlist sha256 25b7dbf50fce, routed DEF c0a155263827):

``make equiv``::

    equiv: 119.45 s wall, 970176 KiB peak memory
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, no tick of any clock counted: rst_n=0, hresetn=0, all at once; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 11
    equiv: PASS

It compared 1,299 points (319 outputs, 647 SRAM input pins and 333
sequential inputs), with 23,204 stores in the reference and 22,809 in the
netlist.

``make signoff-equiv``, 93 s in all::

    PASS  equiv        6 of 6 items passed, 88 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Its items prove 319 of 319 outputs, 22,698 of 22,698 registers' next
states, clocks and edges, resets and sets, and 647 of 647 SRAM inputs equal
to the synthesized netlist.

============================== ============================= ===========================
Check                          Before                        After
============================== ============================= ===========================
``make equiv``                 routed netlist, undecided in  synthesized netlist,
                               1,200 s (14,999 points)       equivalent in 119 s, 1.0 GB
Routed against synthesized     whole sign-off runs only      CI step, passes in 93 s,
                                                             1.4 GB
``make equiv-fault``           passed on any nonzero exit    needs exit 1 (not
                                                             equivalent)
============================== ============================= ===========================

The wall budgets are 900 s for the first link (the checker is stopped 300 s
later should it overrun) and 1,800 s for the sign-off step in the test
command, so the chain adds at most about 50 minutes to CI, and about 4
minutes as measured.

Fault runs
----------

``make equiv-fault`` checks a copy of the synthesized netlist in which one
flop is changed. The first fault tried, the 1,001st NAND2 made a NOR2, ended
undecided, which fails the check but shows no difference::

    equiv: 739.85 s wall, 2031096 KiB peak memory
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 739 s; no-proof no relation between the registers was found

The target now flips the reset value of the bs_valid flop (dfrtp to dfstp)
and requires exit 1, which it got in 118 s::

    fault: build/equiv/fault/venc.v: \u_rate.u_fifo.bs_valid$_DFFE_PP0P_ sets bs_valid at reset instead of clearing it
    Verdict: NOT-EQUIVALENT (exit 1)
    equiv: verdict NOT-EQUIVALENT, exit 1: the designs differ at bs_valid in frame 9; suspect cell u_rate.u_fifo.bs_valid$_DFFE_PP0P_ (sky130_fd_sc_hd__dfstp_1)
    equiv-fault: checker exit 1 on the changed netlist

The second link is sign-off's own check, so the project runs no fault
against it.

What the chain leaves out
-------------------------

* Scan shift (scan_en at 1) is not compared. The scan shift simulation
  covers it.
* Glitches on clocks and resets are not looked for in the first link
  (``control_rule: off``, needed with two clocks).
* The x values of the RTL may take any value. Seven reads of the RTL can
  pass the end of their array (listed above), where simulation gives x and
  the netlist some value. Whether any of them reaches an output in use was
  not checked. The fix proposed for the RTL is to clamp or widen each index
  to its array, with a bench assertion on each index wherever its result is
  used.
* The chain holds only while the layout starts from the synthesized netlist
  in ``build/synth``. A newer synthesis makes the second link fail.
* These runs are on the LANES 9 netlists. The LANES 3 netlists have not been
  checked.

Bounded reads
-------------

The seven reads that could pass the end of their array are now bounded in
the RTL (commits bead1ff and ffa749c), and each has an assertion at the point
where its result is used, written like the RTL's other assertions, so that a
simulation fails when an out-of-range index is used. Line numbers are those
of the list above. At commit c7a4c6d the reference writer reported the same
seven reads, the one of ``pred_all`` at line 769.

.. list-table::
   :header-rows: 1
   :widths: 20 28 27 25

   * - Read
     - Index and array
     - Assertion, where the result is used
     - Bound
   * - ``venc_intra.sv`` 132
     - row QP (6 bits) into the 52-entry lambda table
     - QP at most 51 when the row QP is taken
     - index clamped to 51, whose entry (91) the function returned before
       for any larger QP
   * - ``venc_intra.sv`` 323
     - 3 (by - 1) + bx - 1 into the 9 corner samples
     - index at most 8 when the edge registers load for a block with bx and
       by above 0
     - computed in 4 bits by ``corner_of`` and clamped to 8
   * - ``venc_intra.sv`` 760
     - part-select 4 ((sc - 1) mod 4), at -4 when sc is 0, and the mode into
       the 9 predictions
     - sc not 0 and mode at most 8 when a 4x4 pass feeds the lane
     - row taken as the low two bits of sc - 1, so sc 0 reads row 3
   * - ``venc_recon_coef_writer.sv`` 96
     - 2w and 2w + 1 into levels 2 to 15 of the head entry, below the array
       when w is 0
     - w not 0 when a queued word is written
     - head entry read through a view of 16 levels with zeros at 0 and 1
   * - ``venc_writeback.sv`` 273, 281, 282
     - read_entry (2 bits) into 6 words and 3 last and frame-end flags
     - read_entry at most 2 when a beat is loaded
     - views of 8 words and 4 flags with zeros for read_entry 3

None of the assertions fired in any bench run (``tb/run.sh`` on commit
ffa749c, 13 passed, with case pcmrun then in a run of its own, and again 12
of 12 once pcmrun was folded into run pcm). The
writeback assertion was seen to fail on a copy of the RTL under ``build/``
whose read_entry counts 0 to 3, in run pcm::

    [5044000] %Error: venc_writeback.sv:307: Assertion failed in venc_tb.dut.u_wb: venc_writeback: beat loaded from entry 3 of three

By the RTL, the read at line 760 did go out of range. ``i4_row`` loads on
every edge of the run clock, and sc is 0 at the start of each slot. The row
loaded then is never fed to the lane, because ``feed_valid`` follows only a
scoring window or a 4x4 pass, so its value reached no output. The other six
indices are held in range by the logic that drives them (the branch, the
counter's wrap or the entry load), so no out-of-range read reached an output
in use, and none of the seven is a bug. The bench compared every stream
word bit-exact both before and after the change. The intra index bounds
lowered the synthesized cell count, and the writeback and coefficient writer
views add only constants.

The first bound of the writeback and coefficient writer reads was a clamp in
a multiplexer (commit bead1ff). The reference writer still reported those
four reads, because a clamp does not narrow an index for its range check, so
they were changed to views sized to a power of two (commit ffa749c).

=========================================== ============================= =============================
Check                                       Commit bead1ff (clamps)       Commit ffa749c (views)
=========================================== ============================= =============================
Reference writer, reads past an array end   4 (coefficient writer 100,    none (7 at commit c7a4c6d)
                                            writeback 277, 285, 286)
Synthesized cells (LANES 8)                 121,246                       120,207
``make equiv THREADS=4``                    equivalent, 95.5 s, 1.0 GB    equivalent, 107.6 s, 1.1 GB
Bench (``tb/run.sh``)                       13 of 13 passed               13 of 13 passed
=========================================== ============================= =============================

``make equiv THREADS=4`` on commit ffa749c synthesized the RTL into
``build/synth`` and proved it::

    Note: [FLOW-040] 120207 cells, 22382 of them registers, area 4190409.3; the clock of 9.61 ns is met with 0.10 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    equiv: 107.62 s wall, 1098704 KiB peak memory
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    equiv: PASS

It compared 1,296 points (319 outputs, 647 SRAM input pins and 330
sequential inputs), with 22,887 stores in the reference and 22,492 in the
netlist. The reference writer still lists five x findings (``x Const in
venc``, ``x Index in venc`` and three nets of ``u_cavlc.u_block``), the same
five as at commit c7a4c6d. They are not among the seven reads, and they were
not classified.

``tools/xcheck.sh`` (four states, RTL only) passed on the same commit::

    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    XCHECK PASS

The unit benches of the changed files were run as well. The writeback bench
passed its 8 cases (three of them must fail and did), and the
reconstruction bench passed with its own and with the model's vectors, and
failed with ``--corrupt 5`` as it must (commit ffa749c). The intra unit bench
(with its stand-in on commit bead1ff, and with the reconstruction unit on
commits bead1ff and 35e50a1) passed
cases small, pcm, qp0, narrow1 and narrow2, and failed refresh, minframe,
rowqp and workload on the tags of writeback descriptors::

    ERROR 85235000: writeback descriptor for MB 34: tag differs

No assertion fired in any unit bench. Cases refresh and minframe fail the
same way on commit c7a4c6d, before any change of this step, so that failure
is older and remains open.

Sign-off's subset of CI, ``signoff run signoff/venc.toml --only
lock,design,bench -j 4``, passed on commit 33df447::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 24 s

An earlier try with case pcmrun in a thirteenth run failed the design check
(``fail bench/runs: 13 runs (at most 12)``), which is why it is part of run
pcm.

Not run in this step: the second link (``make signoff-equiv``), because no
layout has been made from the new synthesized netlist, so the chain does not
hold for a layout until the flow is rerun from it. ``make equiv-fault`` was
not rerun. The LANES 3 and LANES 9 netlists were not synthesized.

X findings of the reference writer
----------------------------------

The reference writer still lists five x findings after the bounded reads.
Unless named otherwise, every run of this section is of the RTL of commit
036ed38. ``make equiv THREADS=4``, from an empty build folder, prints them
and then proves the synthesized netlist (124,092 cells) equal to the RTL in
82 s with 1.0 GB::

    equiv: finding x Const in venc
    equiv: finding x Index in venc
    equiv: finding x u_cavlc.u_block.level_b_len
    equiv: finding x u_cavlc.u_block.suffix_after_b
    equiv: finding x u_cavlc.u_block.level_b_bits
    Verdict: EQUIVALENT (exit 0): ... golden_x: dont_care (an x in the golden may be any value); ...

A named finding is a wire of the RTL that an x can drive. ``Const`` and
``Index`` gather, for the whole design, the constant x values and the array
reads whose index is wider than the array. The sources were found by
writing the reference of each module alone, by reading the x constants and
array reads in the reference itself, and by taking out one source at a
time in a copy of the RTL under ``build/``. With the six reads of the table
below made constant, ``x Index`` disappears and the x constants fall from
39 to 37.

.. list-table::
   :header-rows: 1
   :widths: 18 40 22 20

   * - Finding
     - Source
     - Reaches an output in use?
     - Evidence
   * - ``x Const in venc``
     - 37 defaults of load chains whose branch conditions exclude each
       other, in the 36 registers listed below, taken only when no branch
       holds. Also the out-of-range arm of the reads at
       ``venc_intra.sv`` lines 129 and 327.
     - No. When no branch holds the register keeps its value, and the two
       reads are clamped to entries 51 and 8 (lines 129 and 136).
     - x reach check, proved; ``make equiv`` with x free, equivalent
   * - ``x Index in venc``
     - Six reads. ``venc_intra.sv`` 129 (lambda table of 52 entries,
       6-bit QP), 327 (9 corner samples, 4-bit index) and 773 (``pred_all``
       of 9 modes in lane 5, whose mode index is 0 or 5),
       ``venc_cavlc_context.sv`` 181 and 187 (``count`` of 24 entries, 5-bit
       index with constant bits) and ``venc_cavlc_block.sv`` 177
       (``suffix_option`` of 3 entries, 2-bit ``pick``).
     - No. The indexes stay at or below 51, 8, 5, 22, 21 and 2 by the logic
       that forms them.
     - as above
   * - ``x u_cavlc.u_block.level_b_len``, ``level_b_bits``,
       ``suffix_after_b``
     - ``venc_cavlc_block.sv`` lines 174, 175 and 176, which read
       ``option_len``, ``option_bits`` and ``option_next`` (3 entries each)
       with the 2-bit ``pick``.
     - No. Line 160 sets ``pick`` to 0, 1 or 2 only.
     - as above; with ``pick`` able to reach 3 the x reach check fails

The 37 load chains are these. The line numbers are those of the branches
that load the register, and qp_value has two chains.

========================== ===========================================================================
File                       Registers (lines)
========================== ===========================================================================
``venc_ctrl.sv``           config_error (162, 164), stop_req (172, 174)
``venc_input.sv``          state (138 to 171), beat_in (149, 154)
``venc_intra.sv``          state, kind, left_from_edge, early_started (1756 to 1806), blk, sc, hold
                           (1554 to 1567), score_item, fwd_item, rec_item, copy_item (1289 to 1301),
                           cost_i4 (989, 991), edge_busy (1825 to 1832), desc_loaded (2379, 2381),
                           pf_step (2060, 2066)
``venc_cavlc.sv``          read_state (455 to 520), read_block (447 to 509), pcm_count (617, 619)
``venc_writeback.sv``      next_valid (99, 101)
``venc_rate_qp.sv``        qp_value (182 to 221), row_in_slice (185 to 223), qp_last (183 to 219), step
                           (199, 204), product_bits, product_budget, factor_rows, factor_budget (247 to 255)
``venc_rate_header.sv``    slice_frame_end (311, 313), row_factor and first_mb (320 to 324)
``venc_rate_bitpack.sv``   end_pending (130, 133)
``venc_rate_wordpack.sv``  nal_start (112 to 126)
========================== ===========================================================================

None of the five is a bug, so the RTL is unchanged.

The x reach check (``tb/formal/x_reach.sh``, run by ``tb/formal/run.sh``)
reads the reference with Yosys, turns every register into a free input,
takes the outputs of the macros and clock gates as free inputs and their
inputs as outputs, and asks the SAT solver for any register state and
inputs, all defined, that make an x reach a register's data, clock or reset
pin, an output or a macro or clock gate pin. The solver models the
reference's x values, an array read past its end and a multiplexer with
two selects at once as x. On the RTL it finds none, in 19 s, so none of
the five findings reaches a register, an output or a pin, in any state,
reachable or not, and with scan_en free::

    x_reach: 23093 register bits cut, 20435 bits probed
    x_reach: PASS (no x of the reference reaches a register, an output or a macro or clock gate pin, in any state)

The same script fails on a copy of the RTL whose line 160 sets ``pick`` to
3 where it set 2, and names the register that the x reaches::

    x_reach: 3 probed bits are x in the model, first D of u_cavlc.u_block.suffix_a[0], D of u_cavlc.u_block.suffix_a[1], D of u_cavlc.u_block.suffix_a[2]
    x_reach bad: fails on the faulted copy, as it must

It also fails on the RTL of commit c7a4c6d, before the bounded reads, at
the data register ``coef_p0_wdata``, which the coefficient writer's read
below its array fed. Section Bounded reads found that read held in range by
the logic that drives it, so the check asks more than reachability. A
future failure can lie in a state that reset never leads to, and it then
needs a proof from reset before it is called a bug.

As a second proof, from reset and by the equivalence checker's own rules,
``make equiv THREADS=4 EQUIV_GOLDEN_X=free`` makes the netlist agree with
every value that each x of the RTL can take. It ended equivalent on the
same 1,299 points in 99 s with 1.36 GB::

    equiv: checking with 4 threads, wall budget 900 s, registers free, golden x free
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

================================ =============================== =====================================
Check                            Before                          After
================================ =============================== =====================================
Five x findings                  listed, not classified          each traced to its RTL lines, none
                                                                 reaches a register or output
Proof that no x is used          none                            x reach check, 19 s, in the test
                                                                 command's formal step
``make equiv`` with the x free   not run                         equivalent, 99 s, 1.36 GB (82 s and
                                                                 1.0 GB with x as don't-care)
================================ =============================== =====================================

The test command's formal step now takes 51 s instead of 5 s, for the two
references and the two checks. ``make equiv`` keeps the x as don't-care,
which the x reach check shows to hide nothing.

Not checked: the x reach check and both proofs are of the default nine
lanes. At other lane counts the lanes read other modes of ``pred_all``,
and those references were not written. The macros' read data are taken as
defined, so an x from an SRAM that was never written is outside the check.
The bench was not rerun, because no RTL changed.

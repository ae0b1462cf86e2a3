Six RTL faults mended, and the block laid out again
=====================================================

Six faults of the RTL were mended together, since each changes logic and the
layout is redone once for all of them. Each mend has a check of the
project's own that fails on the RTL of commit 392bdc6 and passes after it.
The block was then synthesized and laid out again from an empty build
folder, and the whole sign-off was run on the result.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Mend
     - Check, failing before and passing after
   * - Two consecutive IDR pictures carried idr_pic_id 0
     - ``venc_rate_header`` codes idr_pic_id 1 in the first IDR picture
       after ``rst_n``, then 2 and 1 in turn (both three bits long), from a
       register that only ``rst_n`` clears; ``venc_cavlc`` adds 0 for an
       IDR slice to the header length modulo 8, in place of 6
     - the model writes each case's stream with both values
       (``bs_idr2.mem``), and the bench takes the one that its own count of
       IDR pictures since ``rst_n`` gives; before:
       ``bitstream item 6 is 0f65888041, expected 0f65888020``; with the
       header length left at 6, the I_PCM MBs of case onerow in run
       minframe failed at item 7
   * - A start with qp_max above 51 ran QP 52 to 63
     - ``qp_ok`` of ``venc_ctrl`` also requires qp_max of at most 51
     - run minframe refuses qp_min 52, qp_max 63 with every qp_init from 52
       to 63, and a 1 x 24 frame with QP 40, 0 and 63; before, the intra
       unit's own assertion stopped the run (``row QP 52 beyond the lambda
       table``)
   * - Row 2 of an encode took its QP from the encode before
     - ``done_valid`` of ``venc_rate_qp`` is cleared at the QP request of
       the first MB of an IDR frame, which every start makes once; the
       state that it guards is read only while it is set
     - run minframe encodes case onerow (20 x 1, noise) and then case
       ratestart; before: ``writeback item 393 is 08080808080808080,
       expected 07f7f7f7f81818181`` (MB (0, 2) at QP 31 for 29)
   * - Skipped MBs flowed on while writeback stalled
     - stage 1 takes a new MB only while fewer than 11 MBs are held,
       counted from the oldest MB whose last writeback beat has not been
       sent, skipped MBs included (``venc_input_slots``, with the writeback
       unit's ``wb_mb_sent``)
     - run minframe ends with cases wbstall (4 x 4) and wbstallrow
       (16 x 1), still content, with ``wb_ready`` low for 800, 600 and 400
       cycles; before: ``the reference of frame 2 MB 1 is read before the
       writeback of frame 1 MB 1 is sent``, at every stall
   * - ``rst_n`` reached the AHB slave's registers unsynchronized
     - ``u_core_reset_hclk`` is a two-stage synchronizer without reset;
       every hclk register takes ``core_in_reset`` on an hclk edge, and the
       status and event toggles from clk pass three hclk stages
     - ``tb/formal/reset_reach.sh`` (in ``tb/formal/run.sh``): 48 findings
       before (``u_host.u_core_reset_hclk reaches the data of
       u_host.u_regs.phase`` among them), 0 after, and it fails on a copy
       with the old synchronizer; sign-off's crossings check with the new
       entries failed 8 of 10 on the old RTL
   * - ``hresetn`` reached the core's start capture unsynchronized
     - ``u_clk_cross_reset`` is gone: a CTRL write loads a copy of the
       configuration that no reset clears, and after ``hresetn`` a CTRL
       write waits for the acknowledge of a command sent before it
     - run reset_host asserts ``hresetn`` in each of 17 cycles of a CTRL
       start's crossing; before: ``STATUS 00000000 after a host reset 2
       cycles into a CTRL start, which the slave had sent``

With every ready high the cycle figures did not change: 370 cycles per
coded MB in the workload, 393 at worst (case narrow), 58 per skipped MB
(``tb/run.sh``, nine lanes). Sign-off's function checks on the merged RTL
(``--only lock,design,bench,mutants``) passed, with the known survivor 95
(``rtl/venc_intra.sv:1899``) in control.

Layout runs
-----------

Every run is ``make final THREADS=8``, from synthesis where the RTL changed
and from the stage named otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Trunk after the ECO
     - Setup, hold (ns)
     - Result
   * - base
     - commit 392bdc6, empty build folder
     - 6 pieces, 0 after
     - +0.078, +0.142
     - repeats run f4 of release 1.3's record
   * - t1
     - writeback bound alone
     - 4 pieces, 1 after
     - +0.146, +0.124
     - trial
   * - f1
     - all six mends
     - 32 pieces, 2 after
     - not reached
     - the route left one short on met5 over ``u_bs_ram1``, and the first
       repair round's extraction stopped on it
   * - f2
     - f1 and a ninth ECO variant; the route stage mends its violations
     - as f1 (same DEF checksum)
     - not reached
     - the short came back at the same place
   * - f3
     - f2, with up to three more router calls
     - as f1
     - not reached
     - the short stayed after each call
   * - f4
     - f3, with the layer closed over a violation that stays
     - 2 pieces and 17 places within the rule's spacing
     - +0.146, +0.145
     - routed clean; run rec14
   * - f5
     - f4, with the ECO mending the spacing places too
     - 1 piece
     - +0.131, +0.145
     - routed clean; run rec15

Run f1. The new RTL gives a new placement and a new tree: 313 trunk nets
where release 1.2 had 301, with other taps. The trunk route left 32 pieces
on 13 nets (``clk_tap_13_0_net`` alone 14, on met1 to met3 among gates under
a met5 strap), and the ECO took them to 2 in two passes::

    trunk_eco:   clk_tap_23_1_net: a 7.36 um piece on met3 at (653.66, 2452.42)
    trunk_eco:   clk_tap_26_1_net: a 5.52 um piece on met3 at (1361.14, 1556.18)

Both cross a met4 strap on met3, where met5 at that height would come too
near another trunk net's met5. A ninth variant that closed met2 and met3
over such a piece (run f2) changed nothing in the flow; in a scratch session
the router crossed the strap on met3 at another height (6.21 um) and added a
5.75 um piece, so the variant was taken out again. ``clk_tap_26_1_net`` could
not be routed whole in any variant.

The route's short. The route stage left one violation, a short on met5
between two long repair nets (``net28882`` and ``net35564``, both from about
x = 917 um to 1612 um over ``u_bs_ram1``) that shared one track at
(927.0 to 931.4, 344.3 to 345.9) um. The router ended with that violation
and the extraction at the start of the first repair round kept no
parasitics on a layout with a short (their lines are in
``tools/README.rst``, section Shorts after routing).

The route stage now mends its own violations with the procedure of the last
repair round (``flow/mend.tcl``): the nets of each violation and of the pins
within 15 um are routed again, and where a violation stays, its layer is
closed over its box and its nets are routed once more. On run f4::

    eco: route left 1 router violations; 2 nets routed again: net28882 net35564
    eco: route has 1 router violations after the first mend
    eco: route has 0 router violations with 1 places closed

Run f4's trunk report on the trunk stage's and the final DEF lists 19
exceptions: the two pieces above and 17 places where trunk met5 keeps less
than the rule's spacing from another trunk net's met5 (eight pairs, such as
``clk_tap_26_2_net`` and ``clk_tree_0_1_1_0_1_0_0_net`` at (1451.5,
1431.5) um, where the tap's input arrives on met5 at the tap's height and
its output leaves at the same height) and one from a met4 strap. The trunk
route had left all 17 (the report on ``6_trunk_routed.def``); the ECO looked
only at pieces. It now takes each such place as a piece of no length, whose
pin is the net's pin nearest to it.

Run f5. From f4's tree stage (``make final THREADS=8`` on a copy of its
build, with ``flow/trunk_eco.tcl`` changed), the ECO started from 49 pieces
and places and ended, after three passes, with one::

    trunk_eco: pass 0: 49 pieces off the rule
    trunk_eco: pass 1, clk_tap_26_2_net, variant 1: kept, 31 pieces off the rule (from 32)
    trunk_eco: pass 2, clk_tap_26_2_net, variant 5: kept, 1 pieces off the rule (from 2)
    trunk_eco: after 3 passes: 1 pieces off the rule

The trunk report on the trunk stage's and the final DEF::

    trunk_report: 313 trunk nets in build/flow/9_final.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 0 places where another net's metal comes within the rule's spacing of a trunk wire
    trunk_report: exception clk_tap_26_1_net: a 5.5 um piece on met3, below the trunk layers at (1361.1, 1556.2)
    trunk_report: 1 exceptions

``trunk_place_clk_tap_26_1_1321_1516.png`` shows the place on the trunk
stage's DEF of run f5 (``make trunk-places``). The net leaves its tap on
met4, runs a short way east on met5 and crosses the met4 strap at x = 1364
um on met3, because the met5 of ``clk_tree_0_1_1_0_1_0_0_net`` starts just
east of the strap about 5 um lower, within the rule's spacing of met5 at
the tap's height. In every variant of the ECO the net's new route came
apart (``nets not whole``), so its old wire stayed. The piece is 0.08 um
longer than the two rows that the report allows. ``make trunk-eco-fault``
on run f5's trunk stage still caught 5 of 5 bad sites.

Setup at the end of the flow is +0.131 ns against +0.078 ns on the layout of
commit 392bdc6, and hold +0.145 ns against +0.142 ns; the design area grew
by 24,525 um2 (0.5%) to 4,730,111 um2, and the placed utilization stays
56.7% (``make check-floorplan``).

The route's global routes left 632 gcell edges over the adjusted capacity
by 650 tracks, all with free tracks (no overflow), on run f5.

Whole sign-off
--------------

Run rec15 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on the
build of run f5 (commit dab0851 for the flow; the commits after it change
documents, ``signoff/pending`` and ``tools/README.rst``). Run rec14, the same
target on run f4's layout, was stopped after 18 checks had passed, once run
f5 had mended the trunk's spacing places. Run rec15 rebuilt the GDS and the
views, wrote ``runs/signoff.csv`` and ended::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 8.3327e+06 (at most 8.32e+06)
    SIGNOFF FAIL venc (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

with these lines among its report::

    setup/func/ss_100C_1v60: 0.2688 ns (at least 0), u_intra.g_lane[7].u_lane.pair_sum[6][10]$_DFF_P_/Q to u_intra.g_lane[7].u_lane.cost[14]$_DFF_P_/D
    hold/func/ff_n40C_1v95: 0.14021 ns (at least 0), u_above_c_ram.p1_rdata[18]$_DFFE_PP_/Q to u_intra.pf_c_words[18]$_DFF_P_/D
    setup/shift/ss_100C_1v60: 17.013 ns (at least 0), u_wb_ram.u_macro/dout1[26] to u_wb_ram.p1_rdata[26]$_DFFE_PP_/D
    port_skew/func/ss_100C_1v60/hclk: 0.2508 ns (at most 0.5), u_host.u_regs.ahb_hrdata[9]$_DFF_PN0_/CLK at 2.252, mean 2.502; 0 of 448 port registers over
    port_skew/func/ss_100C_1v60/clk: 0.19868 ns (at most 0.5), u_rate.u_fifo.pre_rd[1]$_DFFE_PP0P_/CLK at 3.148, mean 3.347; 0 of 253 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.33229 ns (at most 1.2), u_cavlc.tag_store[0][13]$_DFFE_PP_/CLK at 3.014, mean 3.347; 0 of 268 port registers over
    slew/func/tt_025C_1v80: 123.22 ps (at most 150), u_input.ref_data_q[46]$_DFF_P_/CLK; 0 of 22819 pins over
    drop/VSS: 0.59578 % (at most 3), 10.7 mV at clk_tree_0_0_1_1_1_1_0 (1460.04, 930.24)

It timed 96,425 endpoints, 718 of them under an exception; routing, DRC,
LVS, crossings (with the new reset entries) and every function check passed;
power on the workload at typical was 222.6 mW; 124,198 cells were
synthesized (22,818 registers). The setup margin is larger than release
1.2's and rec13's (+0.173 ns): the worst path of rec13, from
``ahb_haddr[8]`` to ``ahb_hresp``, no longer binds, and the worst path now
lies in the SATD lanes.

The one failure is the die area. The floorplan sizes the core so that cells,
taps and SRAMs fill 55% of it (``flow/floorplan.tcl``), and the mended RTL's
cells, scan twins counted, grew from 1,322,273 to 1,332,393 um2, mostly the
host's configuration copy and the writeback bound. The core grew from
3,238.86 x 2,491.52 um to 3,243.00 x 2,494.24 um and the die to 3,283.48 x
2,537.76 um, 12,680 um2 over the outline. Trial run f6 held the core at the
outline of RTL freeze (``CORE_AREA_UM2 = 8069645`` in ``flow/config.mk``, not
committed): from the floorplan on, with ``make final THREADS=8``, it ended
with setup +0.140 ns and hold +0.135 ns at the end of the flow, no router
violation, a placed utilization of 56.9% (``make check-floorplan``) and 1
trunk exception on 297 trunk nets (a 5.5 um piece of met3 on
``clk_tree_0_0_0_0_1_net`` at (818.3, 610.3) um). Its whole sign-off was not
run, so the present flow still builds run f5.

The project's checks that the same target ran::

    scan: 22818 flops in 8 chains, 0 mismatches over 8256 shifts
    xcheck: 20218 clk and 19442 hclk edges checked, 0 with an unknown control output
    clock_report: clk: 22275 pins, latency 2.987 to 4.271 ns, mean 3.802, skew 1.285
    clock_report: hclk: 566 pins, latency 2.245 to 2.976 ns, mean 2.791, skew 0.730
    trunk_report: 313 trunk nets in build/flow/9_final.def, pieces of up to 5.44 um allowed (2 rows of 2.72 um)
    trunk_report: 1 exceptions
    trunk_check: PASS, no violation on a trunk net
    views_check: build/views/venc_ss_100C_1v60.lib minimum period 9.484 ns for clk, period 9.615 ns
    views_check: setup, aged slow corner: 673 ports compared, largest difference +0.013 ns at ahb_hwrite, tolerance 0.025 ns
    views_check: hold, fast corner: 673 ports compared, largest difference +0.010 ns at cap_wr_in[120], tolerance 0.025 ns
    views_check: PASS
    equiv: verdict EQUIVALENT, exit 0:
    equiv: PASS

clk insertion at the aged slow corner ends 56 ps earlier than on the layout
of run rec13 (4.327 ns), and hclk's latest sink falls from 3.430 to
2.976 ns; that change was not traced to its cause. The target exited with status 1, from the sign-off
command's goals check and the trunk report.

Not checked
-----------

- The release run: neither layout of this record has one.
- Run f6's whole sign-off, views and project checks other than the
  floorplan check, the router's check of the trunk, the routed results and
  the early sign-off, which passed.
- Why ``clk_tap_26_1_net`` could not be routed whole in any ECO variant.
- The reset crossings' timing at the ports rests on zero-delay simulation
  and on reading the RTL; the synchronizers' own windows are not simulated.

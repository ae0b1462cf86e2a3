Trunk ECO: the last pieces mended at their places
==================================================

This is the eighth attempt at a trunk that keeps its rule, and the first
that is local. Release 1.2 (run rel12, ``runs/28_release_1_2.rst``) left
6 pieces on 3 of 301 trunk nets, 100.6 um, on the trunk stage's DEF and on
the final DEF alike. Run 25 shows why global changes stalled there: each new
rule for the trunk cells' sites cleared some places and opened others,
because the whole trunk was routed again. The ECO of this run moves only the
cells at the pieces and routes only the trunk nets that reach them, with
every other trunk net held.

Runs: trials e1 to e12 are scratch sessions of the ECO on the routed trunk
of release 1.2 (its trunk stage, which the placement and tree of runs s2 and
r12b give); runs f1 to f4 are ``make final THREADS=8`` from the tree stage
of release 1.2 with the ECO in the flow. The scratch sessions ran at 8
threads, e11 and e12 at 6.

The places
----------

The trunk report of release 1.2 and run 25's pictures give three places.
``trunk_place_eco_*_before.png`` in this folder show them on the trunk
stage's DEF of run rel12, and ``trunk_place_eco_*_after.png`` on that of run
f3 (``make trunk-places`` with the windows in the captions):

``clk_tap_15_1_net`` (1287 to 1445, 1028 to 1227 um)
    48.5 um of met2 to gate ``u_intra.u_gate_edge.u_cell_copy_9``, whose
    clock pin lies under the met5 wire of ``clk_tap_15_0_net``; 19.0 um of
    met2 from the tap's output, 1.2 um beside the met4 column of the tap's
    input; 10.5 um of met2 to gate ``u_intra.u_gate_run.u_cell_copy_28``,
    whose pin lies under a met5 strap.
``clk_tap_11_1_net`` (1440 to 1600, 540 to 670 um)
    6.7 um of met5 and 9.5 um of met4 at the minimum width at the tap, whose
    input arrives on met5 at the tap's height and whose output leaves on met5
    at the same height, the two columns 5.5 um apart.
``clk_tree_1_1_1_0_0_net`` (2569 to 2737, 1406 to 1547 um)
    6.4 um of met3 between the tree node's driver and its three inverters,
    two of which have their input under the met5 of
    ``clk_tree_1_1_1_0_0_0_0_net``, the third inverter's output.

The ECO
-------

``flow/trunk_eco.tcl``, run by ``flow/trunk_mend.tcl`` in a session of its
own after the trunk route, redraw, tidy and maps of ``flow/trunk.tcl``
(``build/flow/6_trunk_routed.odb``), and before the signal route:

- It takes the pieces from the database, as the trunk report counts them:
  segments longer than two rows below met4, or at the minimum width on met4
  and met5. A piece's pin is the pin of its net nearest one of its ends,
  within 15 um; a piece with no pin so near is a crowd, and its pins are the
  inputs on its net.
- The site test: every trunk pin of the cell needs a met4 track over the pin
  or within 1.4 um, whose column at the rule keeps 2.8 um from a met4
  strap's centre and the rule's spacing from every other trunk net's met4
  within a row of the pin, and over which a met5 wire end at the rule keeps
  the rule's spacing from every other trunk net's met5 and the met5 straps.
  The cell's own pins of different trunk nets take columns 6.4 um apart (the
  rule's met5 width and spacing), so that its input and output may both
  leave on met5 at one height. A cell that fails moves to the nearest site
  that passes, within 8 rows and 120 sites, clear of fixed cells, of other
  trunk cells by two sites and of the SRAMs by 50 um; it is held FIRM and
  the cells round it are legalized with every other trunk cell held.
- The trunk nets that reach a moved cell, and the piece's net, lose their
  wire and are routed again one batch of nets apart at a time, with every
  other trunk net held as special, on the route maps of
  ``flow/trunk_reroute.tcl`` (rings at the rule's spacing round the other
  trunk nets and the straps, met2 and met3 closed away from the nets'
  cells), from met2 up, with met3 and met4 closed within 3 um of every SRAM
  pin near the net. Then the redraw and its tidy run again.
- A try is kept only if every net routed again is whole, no metal of those
  nets comes within the rule's spacing of other metal where either is a
  trunk wire at the rule (as the trunk report counts), and the count of
  pieces falls with no piece on a net that had none. Otherwise the cells go
  back and every trunk wire is written back, and the next of eight variants
  is tried (``trunk_eco::run`` lists them: columns held or free, maps of
  40 or 100 um, an output kept off its input's met5 height, no maps, the
  piece's net alone, the net in the pin's way routed after it). Passes
  repeat while the count falls, three at most. Every move, try and count is
  logged to ``build/flow/reports/trunk_eco.txt``.

``make trunk-eco-fault`` (``flow/scripts/trunk_eco_fault.tcl``, also a step
of the test command) takes five clock gates of the trunk that pass the site
test where they stand and puts each, in the test only, under another trunk
net's met5 wire. On the trunk stage of run f3 all five failed the test,
four on that met5 wire and one first on a met4 strap beside it; the script
fails if a bad site passes, or if none fails on the wire.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - e1
     - all pieces in one pass, their cells moved, columns held by met4
       obstructions, count of pieces alone judged
     - 6 to 4 pieces in two passes, but three new met1 pieces of up to
       93.2 um on ``clk_tree_0_0_1_0_1_1_0_net``, a net clean before, and
       old wires of nets not yet routed left at moved pins
   * - e2
     - met1 closed in the maps too
     - each detailed route took about 4 minutes in the ways into pins;
       stopped
   * - e3 to e6
     - one net at a time in variants, every net of a try without wire first,
       the crowd's own inputs moved, no piece on a clean net allowed
     - ``clk_tap_15_1_net`` cleared (3 pieces to 0); the tap's and the
       crowd's nets not whole or on met1 for up to 93 um in every variant
   * - e7
     - routes from met2 up
     - 0 pieces, but ``clk_tap_11_1_net`` left its map's area and came
       within the rule's spacing of ``clk_tree_0_0_1_0_1_0_0_net`` on met5
       at (1585.9, 555.1), 2 places in the trunk report
   * - e8
     - maps of 100 um, new wire required inside the map
     - most routes left the area: 4 pieces
   * - e9
     - maps of 40 um, spacing checked as the trunk report counts it
     - 2 pieces (``clk_tap_11_1_net``, every variant off the spacing)
   * - e10
     - maps of 100 um as a second variant
     - 0 pieces and no spacing place: trunk report 0 exceptions
   * - f1
     - e10's ECO inside the trunk route's own session (commit 9bd94b7)
     - 1 piece (8.1 um of met3 to ``u_cell_copy_19``, 0.56 um beside the
       tap input's met4), and one router violation after the signal route
       (met3 spacing at ``u_coef_ram.u_macro/dout1[1]``)
   * - e11
     - a variant that routes the net in the pin's way after the piece's net,
       on f1's trunk
     - 0 pieces in scratch; f1's own session had differed from scratch from
       the first route on, so the ECO moved to a session of its own
   * - f2
     - ECO in ``flow/trunk_mend.tcl`` on the saved trunk (commit b394691),
       router violations' nets routed again in the last repair round
     - trunk report 0 exceptions, as e10; the violation at ``dout1[1]``
       stayed with 7 nets routed again: ``clk_tree_1_1_1_0_0_net`` ran met4
       along u_coef_ram's pin edge up to 0.8 um below that pin
   * - e12
     - met3 and met4 closed round SRAM pins inside the map's area
     - the net ran there outside the area
   * - f3
     - the SRAM pins' keep-out 100 um beyond the map (commit e183fa9)
     - trunk report 0 exceptions on the trunk stage and the final DEF;
       router violations 0; flow setup +0.001 ns, hold +0.142 ns; sign-off's
       slack check (``--only slack,clocks``): setup +0.146 ns at ss
   * - f4
     - the last repair round at a 0.15 ns setup margin, and the input paths
       within 0.2 ns resized cell by cell (``flow/eco.tcl``)
     - trunk report 0 exceptions; router violations 0; flow setup
       +0.078 ns, hold +0.142 ns; sign-off setup +0.173 ns at ss

Moves of run f3 (and f4, whose trunk stage is the same)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Why it failed the site test
     - Move
   * - ``clk_tap_11_1``
     - output's column 5.5 um from the input's
     - 0.46 um east, same row (variant 2, maps of 100 um)
   * - ``u_intra.u_gate_run.u_cell_copy_28``
     - pin under a met5 strap
     - one row down, 2.72 um
   * - ``u_intra.u_gate_edge.u_cell_copy_9``
     - pin under ``clk_tap_15_0_net``'s met5
     - 12.42 um west, same row
   * - ``clk_tap_15_1``
     - input's pin under a met5 strap
     - one row up and 0.46 um east, 3.18 um
   * - ``clk_tree_1_1_1_0_0_0_1``
     - input under ``clk_tree_1_1_1_0_0_0_0_net``'s met5
     - 21.46 um, to (2603.60, 1433.44)
   * - ``clk_tree_1_1_1_0_0_1_0``
     - input under the same met5
     - 30.12 um, to (2603.60, 1430.72)

Nets routed again: ``clk_tap_11_1_net``, ``clk_tree_0_0_1_0_1_1_0_net``,
``clk_tap_15_1_net``, ``clk_tree_0_0_1_1_1_1_0_net``,
``clk_tree_1_1_1_0_0_net``, ``clk_tree_1_1_1_0_0_0_1_net`` and
``clk_tree_1_1_1_0_0_1_0_net``; one pass, every place cleared in it.

Figures
-------

Release 1.2 (run rel12) against run f3 and f4:

- trunk report: 6 exceptions (100.6 um) against 0 on the trunk stage's and
  the final DEF (``make trunk-report``);
- router's check of the trunk (``make trunk-check``): 0 violations on trunk
  nets on the trunk stage of f3;
- clk insertion at the aged slow corner (``make clock-report``): 3.029 to
  4.329 ns against 3.028 to 4.327 ns (f3); hclk 2.244 to 3.426 ns against
  2.237 to 3.430 ns;
- flow after the last repair: setup +0.058 ns, hold +0.142 ns against
  +0.001/+0.142 (f3) and +0.078/+0.142 (f4);
- sign-off setup at ss, functional: +0.178 ns against +0.146 ns (f3) and
  +0.173 ns (f4), each on the path from ``ahb_haddr[8]`` to ``ahb_hresp``.

The setup margin
----------------

No move lies on the path from ``ahb_haddr[8]`` to ``u_host.u_regs.ahb_hresp``,
which stays in ``u_host`` near the AHB ports. In run f3 the route stage's
repairs gave its inverter pair ``rebuffer31176`` and ``rebuffer31175``
clkinv_8 and inv_16 where release 1.2 had clkinv_4 and inv_12, and the hold
buffer ``hold45041`` a clkbuf_2 for a clkbuf_1; the larger inverter loaded
its nand2_4 driver with 20.8 fF for 10.8, which took 45 ps there and gave
back 22 ps in the pair, and the path lost 32 ps in all at sign-off (+0.178
to +0.146 ns). The repairs choose sizes for the flow's view of the whole
block, in which this path had +0.12 ns and was not the worst, so the fix is
a step of the last repair round: the input paths within 0.2 ns of their
required time in the flow's view are resized cell by cell, each cell keeping
the size that gives the least of those paths the most slack without lowering
the block's worst setup or hold slack. In run f4 it took the pair back to
clkinv_4 and inv_12 and the nand2_4 to a nand2_2 (``build/flow/logs/eco_size.log``),
and the flow's view of that path rose from +0.122 to +0.144 ns. The same
round now sizes at a 0.15 ns margin; at 0.05 ns the flow ended at +0.001 ns
in run f3.

At sign-off the path has +0.173 ns in run f4, 5 ps under release 1.2. Its
data now arrives 2 ps earlier than in release 1.2 (10.946 against
10.948 ns); the rest lies in hclk's clock paths, the input's reference
register 3.3 ps earlier and the capturing register 6.9 ps earlier, through
trunk nets that the ECO did not touch (``hclk_host_1_net`` loads its
clkbuf_16 with 227.5 fF against 231.9 fF), whose neighbouring signal wires
the new route laid differently. No move of the ECO lies on these paths, and
that last 5 ps was not taken back.

Not checked
-----------

- The scratch trials were judged by the ECO's own count and spacing check;
  only e7, e10 and the flow runs were also read with the trunk report.
- Runs f1 and f2 were not taken through sign-off; f3 went through sign-off's
  slack and clocks checks only, f4 through its slack check before the whole
  sign-off of run rec13 (``runs/30_record_1_3.rst``).
- The ECO's variants 3 to 8 were not needed on the layout of f3 and f4, and
  their results there are not known.
- The ECO's choice among variants depends on the router's result at each
  try, so another placement may take other variants or leave a piece; the
  trunk report in ``make signoff`` and in the test command judges every
  rebuild.

Trunk cells on sites with room for the rule
===========================================

This is the seventh attempt at a trunk that keeps its rule, and the first
that changes the placement. The six before it changed only the routing
(runs 14, 16, 21 and 22). Trials s1 to t4 are ``make trunk THREADS=8`` from
the placed design of release 1.1 (run rel4), which the tree stage builds on,
and run s2 is also ``make final THREADS=8``. Run r12b, the layout of release
1.2 (``runs/28_release_1_2.rst``), has run s2's placement and the redraw's
tidy of run 27, and its trunk report is the same as run s2's.

What took the room in release 1.1
---------------------------------

The trunk report of run rel4 listed 9 pieces on 5 nets at three places. The
pictures ``trunk_place_tap13_15.png``, ``trunk_place_tap14_3.png`` and
``trunk_place_east555.png`` in this folder show each place on the trunk
stage's DEF (``make trunk-places``), with the straps, the trunk wires by
layer and the cells that the trunk nets reach.

``clk_tap_13_5_net`` (1189 to 1240, 1155 to 1195 um)
    The tap stands one row below a met5 VDD strap (1197.4 to 1199.0 um). Its
    input lands on met4 at the west end of the same cell from a met5 wire
    at 1188.3 um, so the strap above and that wire below leave the output
    no met5 height within reach. The router ran the output 34 um along the
    row on met1 to gate ``u_cell_copy_22``, whose clock pin lies under the
    same strap. Gate ``u_cell_copy_14`` has its clock pin 1.8 um from the
    centre of a met4 strap, where no stack at the rule fits, and was reached
    by a 10.3 um jog on met3.

``clk_tap_15_1_net`` (1276 to 1381, 1067 to 1241 um)
    Nine gates of ``u_intra`` spread over 105 x 175 um, among the gates of
    ``clk_tap_13_5_net`` and ``clk_tap_15_0_net``. Three pins had no free
    column: the tap's own output, beside the input's column (15.4 um of
    met3), and gates ``u_cell_copy_27`` and ``u_cell_copy_28``, under the
    other two nets' met5 wires (12.4 um of met1, 5.5 um of met2).

``clk_tap_14_3_net`` (1404, 890 um)
    The tap's input drops onto the middle of the cell beside the output's
    pin, and the output's riser was narrowed to the minimum width for
    8.8 um.

``clk_tree_1_0_0_0_1_net`` and ``hclk_host_1_net`` (2230 to 2275, 555 to 561 um)
    Two tree inverters and the hclk repeater ``hclk_host_2`` were placed by
    the tree inside ``u_bs_ram2`` and legalized against its top edge
    (553.2 um). The SRAM keeps met4 out, so both nets ran along its edge on
    met3 (11.5 and 10.3 um).

Fix
---

``flow/trunk_sites.tcl`` runs in the tree stage after the trunk is built. It
gives each cell that a trunk net reaches (1,019 cells: the trunk's buffers
and inverters, the taps, the first-level gates and the leaf drivers) the
nearest site within four rows and 48 sites on which each of its trunk pins
has a met4 track, over the pin or within 1.4 um of it. That track must be
2.8 um or more from a strap's centre and 3.2 um or more from the column of
any other trunk net within 12 um in y. The cell is then held FIRM while the
other cells are legalized round it, with two sites kept clear between trunk
cells. Cells that the tree put over an SRAM find a site after the legalizer
has moved them out, in a second pass over 20 rows. The trunk's own buffers
now keep the 50 um from the SRAMs that the other clock cells keep, so no
trunk cell is legalized against an SRAM's edge. The cells keep their sites
through every later stage (``dont_touch``).

Trials
------

======= ============================================================== ============== ===================== ===============
Trial   Change                                                         Trunk stage    Final                 Setup / hold
======= ============================================================== ============== ===================== ===============
rel4    release 1.1                                                    9 pieces,      9 pieces              +0.06 / +0.14
                                                                       5 nets
s1      sites, first pass only                                         stopped        not routed            not routed
s2      sites in two passes, trunk buffers 50 um from the SRAMs        6 pieces,      6 pieces              +0.053 / +0.144
                                                                       3 nets
t3      s2 and 7.0 um between any two nets' columns within 3 um in y   14 pieces      not routed            not routed
t3b     s2 and 7.0 um between the input and output columns of a cell   8 pieces       not routed            not routed
t4      s2 and taps of loads within 120 um in place of 200 (264 taps)  8 pieces       not routed            not routed
======= ============================================================== ============== ===================== ===============

Setup and hold are the flow's own figures at the end of the final stage.
Trial s1 stopped in the tree stage, whose placement check found 317 trunk
cells placed over tap cells, since its sites did not yet avoid fixed cells.
Run s2's tree stage logged::

    trunk_sites: 1003 of 1019 cells of the trunk placed, 1002 moved (mean 2.0 um, largest 20.1 um), 16 without a site
    trunk_sites: 16 of 16 cells of the trunk placed, 5 moved (mean 0.1 um, largest 0.5 um), 0 without a site

and its routed design has no router violation (``make check-routed``).

The trials show that the router's result at one place turns on the whole
trunk. Trial t4 gave the crowd in ``u_intra`` more taps and cleared it, and
trial t3b cleared the tap of ``clk_tap_11_1_net``, but each left new pieces
elsewhere, mostly met5 at the minimum width in the strip above the north
SRAMs. Run s2 has the fewest, so it was kept.

What is left
------------

The trunk report of run s2 lists 6 pieces on 3 of 301 nets, 100.6 um in all,
the same on the trunk stage's DEF and the final DEF, and so does run r12b's. The pictures
``trunk_place_clk_tap_11_1_1474_574.png``,
``trunk_place_clk_tap_15_1_1287_1028.png`` and
``trunk_place_clk_tree_1_1_1_0_0_2596_1405.png`` show them.

- ``clk_tap_11_1_net`` at (1513.6, 613.7): the tap's input arrives on met5
  from the west at the height of the tap and the output leaves east on met5
  at the same height. The two via pads meet end to end, and the router
  narrowed the output there (6.7 um of met5, 9.5 um of met4).
- ``clk_tap_15_1_net``: gate ``u_cell_copy_9`` lies under the met5 wire of
  ``clk_tap_15_0_net``. The router joined it to its own net's met5, 48.5 um
  to the north, by met2 beside its own met4 column, and the redraw cannot
  lift that piece, because the net's own wire stands too near. A 19.0 um
  met2 piece leaves the tap's output northward 1.2 um beside the met4
  column of the tap's input, and a 10.5 um one reaches gate
  ``u_cell_copy_28``.
- ``clk_tree_1_1_1_0_0_net`` at (2636.3, 1445.3): 6.4 um of met3 at the tree
  node near (2600, 1450), where three tree inverters and four gates of
  ``u_wb`` meet.

Each trunk net is held to met4 and met5 for the router. At each of these
places its log says that nets miss the layers they were given, and the met4
and met5 pieces are written at the minimum width although tapering is
switched off for the trunk (``tools/README.rst``, section Tapering of the
trunk). The row ``trunk_report`` in ``signoff/pending`` gives the figures.

Not checked: trials t3, t3b and t4 were not routed, so their timing is not
known. A placement blockage that moves with each trunk cell was not tried,
and the gates of one tap were spread only by trial t4's smaller taps.

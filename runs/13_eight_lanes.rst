Eight lanes, and a routing lane along the east column
=====================================================

Lane count
----------

Three lanes missed the 460 cycles per coded MB that the specification allows
them. After three attempts at the schedule (plan, section MB schedule) the
workload run gave 512 cycles at three lanes. The same RTL (commits ee35db5
and fad19fb, which differ only in the default) gave these figures in bench run
workload, and ``make unit-cells`` these synthesized cells:

====== ========= ===== ==================
LANES  Coded MB  Limit Standard cells
====== ========= ===== ==================
3      512       460   106,435
4      462       400   not synthesized
5 to 7 436       400   not synthesized
8      398       400   120,289
9      370       400   122,123
====== ========= ===== ==================

Eight lanes are the count nearest the planned 85,000 cells that meets its own
limit, so ``LANES`` is 8 by default (commit fad19fb). The workload run now
fails above the limit of the lane count built, and at five lanes it fails
with 436 cycles. The locked goal of 460 cycles holds for three lanes only and
is listed in ``signoff/pending`` as ``coded_mb_limit``.

Detours along the east column
-----------------------------

The eight-lane layout of commit 9b5f987 (4 threads, run to the route stage,
setup -0.52 ns there) had 42 nets routed longer than twice their span plus
100 um, and the worst ones all ran along the west edges of u_wb_ram and
u_coef_ram::

    net9971   span 390 um, wire 1,515 um, from (2,505, 1,854)
    net30348  span 568 um, wire 1,570 um, from (2,505, 1,845)
    net26120  span 626 um, wire 1,534 um, from (2,505, 1,479)

The two macros stand one over the other against the east core edge, a wall of
900 um. Every net between the north band's east half (the writeback stream
ports and u_wb) and the core passes it on the west side, where the macros'
port 0 control and address pins also need the vertical tracks, and the placer
put repair buffers and wrapper logic right up to the keep-outs. The router's
congestion report of the first global route lists 1,651 gcells over the
capacity left after the flow's adjustment (worst 153%), and its map
(``runs/venc_congestion_before.png``) shows them in a band that ends at the
mouth of the channel between the two macros, beside the dense u_recon cluster::

    [INFO GRT-9010] 1889 gcell edges exceed the adjusted capacity by 2161 tracks; all have free tracks.

The same channel had given detours of up to 1.9 mm at nine lanes (run 10,
trials r3, r5 and r7).

Fix
---

Commit 85815d9 keeps a routing lane of 40 um free of cells along the column's
west edges (a hard placement blockage, with its taps taken out) and places at
a target density of 0.50 in place of 0.55, which thins the u_recon cluster. The
line-above SRAMs are turned so that their read ports face u_intra (above_y
MX, above_c R0). Each trial below is the whole flow at eight lanes with the
line-above SRAMs turned, 4 threads, read in the final stage's summary:

======= ======= ====== ====== ======= ==================
Density Lane    Setup  Hold   Detours clk insertion (ns)
======= ======= ====== ====== ======= ==================
0.55    none    -0.175 +0.031 42      not read
0.50    none    -0.080 +0.139 26      not read
0.55    40 um   -0.425 +0.138 10      not read
0.50    40 um   +0.079 +0.141 7       2.961 to 4.360
======= ======= ====== ====== ======= ==================

Detours count nets of up to four pins routed longer than twice their span plus
100 um, read from the route stage's database. In the kept trial the router
reported 1,241 gcells over the adjusted capacity (worst 146%), with few left
at the column's edge::

    [INFO GRT-9010] 1293 gcell edges exceed the adjusted capacity by 1452 tracks; all have free tracks.

The congestion map of the final layout is ``runs/venc_congestion.png``. The
band under u_above_y_ram, in the u_intra cluster, stays in both maps. At three lanes a wider channel between
the two macros (108 um, by moving u_coef_ram down to the corridor's escape)
was tried first: the final stage gave setup -0.817 ns against +0.051 ns
without it, so it was not kept.

Not checked
-----------

The density and the lane were judged on one placement each. The congestion
map shows only the gcells that the router reports over the adjusted capacity;
it reports no usage below that.

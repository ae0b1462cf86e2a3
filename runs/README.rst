Runs
====

Each row is a run of the flow that decided something; its record beside this
file gives the report lines, the diagnosis and the fix. Setup and hold are
the flow's own figures on extracted wires at the aged slow and the fast
corner, in the functional mode, unless the record names sign-off. SRAM
timing rests on their typical view and is an estimate.

==== ============================ ============= ========== ========== ========= ============= ========== ==========
Run  Record                       Stage reached WNS (ns)   TNS (ns)   Hold (ns) GR overflow   DRC        Area (um2)
==== ============================ ============= ========== ========== ========= ============= ========== ==========
01   ``01_early_placed.rst``      placement     not timed  not timed  not timed not routed    not routed 4,632,141
02   ``02_first_full_flow.rst``   final         -9.70      -456.6     +0.12     0             0          4,632,141
==== ============================ ============= ========== ========== ========= ============= ========== ==========

Area is the design area of cells, taps and SRAMs in the final stage; the
core is 7,967,867 um2. ``venc_floorplan.png`` shows the floorplan with its
power grid (met4 vertical, met5 horizontal straps) from the power grid stage
of run 02.

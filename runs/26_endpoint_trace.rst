Endpoints of the rerouted layout
================================

Run rel3 of the record Release 1.1 timed 96,025 endpoints against run
full13's 96,024, and 734 of them under an exception against 732, with no
change of constraints. This record traces the difference to one open output
of an antenna load gate on a scan input net.

Run trace1 is ``make final THREADS=8`` of commit 4f935c0 in a clean working
copy with an empty build folder, which rebuilt run full13's layout. Its
flow's final setup and hold were +0.066 and +0.146 ns, as run full13's, and
``make clock-report`` on it gave clk 3.062 to 4.332 ns and hclk 2.305 to
3.463 ns, the figures of runs full13 and rel2. The layout of run rel3 was
read from the build of run rel4, which repeats it.

How the endpoints are counted
-----------------------------

Sign-off times the functional mode (test pins held low) and the scan shift
mode at the aged slow corner. In run rel4's timing output each mode lists
the pins that end a setup path, 49,216 in the functional mode and 46,809 in
shift, which make 96,025. Each path exception has a line with the count of
endpoints that it reaches, and those counts sum to 734: 10, 10, 8, 9, 9,
118, 118, 113 and 113 for the nine exceptions of the functional mode, and
108 and 118 for the two of shift. An endpoint that two exceptions reach
counts twice.

``make endpoint-list`` (``flow/scripts/endpoint_list.tcl``) reads a final
DEF and its extracted wires in OpenROAD with the aged slow Liberty and each
mode's SDC as sign-off reads them. It holds the exceptions back while the
SDC is read, applies the delay limits, finds the endpoints that each
exception's own points reach, applies the false paths and lists every
endpoint of a setup path with its check, clocks and exceptions. On both
layouts it gives sign-off's figures exactly:

========================================== =============== ==============
Figure                                     full13 (trace1) rel3 (rel4)
========================================== =============== ==============
Timed endpoints, functional mode           49,215          49,216
Timed endpoints, scan shift mode           46,809          46,809
Reach of the scan_in bound, each line      9               10
Reach of every other exception             unchanged       unchanged
Timed endpoints in all                     96,024          96,025
Excepted endpoints in all                  732             734
========================================== =============== ==============

Cause
-----

The two lists of the shift mode are the same. Those of the functional mode
differ in three lines::

    < antload42/X  path_delay ->-  venc_func.sdc:76,venc_func.sdc:77
    ---
    > antload140/X  path_delay ->-  venc_func.sdc:76,venc_func.sdc:77
    > antload146/X  path_delay ->-  venc_func.sdc:76,venc_func.sdc:77

The route stage's antenna repair puts a buf_1 with its output left open on
some long nets in place of many diodes (86 such load gates on both layouts
after the route stage, 88 and 87 in the final layouts). An open output is an
endpoint of the timer without a check or a clock, so it is timed only where
a delay limit reaches it. In sign-off's functional mode ``scan_in`` has no
clock and is bounded by ``set_max_delay 9.6 -from [get_ports {scan_in[*]}]``
with a hold false path beside it (``constraints/venc_func.sdc``, lines 76
and 77). That bound therefore times the open output of every load gate on
a scan input's net, and each such output counts once as timed and twice as
excepted. On run full13's layout the route stage put one load gate on the
net of ``scan_in[5]`` (antload42, beside the scan input of chain 5's head
``u_intra.edge_bottom_y[60]``). On the rerouted layout it put one on that
net (antload140) and one on the net of ``scan_in[6]`` (antload146, beside
chain 6's head ``u_intra.i4_job_pred[27]``). The two layouts differ from
the trunk stage on, so the global route that the antenna repair works from
differs too. Why the repair chose a load gate on that net was not traced
further. Run rel4's sign-off lists both outputs as timed and counts them
under the bound (its timing output of the functional mode, paths shortened)::

    covers  set_max_delay  constraints/venc_func.sdc:76  10
    covers  set_false_path  constraints/venc_func.sdc:77  10
    timed  antload146/X
    timed  antload140/X

The path reads::

    Startpoint: scan_in[6] (input port)
    Endpoint: antload146/X (internal path endpoint)
       0.03    0.03 ^ scan_in[6] (in)
       0.35    0.38 ^ port_buffer60572/X (sky130_fd_sc_hd__buf_4)
       ...
       0.67    2.17 ^ load_slew35404/X (sky130_fd_sc_hd__buf_8)
       0.28    2.45 ^ antload146/X (sky130_fd_sc_hd__buf_1)
       9.60    9.60   max_delay
               7.15   slack (MET)

The scan_in bound was written for the scan inputs of the eight chain heads,
which no flop takes while scan enable is low. It now also times pins that
check nothing, and their count follows the router. The bound on ``rst_n``
(lines 96 and 97) also reaches three pins that check nothing, on both
layouts: the A1 inputs of the reset synchronizers' bypass multiplexers
(``_5097_``, ``u_host.u_core._017_`` and ``u_host.u_regs._0843_``), where
scan mode, held at 0 on their select, stops the path.

Proposed constraint
-------------------

Both bounds can end at the pins that they were written for, every
register's and SRAM's data, scan and reset inputs::

    set_max_delay 9.6 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [all_registers -data_pins]
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [all_registers -data_pins]
    set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins]
    set_false_path -hold -from [get_ports rst_n] -to [all_registers -data_pins]

On the rel3 layout ``all_registers -data_pins`` holds 71,130 pins (D, SCD
and SCE of every flop, RESET_B and SET_B, and the SRAMs' inputs). With
these four lines in a copy of the functional SDC, ``flow/scripts/endpoint_list.tcl``
gave the same list on both layouts (the shift mode's SDC is unchanged):

========================================== =============== ==============
Figure, narrowed bounds                    full13 (trace1) rel3 (rel4)
========================================== =============== ==============
Reach of the scan_in bound, each line      8               8
Reach of the rst_n bound, each line        6               6
Timed endpoints in all                     96,020          96,020
Excepted endpoints in all                  724             724
========================================== =============== ==============

The two lines of the scan_in bound are now in ``constraints/venc_func.sdc``.
Only sign-off reads them, since the flow times scan_in as a chain input with
the test pins free, so the layout does not change with them. The rst_n bound
was narrowed too in run r12, a whole flow from synthesis, and there it moved
the placement, because the flow does read that bound and times the reset
bypass with scan mode free. That layout's trunk report listed 16 exceptions
against 6. The rst_n bound was therefore kept as it was. Its three extra
pins are the same on every layout traced, check nothing in sign-off and did
not change the count. The new bound changes the figures that sign-off's
record holds, so it came with the recorded sign-off of release 1.2
(``runs/28_release_1_2.rst``).

What was not checked
--------------------

Sign-off was not run in this trace, neither on the two layouts nor with the
narrowed bounds. Its figures above are read from run rel4's output and from
the recorded figures of commit 4f935c0. The endpoint list reads the aged
slow corner only, as sign-off counts it. The other load gates with an open
output were not examined one by one; their outputs are untimed on both
layouts.

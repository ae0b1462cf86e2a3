Early sign-off on the first placement
=====================================

The first placement of the full netlist (131,352 cells, 19,510 registers,
flops swapped and stitched into eight chains) was given to the sign-off's
early run, which holds the constraints and the taps to the specification
before routing. It ran as ``make early`` on ``build/flow/5_scan_stitch.def``.

Findings
--------

Three checks failed::

    FAIL  exceptions   2 of 3 items passed
          fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at constraints/venc_func.sdc:75
    FAIL  constrained  18 of 19 items passed
          fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], ...
    FAIL  sdc          22 of 23 items passed
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

Diagnosis
---------

The functional SDC false-pathed ``scan_out`` but gave it no output delay, so
the outputs were unconstrained and the false path matched no timed path. The
scan inputs had input delays in the functional mode, for which the locked
limits give no port budget.

Fix
---

In sign-off's functional mode (scan enable held low) ``scan_in`` is now
bounded like an asynchronous input, by ``set_max_delay 9.6
-ignore_clock_latency`` with no hold check, and ``scan_out`` has an output
delay against ``clk`` ahead of its false path. The flow, which leaves the test
pins free, still times ``scan_in`` against the clock of each chain's first
flop, so that the scan paths get their hold repair.

======================= ============ ===========
Figure                  Before       After
======================= ============ ===========
Checks passed           2            5 (all that an early run judges)
Verdict                 SIGNOFF FAIL SIGNOFF PARTIAL
Exceptions              9            11
Timed endpoints         84,719       84,719
======================= ============ ===========

Not judged by an early run: slack, clocks, parasitics and everything after
routing.

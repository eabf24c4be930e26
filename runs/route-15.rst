route-15: both chips' last stages again, from commit d2f3fb6
=============================================================

A fresh clone of commit d2f3fb6, with its ``build`` a link to a copy of run
route-14's build folder and every tracked file dated 2026-01-01, so that the
stage checksums alone decide what runs, ran::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 SIGNOFF_ALONE_JOBS=14

The RTL, constraints and every stage up to the routed repair round are those
of route-14 (commit e63518a), whose checksums match, so the run began with
the frozen chip's two last rounds. It carries the link steps' floor of
0.07 ns (run link-3), the pixel test clock leg (``flow/last_test_leg.tcl``,
run leg-1), the ECO's clock-gate hookup and net names (f51f40a, 784ef05),
and the crossing entry of 3e39925. ``signoff`` was version 1.6d. A first
start at b01f667 stopped in route_pass's capture session: the leg's
buffers had been taken into the session's snapshot, were locked with the
routed cells, and the legalization check failed (DPL-0033); d2f3fb6 takes
them after the snapshot. CI at 4af6992 ran beside the run at the lowest
priority and passed in 1,730 s.

Times: the last rounds 08:31 to about 10:15; the frozen chip's sign-off
(``-j 6``) beside the ECO build from then to 11:51; the ECO build to about 14:30, when it stopped
(below).

The flow
--------

- route_pass's capture session put four ``sg13g2_buf_2`` in front of the
  pixel mux's test input: the pixel registers moved from 2.942 to 3.405 ns
  (earliest) in the flow's view, 0.818 ns below the mean of every register,
  and ``vid_clk``'s test-mode output slack from 0.7585 to 0.2707 ns.
- route_pass's link steps: the link into ``u_spi/count[1]`` moved up its
  chain (+0.587 ns) and its last delay cell became an
  ``sg13g2_dlygate4sd2_1`` (+0.348 ns, hold 0.0767 ns at fast above the
  floor of 0.07), ending at +0.024 ns in the flow's view; route_last listed
  it at +0.069 ns and made no step.

Frozen chip
-----------

::

  SIGNOFF FAIL oystercatcher (not signed off): 26 passed; failed: slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``slack`` and ``clocks`` fail only on their pending rows, each "nothing
fails under the pending row ...: remove the row": every item of both
checks passes. The rows are removed after the run.

.. list-table::
   :header-rows: 1

   * - item
     - route-14
     - route-15
   * - func setup at slow
     - -0.123 ns (the link into ``u_spi/count[1]``)
     - +0.1725 ns at the same link; next +0.236 ns (``u_fifo_b/store[4][35]`` SCD)
   * - hold, worst
     - +0.021 ns (fast, shift and capture)
     - +0.0215 ns (fast, shift and capture); func +0.096 / +0.074 / +0.046 ns
   * - test-mode ``vid_clk`` output at slow
     - +0.759 ns
     - +0.307 ns
   * - capture port skew at slow
     - 1.2096 ns against 1.2
     - met (earliest capture register 3.159 ns, ``u_spi``; latest 4.598 ns)
   * - crossings, LVS, DRC, IR, power
     - 17 of 18; clean; no marker; 0.439%; 73.25 mW
     - 19 of 19; clean (26 of 26); pass; pass; 73.26 mW
   * - the bond pads' layer row (``tool:``)
     - open
     - open, the same 72 pad pins

Own checks: scan shift, four-state, pad list, grid current density and
extraction names pass. The clock report fails: ``core_clk`` skew 0.596 ns
at slow (3.916 to 4.512 ns) and 0.526 ns at fast against 0.4, and macro
leads 0.396 ns at slow (``u_window_b/u_sram0`` A_CLK) and 0.271 to
0.489 ns at fast outside 0.5 to 1.1. The floorplan check fails on the
receive strip, 53.7% placed, as in route-14.

ECO chip
--------

The ECO stage placed the patch (1,355 cells added, 110 removed, 69 resized,
18 of 65,825 frozen standard cells moved), and both new clock gates joined
``clkdelay_net_1300`` with their 64 registers at 4.405 ns at slow in the
ECO session's view, against the peers' 4.400 ns. The repair round and two
last rounds ran; the third round's reroute stopped at the start of
detailed routing with DRT-0352 (input route guides are congested), twice,
so no ECO chip was written and its sign-off read no chip (SIGNOFF FAIL, 6
passed). The ECO chip of this run is not built; its rows stay open.

With the two rows removed, ``signoff run signoff/oystercatcher.toml --only
slack,clocks -j 12 --out build/signoff/frozen-recheck`` on the same chip
passes slack 57 of 57 and clocks 24 of 24 (setup +0.17253 ns, hold
+0.021473 ns).

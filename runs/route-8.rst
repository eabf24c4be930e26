route-8: one uninterrupted make signoff at commit db7bb34
=========================================================

A fresh clone of commit db7bb34, placed beside the locked limits, with its
``build`` a link to an empty folder, ran from start to end without a stop::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8

It is the first full run with the last round (run route-7), the tree-stage
changes of run cts-3 and the pixel mux buffer held FIRM through the tree
stage (run cts-4). ``signoff`` was version 1.6d. A first start at commit
b663b93 was stopped in placement after 8 minutes, when the four test-mode
``vid_clk`` rows were taken out of ``signoff/pending`` (commit db7bb34,
which changes nothing else), and the clone was made again with an empty
build folder.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 03:22 to 04:20 (58 min)
     - flow variant ``base``
   * - routed repair round
     - 04:20 to 04:43 (23 min)
     - ``route_repair``
   * - last round
     - 04:43 to 05:04 (21 min)
     - ``route_last``, the frozen chip
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 05:04 to 06:08 (64 min)
     - SIGNOFF FAIL, 27 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round, three last rounds, seal ring and fill (8 threads)
     - 05:04 to 06:44 (100 min)
     - ``eco_last``
   * - own checks, ECO checks
     - 06:44 to 06:52
     - see below
   * - ECO chip's sign-off (``-j 8``)
     - 06:52 to 07:55 (63 min, 61 of them until DRC ended)
     - SIGNOFF OPEN, 29 passed

``make signoff`` ended at 07:55 (4 h 33 min after it began) with an error,
since the frozen chip's run failed::

  frozen: SIGNOFF FAIL oystercatcher (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record (exit 1)
  eco: SIGNOFF OPEN oystercatcher_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record (exit 0)

The machine also ran trials of the tree stage (run cts-4) and of a second
last round at four threads during this run, in build folders of their own.

Frozen chip
-----------

::

  SIGNOFF FAIL oystercatcher (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

One item is not under a row: func setup at slow misses at one endpoint,
window A's ``rd_data[50]``, by 0.166 ns. Everything that the tree-stage
changes and the last round aimed at is met.

.. list-table::
   :header-rows: 1

   * - item
     - release-2 (b41944f)
     - route-8
   * - func setup at slow
     - -0.155 ns at ``u_merge/next_seq[15]`` (2 endpoints)
     - -0.166 ns at ``u_window_a/rd_data[50]`` (1 of 17,649 endpoints),
       from ``capture_macro[1]``
   * - func hold, slow / typical / fast
     - -0.049 / -0.005 / -0.004 ns
     - +0.069 / +0.058 / +0.050 ns
   * - test-mode ``vid_clk`` output at slow
     - -0.413 ns
     - +0.382 ns (shift and capture)
   * - test-mode hold, slow / typical / fast
     - -0.049 ns at slow
     - +0.046 / +0.036 / +0.004 ns
   * - test-mode port skew at slow
     - 1.622 ns (shift), 1.63 ns (capture)
     - 0.955 ns (shift), 0.957 ns (capture), against 1.2
   * - clock slew at typical
     - 167 ps at 5 pins
     - 70 ps, no pin over 150
   * - electrical
     - 1 slew pin, 6 clock nets over the fanout limit
     - no slew, capacitance or fanout pin at any corner or mode
   * - routing
     - the bond pads' ``tool:`` row
     - the same (open under its row)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.450%, 72.59 mW
     - 0 markers (863 rules), clean (26 of 26), 0.475% on VDD and 0.383% on
       VSS, 72.66 mW
   * - cells, wire
     - 38,791 synthesized; 5.74 m
     - 38,791 synthesized (35,712 without buffers and ties); 5.73 m
   * - bench, coverage, mutants, gatesim
     - 17 of 17; 99.1%; 29 of 30
     - 17 of 17; 99.1% of lines, 99.1% of branches; 29 of 30 (19 of 20 in
       control); gatesim 20 of 20

The missed path: ``capture_macro[1]`` (an ``sg13g2_sdfrbpq_2``) drives
374 fF at 1.19 ns of slew, two ``sg13g2_buf_1`` fanout buffers follow, and
an ``sg13g2_a21oi_2`` drives 306 fF at 1.99 ns of slew (1.58 ns) before the
read data's ``a22oi``. The last round's own view, on the extraction of the
routed repair round, had this endpoint as its worst (-0.061 ns) and ended
at +0.27 ns (setup repair with 0.4 ns of margin: 11 buffers, 8 resized, 11
pin swaps, after 33 nets buffered for their extracted load). The reroute
of the nets that it changed then made the path 0.43 ns slower than that
view. One round reads one extraction and changes it; the ECO chip's rounds
run three times for this reason (run eco-5). The frozen chip's round now
runs twice (flow variant ``route_pass``, then ``route_last``), at a later
commit.

Own checks (``make own-checks``) on the frozen chip: scan shift PASS
(eight chains of 1,036 to 1,038 flops, 1,294 shift cycles), four-state
PASS, pad list PASS, grid current density PASS; floorplan FAIL on
utilization alone (55.29%; the receive strip passes at 49.5%, 50.6% in
release-2); clock report FAIL (``core_clk`` skew 1.047 ns at slow and
0.652 ns at fast; clock pin slew met at both corners; macro leads 0.623 to
1.000 ns at slow, all inside 0.5 to 1.1, and 0.283 to 0.416 ns at fast,
none inside).

ECO chip
--------

::

  SIGNOFF OPEN oystercatcher_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Only the bond pads' ``tool:`` row is open. The ECO build placed the
patched netlist's difference (1,696 cells added, 339 removed, 95 resized,
28 of 58,568 frozen cells moved at placement) and ran the repair round and
three last rounds.

.. list-table::
   :header-rows: 1

   * - item
     - release-2
     - route-8
   * - frozen cells in place (``scripts/eco_check.tcl``)
     - 59,572 of 59,957 (99.36%)
     - 59,431 of 59,821 (99.35%); 50 moved, 340 removed, 140 resized,
       1,944 added; 12 macros and 373 pad cells in place
   * - latency (``scripts/eco_latency.sh``)
     - 7 core cycles
     - 7 core cycles (limit 7)
   * - func setup at slow
     - +0.084 ns
     - +0.221 ns
   * - hold, worst over corners and modes
     - -0.071 ns (test modes, one scan link)
     - +0.006 ns at fast (func and test modes)
   * - test-mode ``vid_clk`` output, port skew
     - -0.401 ns; 1.661 ns
     - +0.371 ns; 0.972 ns (shift), 1.063 ns (capture)
   * - clock slew at typical, electrical
     - 171 ps; 6 clock nets over the fanout limit
     - 104 ps; no pin over
   * - DRC, LVS, IR drop, power, wire
     - 0 markers, clean, 0.457%, 73.52 mW, 6.06 m
     - 0 markers, clean, 0.483% on VDD, 73.61 mW, 6.03 m
   * - equiv, rtl, frozen, gatesim, bench, mutants, coverage
     - pass
     - pass (gatesim 22 of 22, bench 18 of 18)

``--record`` wrote both configurations' figures (14 each) to the clone's
``runs/signoff.csv``, which the repository now carries. The pictures in
``doc/images`` were drawn from this run's chips with ``flow/save_images.tcl``
(the commands of ``make final-image`` and ``make eco-image``).

What this run settles and what it does not
------------------------------------------

The ECO chip of a full run from a clean checkout ends SIGNOFF OPEN with
the ``tool:`` row alone for the first time. The frozen chip misses by one
endpoint, which its single last round left, and the own clock report and
the utilization stay open on both. The flow after db7bb34 runs the frozen
chip's last round twice and changes the tree stage (run cts-4); no full run
has those yet.

A second last round on this chip
--------------------------------

The commands of ``flow/last.mk`` ran once more on a copy of this run's
frozen chip (as flow variant ``route_pass`` in a build folder of its own,
four threads), that is, the second of the two rounds that ``make
route-last`` now runs, and ``signoff run signoff/oystercatcher.toml --only
slack,clocks,electrical`` read the result:

- the round's own view began at -0.17 ns (sign-off read -0.166 ns on the
  same chip), buffered 7 nets for their extracted load and ended at
  +0.28 ns;
- sign-off: ``slack`` 57 of 57 items passed, func setup at slow +0.239 ns,
  worst hold +0.009 ns; ``clocks`` 24 of 24; ``electrical`` passed.

DRC, LVS, power and the other checks did not run on that chip.

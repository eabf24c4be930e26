route-8: one uninterrupted make signoff at commit db7bb34
========================================================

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
   * - ECO build (8 threads)
     - 05:04 to ECO_END
     - ECO_RESULT
   * - own checks, ECO checks, ECO chip's sign-off (``-j 8``)
     - ECO_SIGNOFF_TIMES
     - ECO_VERDICT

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

``--record`` wrote the frozen chip's 14 figures to the clone's
``runs/signoff.csv``, which the repository now carries.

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

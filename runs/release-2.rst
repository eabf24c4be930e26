release-2: one uninterrupted make signoff at commit b41944f
===========================================================

A fresh clone of commit b41944f, placed beside the locked limits, with its
``build`` a link to an empty folder, ran from start to end without a stop::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8 RELEASE=1

It built the frozen chip from the RTL, signed it off beside the ECO build,
ran the project's own checks and the ECO checks, signed off the ECO chip,
and then ran ``signoff run --release`` on both configurations. Nothing ran
by hand between its steps. ``signoff`` was version 1.6d. The flow of this
commit is the one of runs route-6 and eco-5 (the frozen chip's routed repair
round, the ECO chip with its repair round and three rounds of the last
stage); ``make signoff`` only gained ``SIGNOFF_ALONE_JOBS``, the ``-j`` of
the runs that go alone.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 20:18 to 21:12 (54 min)
     - flow variant ``base``
   * - routed repair round, test modes, reroute, seal ring and fill
     - 21:13 to 21:35 (22 min)
     - the frozen chip (``route_repair``)
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 21:35 to 22:37 (62 min)
     - SIGNOFF OPEN, 25 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round, three last rounds, seal ring and fill (8 threads)
     - 21:35 to 23:02 (87 min)
     - ``eco_last``; ``eco_netlist.py --check``: 29,159 inputs compared, 0
       different
   * - own checks, ECO checks
     - to 23:12
     - see below
   * - ECO chip's sign-off (``-j 8``)
     - 23:12 to 00:13 (61 min, 63 of them in DRC)
     - SIGNOFF OPEN, 26 passed
   * - frozen chip's release run (``-j 8``)
     - 00:13 to 00:51 (38 min)
     - SIGNOFF FAIL, 26 passed
   * - ECO chip's release run (``-j 8``)
     - 00:51 to 01:29 (38 min)
     - SIGNOFF FAIL, 27 passed

The machine also ran the trials of run route-7 and of the tree-stage
changes at four and eight threads during this run; they share no files
with it.

Frozen chip
-----------

::

  SIGNOFF OPEN oystercatcher (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run route-6's: the flow repeats at a fixed thread count,
and ``--record`` left ``runs/signoff.csv`` unchanged. Every item that failed
lies under a row of ``signoff/pending`` at this commit.

.. list-table::
   :header-rows: 1

   * - item
     - release-2
   * - func setup at slow
     - -0.155 ns, ``u_merge/next_seq[2]`` to ``next_seq[15]`` (2 of 17,640
       endpoints, -0.180 ns in all); scan-in links met
   * - func hold, slow / typical / fast
     - -0.049 / -0.005 / -0.004 ns, window A tag flops (one endpoint each)
   * - shift and capture
     - ``vid_clk`` output -0.413 ns at slow; hold the func row's tag flops
       (-0.049 ns at slow)
   * - clock slew at typical, test-mode port skew
     - 167 ps at 5 of 8,295 pins; 1.622 ns (shift), 1.63 ns (capture)
   * - electrical
     - 1 slew pin (line-buffer ``A_DIN[17]``, 0.603 ns against 0.595), 6
       clock nets over the fanout limit
   * - routing
     - the 72 bond-pad pins on TopMetal2 (``tool:`` row, tried again)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean (26 of 26), 0.450% (5.41 mV), 72.59 mW
   * - cells, utilization, wire
     - 38,791 synthesized, 59,957 placed; 55.33%; 5.74 m
   * - bench, coverage, mutants
     - 17 of 17; 99.1% of lines and branches; 29 of 30

Own checks (``make own-checks``): scan shift PASS (eight chains of 1,036 to
1,038 flops, 1,294 shift cycles), four-state PASS, pad list PASS, grid
current density PASS; floorplan FAIL (utilization 55.33%, receive strip
50.6%) and clock report FAIL (core_clk skew 0.872 ns at slow and 0.507 ns
at fast, pin slew 0.191 ns at slow, window B's centre macro leads 1.187 and
1.183 ns), each on its row.

ECO chip
--------

::

  SIGNOFF OPEN oystercatcher_eco (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Every figure equals run eco-5's third round.

.. list-table::
   :header-rows: 1

   * - item
     - release-2
   * - frozen cells in place (``scripts/eco_check.tcl``)
     - 59,572 of 59,957 (99.36%); 46 moved, 339 removed, 153 resized,
       1,951 added; 12 macros and 373 pad cells in place
   * - latency (``scripts/eco_latency.sh``)
     - 7 core cycles at most (limit 7)
   * - equiv, rtl, frozen, gatesim, mutants, coverage
     - pass (gatesim 22 of 22, bench 18 of 18)
   * - func setup at slow
     - +0.084 ns
   * - func hold, slow / typical / fast
     - +0.067 / +0.075 / +0.020 ns
   * - shift and capture
     - ``vid_clk`` output -0.401 ns; hold -0.071 / -0.066 / -0.021 ns at
       one window A scan link (``u_merge/look_stamp_a[16]`` to
       ``u_window_a/tags[423]`` SCD)
   * - clock slew, port skew, electrical
     - 171 ps at 5 pins; 1.661 ns; 6 clock nets over the fanout limit, no
       slew or capacitance pin
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.457%, 73.52 mW
   * - routing
     - the bond pads' ``tool:`` row

Release runs
------------

``make signoff`` ended at 01:29 (5 h 11 min after it began) and printed::

  frozen: SIGNOFF OPEN oystercatcher (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record (exit 0)
  eco: SIGNOFF OPEN oystercatcher_eco (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record (exit 0)
  frozen-release: SIGNOFF FAIL oystercatcher (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults (exit 1)
  eco-release: SIGNOFF FAIL oystercatcher_eco (not signed off): 27 passed; failed: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults (exit 1)
  make: *** [Makefile:219: signoff] Error 1

The release bar allows nothing open, so each release run fails on exactly
the groups that the plain run left open under rows; every other check
passes, ``record`` among them (16 of 16 figures of each configuration
within its tolerance of ``runs/signoff.csv``). In release mode the kit's
extra DRC rules are left out above 10,000 cells, which is why these runs
took 38 minutes where the plain runs took about an hour. ``make signoff``
exits with an error, as it must when a run fails.

``make handoff`` then built the hand-off views from this ECO chip in the
same clone.

What this run settles and what it does not
-----------------------------------------

One ``make signoff`` from a clean checkout at one commit built and judged
both chips, which no earlier run did (release-1 lost its sign-off runs).
Neither chip is signed off: both end SIGNOFF OPEN with the rows listed in
``doc/open_rows.rst`` at this commit. The last round of run route-7 and
the rows that it removes came after this commit and are not in this run.

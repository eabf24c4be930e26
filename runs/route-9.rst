route-9: one uninterrupted make signoff at commit 42f66e5
=========================================================

A fresh clone of commit 42f66e5, placed beside the locked limits, with its
``build`` a link to an empty folder, ran from start to end without a stop::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8

It is the first full run with the frozen chip's last round twice
(``route_pass``, then ``route_last``, commit 61eb7f7). Its tree stage is
route-8's (commit 42f66e5 put it back; run cts-4's stage waited for run
cts-5). ``signoff`` was version 1.6d.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 08:41 to 09:41 (60 min)
     - flow variant ``base``
   * - routed repair round
     - 09:42 to 10:00 (18 min)
     - ``route_repair``
   * - last round, twice
     - 10:05 to 10:36 (31 min)
     - ``route_pass``, then ``route_last``, the frozen chip
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 10:41 to 11:52 (71 min)
     - SIGNOFF OPEN, 28 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round, three last rounds, seal ring and fill (8 threads)
     - 10:41 to 12:35 (114 min)
     - ``eco_last``
   * - own checks, ECO checks
     - 12:35 to 12:42
     - see below
   * - ECO chip's sign-off (``-j 8``)
     - 12:42 to 13:46 (64 min, DRC to its end)
     - SIGNOFF OPEN, 29 passed

``make signoff`` ended at 13:46 (5 h 05 min after it began) with an error,
since the project's own checks failed (clock report and utilization,
below); both sign-off runs ended OPEN::

  frozen: SIGNOFF OPEN oystercatcher (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record (exit 0)
  eco: SIGNOFF OPEN oystercatcher_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record (exit 0)

The machine also ran a routed trial of the tree stage (run cts-5) and two
trials of the last round on a copy of this run's repair-round chip (below),
at four threads, in build folders of their own.

Frozen chip
-----------

::

  SIGNOFF OPEN oystercatcher (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

For the first time the frozen chip of a full run ends with only the bond
pads' ``tool:`` row open.

.. list-table::
   :header-rows: 1

   * - item
     - route-8 (db7bb34)
     - route-9
   * - func setup at slow
     - -0.166 ns at ``u_window_a/rd_data[50]`` (1 endpoint)
     - +0.239 ns, at receive B's scan-in link to ``u_spi/wr_data[2]`` SCD
   * - func hold, slow / typical / fast
     - +0.069 / +0.058 / +0.050 ns
     - +0.068 / +0.057 / +0.050 ns
   * - test-mode ``vid_clk`` output at slow
     - +0.382 ns
     - +0.382 ns (shift and capture)
   * - test-mode hold, slow / typical / fast
     - +0.046 / +0.036 / +0.004 ns
     - +0.068 / +0.035 / +0.009 ns (fast: ``rxa_data[0]`` to
       ``u_spi/wr_data[0]`` SCD)
   * - test-mode port skew at slow
     - 0.955 ns (shift), 0.957 ns (capture)
     - 0.957 ns (shift), 0.959 ns (capture), against 1.2
   * - clock slew at typical
     - 70 ps
     - 70 ps, no pin over 150
   * - electrical
     - no pin over
     - no slew, capacitance or fanout pin at any corner or mode (28 of 28)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.475% / 0.383%, 72.66 mW
     - 0 markers (863 rules), clean (26 of 26), 0.475% on VDD and 0.383% on
       VSS, 72.66 mW
   * - cells, area, wire
     - 38,791 synthesized; 55.29%; 5.73 m
     - 38,791 synthesized (35,712 without buffers and ties), 59,871
       placed, 1,094,045 um2 of cells, 55.30%; 5.73 m
   * - bench, coverage, gatesim
     - 17 of 17; 99.1%; 20 of 20
     - 17 of 17; 99.1% of lines and 99.1% of branches; 20 of 20
   * - mutants
     - 29 of 30 (19 of 20 in control)
     - 28 of 30 (19 of 20 in control)

The base chip and the routed repair round are those of route-8 (the same
content at every stage before the last round), and the second last round
gave the figures that a second round on a copy of route-8's frozen chip
had given (setup +0.239 ns).

Mutant 14 (``u_fifo_a.u_rd_gray_sync.stage`` never reset) was proved
equivalent in route-8 and left undecided in this run, so it counts as a
survivor; run bench-1 saw the same on a loaded machine. Mutants 12 and 91
survive as in every run since bench-1, which gives their reasons.

Own checks (``make own-checks``) on the frozen chip: scan shift PASS (eight
chains of 1,036 to 1,038 flops, 1,294 shift cycles), four-state PASS, pad
list PASS, grid current density PASS; floorplan FAIL on utilization alone
(55.30%; the receive strip passes at 49.6%); clock report FAIL
(``core_clk`` skew 1.048 ns at slow and 0.655 ns at fast; clock pin slew
met; macro leads 0.622 to 1.003 ns at slow, all inside 0.5 to 1.1, and
0.283 to 0.416 ns at fast, none inside).

ECO chip
--------

::

  SIGNOFF OPEN oystercatcher_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Only the bond pads' ``tool:`` row is open, as in route-8. The ECO build
placed the patched netlist's difference (1,700 cells added, 339 removed,
94 resized, 28 of 58,610 frozen cells moved at placement) and ran the
repair round and three last rounds.

.. list-table::
   :header-rows: 1

   * - item
     - route-8
     - route-9
   * - frozen cells in place (``scripts/eco_check.tcl``)
     - 59,431 of 59,821 (99.35%)
     - 59,488 of 59,871 (99.36%); 43 moved, 340 removed, 125 resized,
       1,894 added; 12 macros and 373 pad cells in place
   * - latency (``scripts/eco_latency.sh``)
     - 7 core cycles
     - 7 core cycles (limit 7)
   * - func setup at slow
     - +0.221 ns
     - +0.223 ns, at receive B's scan-in link to ``u_spi/wr_data[2]``
   * - hold, worst over corners and modes
     - +0.006 ns at fast
     - +0.003 ns at fast in every mode (``u_regs/clear_due[29]`` to
       ``g_counter[29].value[5]``)
   * - test-mode ``vid_clk`` output, port skew at slow
     - +0.371 ns; 0.972 ns (shift), 1.063 ns (capture)
     - +0.370 ns; 0.970 ns (shift), 1.082 ns (capture)
   * - clock slew at typical, electrical
     - 104 ps; no pin over
     - 147 ps at ``u_filter_a/frame[4]`` against 150; no pin over
   * - DRC, LVS, IR drop, power, wire
     - 0 markers, clean, 0.483%, 73.61 mW, 6.03 m
     - 0 markers, clean (26 of 26), 0.484% on VDD and 0.392% on VSS,
       73.60 mW, 6.04 m
   * - equiv, rtl, frozen, gatesim, bench, mutants, coverage
     - pass
     - pass (gatesim 22 of 22, bench 18 of 18, mutants 28 of 30)

The clock slew at one filter A flop came within 3 ps of its limit (104 ps
in route-8). Its leaf, ``clknet_eco_2`` (an ``sg13g2_buf_16`` at (651,
2527) um), drives eight new filter A flops within 140 um of it and
``u_filter_a/frame[4]`` at (517, 2111) um, 416 um away, with 0.19 pF of
wire. The ECO's leaf clustering (``eco/eco_apply.tcl``) gave each new leaf
the eight registers nearest to its seed, however far, so the last leaf of a
group gathered the leftovers. A leaf now takes only registers within
150 um of its seed (the reach that the joining of existing leaves uses);
the apply step alone, run again on this run's frozen chip, made 13 new
leaves of 1 to 8 clock pins where it had made 7 of 7 or 8. No full ECO
build has this change yet.

``--record`` wrote both configurations' figures (14 each) to the clone's
``runs/signoff.csv``, which the repository now carries. The pictures in
``doc/images`` were drawn from this run's chips with ``flow/save_images.tcl``
(the commands of ``make final-image`` and ``make eco-image``).

The last round's pin swaps
--------------------------

The first round (``route_pass``) began at -0.061 ns at ``rd_data[50]``,
as route-8's single round had, and ended at +0.27 ns in its own view; its
reroute gave -0.17 ns again at the start of the second round. The two
netlists show why: the path's cells are the same, but the repair swapped
the inputs A1 and A2 of ``u_window_a/_1767_`` (``sg13g2_a22oi_1``), so
the 306 fF net ``_0525_`` from ``_1763_`` now ends on A2. The chip after
the repair, read with the extraction that the round started from, showed
that net with its total capacitance and no wire delay (0.000 ns, where the
extracted chip has 0.225 ns), and the path at +0.128 ns; rerouted and
extracted it read -0.296 ns in a plain reading. The second round buffered
the net (``net18691``), which held.

A trial of both rounds on a copy of this run's repair-round chip, with
``repair_timing -skip_pin_swap`` in ``flow/last_repair.tcl``, began its
second round at +0.27 ns, where its first had ended, and sign-off read func
setup +0.248 ns. It also read one test-mode hold miss of -0.009 ns at fast
on the scan-in link ``rxa_data[0]`` to ``u_spi/wr_data[0]`` SCD (+0.009 ns
on this run's frozen chip): the last round leaves the scan-in links out of
its hold repair, and their hold moves with each reroute.

The last round now takes both (commit bcfe51e): ``-skip_pin_swap`` in its
setup repair, and in each test mode's hold session a scan-in link below
0.02 ns of hold gets an ``sg13g2_buf_1`` beside its flop (up to three
passes) before the links are left out of the hold repair. The same trial's
second round, run again with both, put three such buffers on the links to
``u_spi/wr_data[0]`` (at +0.008 and +0.012 ns in the shift and capture
sessions) and ``u_spi/wr_data[2]`` (+0.015 ns), and sign-off (``--only
slack,clocks,electrical``) read:

- ``slack`` 57 of 57: func setup at slow +0.079 ns, at the link to
  ``u_spi/wr_data[2]``, which its buffer took from +0.239 ns; worst hold
  +0.035 ns at fast in the test modes, inside window B;
- ``clocks`` 24 of 24 (port skew 0.957 ns), ``electrical`` 28 of 28.

DRC, LVS and the other checks did not run on the trial's chip. No full run
has the two changes yet.

What this run settles and what it does not
------------------------------------------

Both chips of one full run from a clean checkout end SIGNOFF OPEN with the
``tool:`` row alone, for the first time; neither is signed off, since that
row stays open. The own clock report (``core_clk`` skew, the macro leads at
the fast corner) and the utilization stay open. The commits after 42f66e5
put run cts-5's tree stage into the flow (2a4c0f4) and change the last
round (bcfe51e); no full run has them yet.

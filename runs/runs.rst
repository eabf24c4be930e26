Runs
====

Every run that decided something, newest last. Up to place-4, setup
figures are in ``func`` at the slow corner and hold at the fast corner, from
``scripts/placed_timing.tcl`` with placement parasitics and ideal clocks, so
they are estimates before the clock tree. cts-1 gives the flow's own figures
after the tree (flow constraints, both corners in one session), and route-1
gives sign-off's, one corner at a time with extracted parasitics. Area is the standard-cell area
(pads and SRAMs aside) and the core utilization of standard cells and
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - 47aa2ff
     - legal placement, no setup repair
     - -8.839
     - -2402.1
     - -0.700
     - 3 (Metal3, trial global route)
     - not run
     - 949,220 um2, 52.5%
     - `place-1 <place-1.rst>`_
   * - place-2
     - f6c8558 with the timing work in progress
     - setup repair after placement
     - -0.253
     - -5.4
     - -0.033
     - not run
     - not run
     - 974,131 um2, 52.8%
     - `place-2 <place-2.rst>`_
   * - place-3
     - a8b2128
     - setup repair after placement
     - -0.254
     - -1.9
     - -0.051
     - not run
     - not run
     - 999,156 um2, 53.2%
     - `place-3 <place-3.rst>`_
   * - place-4
     - 3caa96d
     - setup repair after placement
     - -0.268
     - -2.4
     - -0.051
     - not run
     - not run
     - 999,034 um2, 52.9%
     - `place-4 <place-4.rst>`_
   * - cts-1
     - 3caa96d to 67ce353
     - clock tree with macro clock taps, setup and hold repair
     - -0.14
     - -0.17
     - -2.15 (flow constraints, both modes)
     - not run
     - not run
     - not measured
     - `cts-1 <cts-1.rst>`_
   * - route-1
     - 67ce353 (flow at af17037)
     - GDS with seal ring and fill, full sign-off
     - -1.535
     - -138.9
     - -0.023 in ``func``, -4.198 in ``shift`` (slow)
     - 0
     - 212 (M4.b, NW.b1)
     - 1,253,530 um2, 55.8%
     - `route-1 <route-1.rst>`_
   * - rc-1
     - 67ce353 (route-1's layout)
     - estimates against sign-off's extraction; trial of the long-wire repair on route-1's placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - +0.6% at placement (1,137 buffers)
     - `rc-1 <rc-1.rst>`_
   * - route-2
     - 8fe0475 (SLOTS = 8, video delay; flow at 632c0e6, restarted at 98dab48, repaired at 5b470ae)
     - sign-off of the repaired chip: FAIL on slack and clocks, DRC and LVS clean
     - -1.143 (video outputs at slow, sign-off)
     - not read
     - -2.864 (capture removal at slow, sign-off)
     - 0
     - 0
     - 1,065,200 um2 of cells (sign-off)
     - `route-2 <route-2.rst>`_
   * - repair-1
     - 67ce353 (route-1's layout)
     - repair on the routed chip with extracted parasitics, rerouted, sealed GDS
     - -0.610
     - -28.2
     - -0.155 to register data pins (fast)
     - not run
     - 0 router violations, 0 antenna violations
     - +498 buffers, +20 hold buffers, 391 resized
     - `repair-1 <repair-1.rst>`_
   * - cts-2
     - 3935317 with ``SLOTS`` = 8
     - clock tree with the scripted core_clk trunk, setup and hold repair
     - -0.55 (flow constraints, both corners)
     - -0.55
     - -1.24 (flow constraints, both modes)
     - not run
     - not run
     - 1,079,593 um2, 55.16%
     - `cts-2 <cts-2.rst>`_
   * - eco-1
     - 5b470ae (unchanged at c003a26) with the stale-packet ECO patch
     - merge proof (bmc to depth 24), ECO bench, mutants and coverage after the
       review's findings, synthesis of the frozen and patched RTL (38,719 and
       39,570 cells); no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `eco-1 <eco-1.rst>`_
   * - route-3
     - 5b470ae, tree at b79e651, routed repair at 3fe94be
     - sign-off of the repaired chip: FAIL on slack, clocks, grid and ir; DRC and LVS clean
     - -0.742 (one scan-in link in ``func``); -0.661 (``vid_clk`` in the test modes)
     - not read
     - -0.033 (one window scan link in ``shift`` and ``capture``), removal -0.025 at fast
     - 0
     - 0
     - not read
     - `route-3 <route-3.rst>`_
   * - route-4
     - route-3's base chip, routed repair at b3a9dd0
     - routed repair again and sign-off: FAIL on record only (route-1's csv in the clone); slack, clocks and electrical open on listed rows; DRC, LVS, grid and IR pass
     - -0.742 (three scan-in links in ``func``); -0.447 (``vid_clk`` in the test modes)
     - not read
     - -0.033 (one window scan link in ``shift`` and ``capture``), removal -0.0006 at fast
     - 0
     - 0
     - 1,095,900 um2 of cells (sign-off)
     - `route-4 <route-4.rst>`_
   * - eco-2
     - ef5f24b with the stale-packet ECO patch, on route-4's chip
     - ECO placement and repair only (``ECO_PLACE_ONLY=1``), four trials
     - -1.85 (``func`` on placement estimates, trial t3; the frozen chip reads -1.05 there)
     - -55.38 (t3)
     - ECO endpoints +0.079 (flow session)
     - not run
     - not run
     - 3,518 cells added, 1,271 removed, 82 frozen cells moved (t3)
     - `eco-2 <eco-2.rst>`_
   * - route-5
     - route-4's chip, second repair round at 32cbeda with changes
     - second routed repair round, three trials; ``--only slack,clocks,electrical``
     - -1.515 (scan-in links, trial 2; route-4: -0.742)
     - not read
     - -0.006 at fast (trial 2); removal met
     - 0
     - 0 router violations
     - fanout misses 6 to 0
     - `route-5 <route-5.rst>`_
   * - eco-3
     - 32cbeda with the stale-packet ECO patch, on route-4's chip
     - ECO chip to GDS, eco-checks, ``--only frozen,slack,electrical,clocks``; then the repair round on it; an ECO with the proved plan (routed, proved equal, repair round stopped at DRT-0352)
     - -7.921 (sign-off); -3.41 after the repair round (flow's extraction)
     - -433.4 (flow's extraction); -67.0 after the round
     - -0.379 (new STALE_B counter)
     - congested (30 rounds)
     - 0 router violations
     - 97.75% of frozen cells in place (97.70% after the round)
     - `eco-3 <eco-3.rst>`_
   * - release-1
     - 32cbeda, fresh clone beside the locked limits
     - frozen chip, ECO chip, hand-off views; frozen sign-off OPEN (25 passed,
       every miss on a listed row), release-bar run FAIL on those four
       checks; ECO sign-off FAIL (24 passed; equiv, rtl, routing, slack,
       clocks, electrical), release-bar run likewise
     - -0.742 (frozen, three scan-in links); ECO as eco-3
     - not read
     - -0.035 (frozen, one window scan link at typical)
     - 0
     - 0 (frozen)
     - 1,095,903 um2 of cells, 55.32% (frozen)
     - `release-1 <release-1.rst>`_
   * - eco-4
     - 87342ff (frozen flow of 32cbeda), with the rewritten ECO patch
     - frozen chip rebuilt from an empty folder and signed off (OPEN, as
       release-1, ``record`` passing); ECO chip with the smaller netlist
       difference, its repair round and the last func stage, to GDS and
       sign-off (``equiv``, ``rtl`` and ``frozen`` pass)
     - -0.742 (frozen and ECO, scan-in link); ECO -0.130 at one merge
       register
     - not read
     - -0.019 (ECO, the frozen chip's window A scan link); ECO func met
     - 0 (ECO's nets)
     - 0 router violations (ECO)
     - 99.35% of frozen cells in place
     - `eco-4 <eco-4.rst>`_
   * - route-6
     - 7dfc8dd (frozen RTL of 2f91518; scan stitch with a receive or SPI
       head on every chain)
     - frozen chip rebuilt from placement and signed off (FAIL on two
       ``slack`` rows written while it ran; ``slack`` alone with them
       OPEN); trial of the ECO's last stage on it
     - -0.155 (func, ``next_seq[15]``); scan-in links met (+0.130);
       -0.413 (test-mode ``vid_clk``)
     - -0.180 (func, 2 endpoints)
     - -0.049 (func and test modes, window A tag flops, at slow)
     - 0
     - 0 router violations, DRC 0 markers
     - 1,095,918 um2 of cells, 55.33%
     - `route-6 <route-6.rst>`_
   * - eco-5
     - 7dfc8dd and 0eefe96 (third round), on route-6's chip
     - ECO chip with the extracted-load repair and the last stage in two
       rounds, to GDS and sign-off (SIGNOFF OPEN, 26 passed); then a third
       round (``make eco``) and its sign-off (SIGNOFF OPEN, 26 passed)
     - +0.084 after the third round; -0.018 (``next_seq[15]``) after two
     - 0.000 after the third round; -0.018 after two
     - -0.071 (test modes, one window A scan link); func met
     - 0 (no slew or capacitance pin)
     - 0 router violations
     - 99.36% of frozen cells in place
     - `eco-5 <eco-5.rst>`_
   * - route-7
     - 5d76c9e (frozen RTL of 2f91518), the last round
     - trial: the last round (``flow/last.mk``) on route-6's chip, twice,
       each read by sign-off's ``slack``, ``clocks`` and ``electrical``
       alone
     - +0.130 (func); -0.413 (test-mode ``vid_clk``)
     - 0.000 (func)
     - +0.002 (test modes, fast); func +0.052
     - 0 (no slew or capacitance pin in the second trial)
     - not run
     - not read
     - `route-7 <route-7.rst>`_
   * - release-2
     - b41944f (frozen RTL of 2f91518; the flow of runs route-6 and eco-5)
     - one uninterrupted ``make signoff`` with ``RELEASE=1`` from a clean
       clone: frozen chip SIGNOFF OPEN (25 passed), ECO chip SIGNOFF OPEN
       (26 passed), every figure equal to route-6's and eco-5's; release
       runs SIGNOFF FAIL (26 and 27 passed) on the open groups alone
     - -0.155 (frozen func); ECO func +0.084; -0.413 / -0.401 (test-mode
       ``vid_clk``)
     - -0.180 (frozen func)
     - -0.049 (frozen, func and test modes); -0.071 (ECO, test modes)
     - 1 slew pin (frozen), 0 (ECO)
     - 0 router violations, DRC 0 markers, LVS clean (both)
     - 55.33% (frozen); 99.36% of frozen cells in place (ECO)
     - `release-2 <release-2.rst>`_
   * - cts-3
     - bd9c484 (frozen RTL of 2f91518), tree-stage changes
     - two trials from route-6's placement through the tree, routing, the
       routed repair round and the last round, each read by sign-off's
       ``slack``, ``clocks`` and ``electrical`` alone
     - second trial: -0.2375 (func, ``next_seq[15]``); with the load
       check for nets routed over twice their estimate: func +0.097,
       -0.012 (test-mode ``vid_clk``); port skew 0.985 ns and clock slew
       63 ps met
     - 0.000 (func, last reading)
     - +0.001 (test modes, fast); func +0.047
     - 0 (electrical met in both trials)
     - not run
     - not read
     - `cts-3 <cts-3.rst>`_
   * - route-8
     - db7bb34 (frozen RTL of 2f91518; last round once, tree of cts-3
       with the pixel mux buffer FIRM)
     - one uninterrupted ``make signoff`` from a clean clone: frozen chip
       SIGNOFF FAIL (27 passed; slack at one endpoint); ECO chip SIGNOFF OPEN (29 passed, the ``tool:`` row alone);
       a second last round on a copy of the frozen chip met ``slack``,
       ``clocks`` and ``electrical``
     - -0.166 (frozen func, ``rd_data[50]``); +0.239 after a second round;
       +0.382 (test-mode ``vid_clk``); ECO func +0.221
     - -0.166 (frozen func)
     - +0.004 (frozen, test modes, fast); func +0.050; ECO +0.006
     - 0 (both chips, every corner and mode)
     - 0 router violations, DRC 0 markers, LVS clean
     - 1,092,930 um2 of cells, 55.29%
     - `route-8 <route-8.rst>`_
   * - cts-4
     - 1817e8f (frozen RTL of 2f91518), tree stage for ``core_clk`` skew
     - replays of the tree builder and trials of the tree stage from
       route-6's placement; one routed trial read by
       ``scripts/clock_report.tcl``
     - not read
     - not read
     - not read
     - not read
     - not run
     - 55.59% (routed trial)
     - `cts-4 <cts-4.rst>`_
   * - cts-5
     - 2a4c0f4 (frozen RTL of 2f91518), fanout split ahead of the
       balance, gate feeds on nets with room
     - tree stage from route-6's placement, routed with one last round;
       ``slack``, ``clocks`` and ``electrical`` read by sign-off
     - +0.152 (func, slow)
     - 0.000
     - +0.024
     - not read
     - not run
     - 55.43% (routed trial)
     - `cts-5 <cts-5.rst>`_
   * - route-9
     - 42f66e5 (frozen RTL of 2f91518; route-8's tree, frozen chip's last
       round twice)
     - one uninterrupted ``make signoff`` from a clean clone: frozen chip
       SIGNOFF OPEN (28 passed) and ECO chip SIGNOFF OPEN (29 passed), the
       ``tool:`` row alone on each; two trials of the last round on a copy
       of the repair-round chip
     - +0.239 (frozen func); ECO func +0.223; trial without pin swaps and
       with link buffers +0.079
     - 0.000
     - +0.009 (frozen, test modes, fast); ECO +0.003
     - 0 (both chips, every corner and mode)
     - 0 router violations, DRC 0 markers, LVS clean
     - 1,094,045 um2 of cells, 55.30%
     - `route-9 <route-9.rst>`_
   * - cts-6
     - trim of the routed ``core_clk`` tree (``flow/clock_trim.tcl``) on
       2a4c0f4's tree stage (frozen RTL of 2f91518)
     - cts-5's routed base chip through the routed repair round with the
       trim and the last round twice; ``slack``, ``clocks`` and
       ``electrical`` read by sign-off, ``scripts/clock_report.tcl``
     - +0.307 (func, slow)
     - 0.000
     - +0.024
     - not read
     - not run
     - 55.45% (routed trial)
     - `cts-6 <cts-6.rst>`_
   * - route-10
     - dc9cd67 (frozen RTL of 2f91518; cts-5's tree stage, the last round
       without pin swaps, ECO clock leaves within 150 um)
     - one uninterrupted ``make signoff`` from a clean clone: frozen chip
       SIGNOFF OPEN (28 passed, the ``tool:`` row alone), ECO chip SIGNOFF
       FAIL (28 passed, ``slack`` failed on hold at fast)
     - +0.293 (frozen func); ECO func +0.293
     - 0.000
     - +0.024 (frozen, fast); ECO -0.002 (fast, 4 endpoints)
     - 0 (both chips, every corner and mode)
     - 0 router violations, DRC 0 markers, LVS clean
     - 1,104,594 um2 of cells, 55.44% (52.67% after placement with scan)
     - `route-10 <route-10.rst>`_
   * - cts-7
     - the receive strip's ``core_clk`` buffers sized to their load
       (``flow/clock_strip.tcl``) ahead of the trim, on dc9cd67's tree stage
     - route-10's base chip through the routed repair round and the last
       round twice; ``slack``, ``clocks`` and ``electrical`` read by
       sign-off, ``scripts/clock_report.tcl`` and
       ``scripts/check_floorplan.tcl``
     - +0.307 (func, slow)
     - 0.000
     - +0.0016 (fast)
     - not read
     - not run
     - 55.33% routed (52.67% after placement with scan), strip 49.2%
     - `cts-7 <cts-7.rst>`_
   * - cts-8
     - the trim with the macro-pin registers in its band (raised only) and a
       second pass in the base chip's first last round
     - route-10's base chip through the routed repair round and the last
       round twice; ``slack``, ``clocks`` and ``electrical`` read by
       sign-off, ``scripts/clock_report.tcl`` and
       ``scripts/check_floorplan.tcl``
     - +0.293 (func, slow)
     - 0.000
     - +0.0042 (fast)
     - not read
     - not run
     - strip 49.2%, floorplan check passes
     - `cts-8 <cts-8.rst>`_
   * - route-11
     - 3ddd261 (frozen RTL of 2f91518; the trim, the strip's clock sizing,
       the ECO's cells in the module hierarchy)
     - one uninterrupted ``make signoff`` from a clean clone: frozen chip
       SIGNOFF OPEN (28 passed, the ``tool:`` row alone), ECO chip SIGNOFF
       FAIL (28 passed, ``slack`` failed on one scan-in link's setup)
     - +0.307 (frozen func); ECO -0.015 (1 endpoint)
     - 0.000 (frozen); ECO -0.015
     - +0.0016 (both chips, fast)
     - 0 (both chips, every corner and mode)
     - 0 router violations, DRC 0 markers, LVS clean
     - 1,096,603 um2 of cells, 55.33% (52.67% after placement with scan),
       strip 49.2%
     - `route-11 <route-11.rst>`_
   * - link-1
     - the parasitics of a round's later sessions merged with the placement
       estimate of new and changed nets; the scan-in link's delay step in
       the last round's shift session
     - route-11's ECO chip, its last round (``eco_last``) redone from
       ``eco_pass2``; ``slack`` read by sign-off
     - +0.306 (ECO func, slow; the link +0.660)
     - 0.000
     - +0.0016 (fast)
     - not read
     - not run
     - not read
     - `link-1 <link-1.rst>`_
   * - cts-9
     - macro clock taps for a lead of 1.05 ns at slow (a scratch change,
       not committed)
     - route-11's placed database through the tree stage;
       ``scripts/clock_report.tcl`` with placement parasitics
     - not read
     - not read
     - not read
     - not read
     - not run
     - leads 0.868 to 1.112 ns at slow, 0.314 to 0.577 ns at fast
     - `cts-9 <cts-9.rst>`_
   * - hold-1
     - the last round's hold sessions read their parasitics again after the
       repair and put a cell on each endpoint still below 0.03 ns
     - route-11's ``route_last`` database, ``flow/last_hold.tcl`` in
       ``func`` alone, not rerouted
     - not read
     - not read
     - +0.03 (the flow's reading, both corners); the repair alone read
       +0.05 where the extraction gives +0.0012
     - not read
     - not run
     - two ``sg13g2_buf_2``
     - `hold-1 <hold-1.rst>`_
   * - link-2
     - the merged parasitics, the hold mend and the link steps after the
       hold sessions (a4a8d90), on the base chip
     - route-11's base chip through the routed repair round and the last
       round twice; ``slack``, ``clocks`` and ``electrical`` read by
       sign-off, ``scripts/clock_report.tcl`` and
       ``scripts/check_floorplan.tcl``
     - +0.279 (func, slow)
     - 0.000
     - +0.0367 (fast)
     - not read
     - not run
     - strip 49.3%, floorplan check passes
     - `link-2 <link-2.rst>`_
   * - sdc-1
     - 087e1f9, with the clear arcs timed and the mode-0 ``spi_mosi``
       budget (9ebd433)
     - tree stage, placement parasitics, own sessions one corner at a time
     - -6.589 (func, slow, path resets through the clears); -4.285 after
       the tree stage's repair
     - not read
     - +0.327 (fast, ``spi_cs_n`` through the framing flag's clear)
     - not read
     - not run
     - 621 buffers more in the tree stage's repair
     - `sdc-1 <sdc-1.rst>`_
   * - bench-2
     - 087e1f9 against 9d0d27e and b9fc590
     - bench, coverage, mutants and the merge's proof on the mended RTL,
       both configurations
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - `bench-2 <bench-2.rst>`_
   * - sdc-2
     - b9fc590 with the constraints of ef5d31f
     - tree stage, placement parasitics, own sessions one corner at a time
     - -43.42 (func, slow, ``rst_n`` to ``spi_miso``); the path resets into
       the core +0.332
     - -110.11 (the tree stage's repair)
     - +0.049 (slow), -0.032 (fast), own sessions
     - not read
     - not run
     - not read
     - `sdc-2 <sdc-2.rst>`_
   * - route-13
     - e67b6fb (RTL of b9fc590)
     - full run, in its last rounds at this record; no sign-off read
     - -1.569 (the flow's first last round, func at slow, ``rst_n`` through
       the SPI slave's clears); +0.01 with the constraints of 5afba48 on the
       routed repair round's chip
     - -69.6 (the same round)
     - not read
     - 0 after detailed routing
     - not run
     - 42,838 synthesized cells; die 2,817 x 4,326 um
     - `route-13 <route-13.rst>`_
   * - bench-3
     - e63518a (cases of 43b4c49)
     - bench and proofs of the RTL, before layout
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - `bench-3 <bench-3.rst>`_
   * - route-14
     - e63518a
     - full run; the frozen chip's sign-off FAIL (25 passed; slack, clocks,
       crossings), the ECO chip's sign-off not reached
     - -0.123 (sign-off, func, slow: the scan-in link into
       ``u_spi/count[1]``); capture-mode port skew 1.2096 against 1.2
     - -0.123
     - +0.021 (fast, shift and capture)
     - not read
     - 0 router violations; DRC no marker
     - 42,965 synthesized cells; 1,191,800 um2; 52.82% after placement,
       55.81% routed
     - `route-14 <route-14.rst>`_
   * - link-3
     - e63518a (route-14's frozen chip)
     - trial of one delay-cell swap on the routed chip, sign-off's
       extraction, one corner a session (``scripts/link_swap_trial.tcl``)
     - +0.210 (func, slow, the link into ``u_spi/count[1]`` after the swap;
       -0.133 before)
     - not read
     - +0.076 (shift, fast, the same link; +0.209 before)
     - not read
     - not run
     - not read
     - `link-3 <link-3.rst>`_
   * - leg-1
     - e63518a (route-14's databases), steps of b01f667 and f51f40a
     - trial of the pixel test clock leg in a capture session on route_pass,
       and of the ECO's gate hookup up to its placement
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `leg-1 <leg-1.rst>`_
   * - route-15
     - d2f3fb6 (RTL of e63518a; stages to the routed repair round kept from
       route-14 by their checksums)
     - frozen chip's last rounds and sign-off: SIGNOFF FAIL only on the
       pending rows of slack and clocks, which then pass (``--only
       slack,clocks``, 57 of 57 slack items); the ECO chip not built
       (DRT-0352 in its third last round)
     - +0.1725 (sign-off, func, slow)
     - 0
     - +0.0215 (fast, shift and capture)
     - not read
     - DRC pass, LVS clean
     - 42,965 synthesized cells; 55.81% routed
     - `route-15 <route-15.rst>`_

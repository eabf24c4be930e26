route-3: SLOTS = 8 to sign-off with the scripted tree and the routed repair
==========================================================================

The chip was built from a fresh clone with an empty build folder by
``make signoff SIGNOFF_ARGS="--record -j 8"`` at eight threads. Synthesis,
floorplan and placement ran at commit 5b470ae. The tree stage stopped twice
on the new video clock step and was restarted from the placement at d32cbe8
and at b79e651 (the second stop was EST-0104 at the first delay cell, since
the macro taps had been joined through odb). Once the base chip had its GDS,
the clone moved to commit 3fe94be, so that the routed repair ran in its
three steps, and sign-off ran with the pending list of commit 06c8b67.
Every stage before the repair has the same inputs, by content, at those
later commits.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - synthesis
     - 0:39
     - 38,791 cells
   * - floorplan, macros, grid
     - 0:48
     -
   * - placement and setup repair
     - 7:50
     - 53% utilization after detailed placement
   * - clock tree, taps, video clock, repair
     - 14:23
     - macro leads 0.529 to 1.097 ns at slow; 938 delay buffers balance 19
       taps and 61 clock gates to 4.513 ns; three delay cells put the
       ``vid_clk`` pad pin 0.143 ns ahead of the video output flops
   * - hold in ``shift`` and ``capture``
     - 0:22, 0:18
     - -4.03 and -3.49 ns to +0.05 ns on placement parasitics
   * - global route
     - 12:26
     - no overflow
   * - detailed route
     - 37:23
     - 26,938, 9,359, 7,955, 85, 0 violations
   * - final report and GDS
     - 4:42
     -
   * - routed repair in ``func``
     - 1:25
     - 172 buffers, 20 resized, 45 hold buffers
   * - hold in ``shift`` and ``capture``
     - 0:49, 0:51
     - -0.35 and -1.46 ns to +0.05 ns
   * - reroute of 318 nets, antennas, fill
     - 15:34
     - 0 violations
   * - report, GDS, seal ring and fill
     - 12:35
     -

Routing moved the ``vid_clk`` pad pin from 0.143 ns ahead of the video
output flops to 0.071 ns behind them at slow.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - ``func`` setup -0.742 ns at one endpoint, the scan-in link from
       ``rxb_data[2]`` to a chain head's ``SCD``; every register-to-register
       path and the video outputs meet setup and hold at every corner.
       ``vid_clk`` as an output in ``shift`` and ``capture`` -0.661 ns at
       slow. Hold in ``shift`` and ``capture`` -0.033 ns at one window scan
       link. Removal in ``capture`` -0.025 ns at fast at two reset
       synchronizer stages.
   * - clocks
     - port skew 1.63 ns in ``shift`` and 1.65 ns in ``capture`` at slow,
       against 1.2 ns; clock slew 184 ps at 7 of 8,295 clock pins at
       typical (579 ps at 350 pins with the tree of route-2)
   * - electrical
     - at slow 1 pin over the slew limit, 2 over the capacitance limit, and
       6 clock root buffers at a fanout of 16 against 8
   * - grid, ir
     - the three ``vid_clk`` delay cells had their supply pins on no net,
       since ``global_connect`` skips a dont_touch cell, so ``grid`` failed
       on six pins and ``ir`` could not count their current
   * - lvs
     - passed (26 of 26)
   * - passed
     - design, size, structure, bench, antenna, placement, equiv,
       crossings, coverage, parasitics, corners, power, constrained,
       exceptions, sdc, macros, gatesim, rtl, mutants (28 of 30, 19 of 20)

Power was 72.6 mW, wire length 5.73 m and cell area 1,095,840 um2
(``runs/signoff.csv``). The lock was not compared, since the clone's folder
had no lock beside it.

What followed
-------------

The supply pins are now tied in the reroute session, around
``global_connect`` with the dont_touch cells released. The routed repair
makes the ``vid_clk`` delay cells smaller where routing left the pad pin
late, and in ``capture`` puts the removal delay for ``rst_n`` on each reset
synchronizer's bypass input, off the path that ``func`` bounds. Run route-4
takes route-3's base chip and repeats the routed repair and sign-off with
those changes.

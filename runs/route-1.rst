route-1: first pass to GDS and the first full sign-off
======================================================

The chip was built from a fresh clone at commit af17037 (RTL as at
67ce353), with an empty build folder, by ``make cts``, ``make route`` and
``make signoff SIGNOFF_ARGS=--record`` at eight threads. Two constraint and
flow fixes were pulled into the clone between stages, as the tree stage and
the global router failed on their first attempts (below); each rerun started
from the stage whose inputs had changed, by the stamps' checksums.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Peak memory (MB)
     - Result
   * - synthesis
     - 0:37
     - 192
     - 43,412 cells in the synthesized netlist (sign-off's count)
   * - floorplan, macros, grid
     - 0:51
     - 441
     -
   * - placement and setup repair
     - 9:44
     - 813
     - scan chains ordered by domain
   * - clock tree, taps, repair
     - 6:34
     - 869
     - macro clock leads 0.27 to 0.93 ns; flow setup WNS -0.12 ns
   * - global route and repair
     - 10:36
     - 2,089
     - no overflow after 13 extra iterations
   * - detailed route, antennas
     - 39:00
     - 5,097
     - 0 violations, 0 antenna violations, 6.38 m of wire
   * - final report and GDS
     - 4:33
     - 2,384
     - flow setup WNS -0.73 ns (TNS -28.6 ns) with extracted parasitics

The first global route, with Metal2 and Metal3 held back by 0.65 and 0.5,
ran 30 congestion iterations and started again each time it dropped the
non-default rule of one clock net::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_5_core_clk_in_regs
  [INFO GRT-0102] Start extra iteration 1/30

A diagnostic route with five iterations showed 730 overflowing edges,
horizontal ones on Metal3 and Metal5 at x = 530 to 580 um and y = 1,650 to
1,880 um, where the window tags and write data cross from the receive strip
into the window channels. With Metal2 and Metal3 held back by 0.4 and 0.35
and the clock nets' non-default rule removed ahead of the router
(``flow/global_route.tcl``), the route had no overflow.

Detailed routing converged in five iterations (31,036, 10,660, 9,515, 183
and 0 violations). Antenna repair then took four rounds of diodes and
rerouting before ``check_antennas`` found nothing.

Sign-off
--------

``signoff run signoff/oystercatcher.toml --record`` took 71 minutes, most of
it in DRC, and ended::

  SIGNOFF FAIL oystercatcher (not signed off): 22 passed; failed: crossings, routing, drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.535 ns in ``func`` at slow (256 endpoints, window B read
       data); video output hold -0.940, -1.372 and -1.576 ns at slow,
       typical and fast; ``func`` hold -0.011 ns (typical, 2 endpoints) and
       -0.023 ns (fast, 5); ``shift`` hold -4.198, -2.697 and -1.837 ns
       (78 to 112 endpoints, inputs against the core tree)
   * - electrical
     - 731 pins over the slew limit (worst 4.52 ns against 2.507) and 435
       over the capacitance limit (worst 549.5 fF against 300) at slow
   * - clocks
     - clock slew 569 ps against 150 ps at typical, 305 of 9,504 clock pins,
       all on window tag flops
   * - routing
     - router check clean; ``top_layer`` counts the 72 signal pads' bond-pad
       pins on TopMetal2 (a ``tool:`` row)
   * - drc
     - 80 M4.b and 132 NW.b1 markers along y = 2162 um, between two
       line-buffer macros 0.19 um apart; density clean
   * - crossings
     - the SPI read address, decoded every cycle with no enable, failed the
       qualified scheme; listed as its own scheme, ``--only crossings`` on
       the same build then passed 16 of 16
   * - passed
     - design, bench, coverage (99.1% lines, 99.1% branches), mutants (27 of
       30, 15 of 20), gatesim, size (43,412 cells), structure, equiv, rtl,
       placement, macros, grid, antenna, parasitics, corners, power
       (70.9 mW), ir (0.43% on VDD, 0.38% on VSS), lvs, sdc, constrained,
       exceptions, goals

The project's own checks (``make own-checks``) on the same build:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.sh``
     - pass, 8 chains of 1,188 flops, 1,445 shift cycles
   * - ``scripts/four_state.sh``
     - pass, 80,000 samples with no unknown output
   * - ``scripts/pad_list.tcl``
     - pass
   * - ``scripts/ir_em.py``
     - pass, worst use 25.7% of the DC limit (Metal1, VDD)
   * - ``scripts/clock_report.tcl``
     - fail, the A_CLK lead of ``u_sram_even_hi`` is 1.129 ns (0.514 to
       0.974 ns on the other 15 pins); ``core_clk`` insertion 2.72 to 5.35 ns
       at slow (skew 2.63 ns)
   * - ``scripts/capture_timing.tcl``
     - fail, hold -4.038 ns at slow and -1.954 ns at fast (setup met)
   * - ``scripts/check_floorplan.tcl`` on the routed chip
     - fail, utilization 55.77% against 52%; its routing-layer item had
       never met a routed database and failed to run, and was fixed and seen
       to fail on a TopMetal1 segment planted in a copy

What limits the figures
-----------------------

The global-route repair buffered the nets it saw over the limits (75 slew
and 82 capacitance violations), but extraction at sign-off's maximum RC
gives far more load on the long nets from window and filter flops, and
those drive the setup miss. The gated clocks of the window tags reach flops
up to 800 um from their leaf buffer. The video outputs need a delay that the
flow cannot size while both corners share one session. The test-mode inputs
have no hold constraint in the flow's constraints. Each is the next work.

The hand-off views were built on the same build with the commands of
``make handoff``, which first copied a Liberty name that the flow does not
write and was corrected: GDS (291 MB), netlist, SPEF, constraints, LEF and a
timing view for the slow and the fast corner, each written in a session of
its own. Not run: any ECO, and a routed run of the floorplan with the line
buffer pairs 2 um apart (CI places it and its floorplan check passes).

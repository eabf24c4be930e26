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

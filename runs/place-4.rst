place-4: the RTL of the first landing
=====================================

The RTL with every bench run passing (reset sweep from a random start fixed,
register events and the depacketizer's control paths pipelined) was placed
with the 200 um strip, from a clean build folder, by ``make place`` and
``make placed-timing`` at commit 3caa96d.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - setup WNS, ``func``, slow (ns)
     - -0.254
     - -0.268
   * - setup TNS (ns)
     - -1.9
     - -2.4
   * - hold WNS, fast (ns)
     - -0.051
     - -0.051
   * - standard-cell area (um2)
     - 999,156
     - 999,034
   * - utilization
     - 53.2%
     - 52.86%
   * - receive strip density
     - 42.8%
     - 42.8%
   * - logic cells at synthesis
     -
     - 39,536

The die is 2,837 x 4,326 um and the core 2,161 x 3,648 um. Repair added 55
setup buffers and 1,292 hold buffers. The floorplan check passed every item
(52.86% utilization, 8 chains of 1,152 to 1,153 flops). In ``shift`` the
worst setup slack is -10.208 ns, on ``core_clk`` reaching the ``vid_clk``
pad as data through the clock net before the tree, as in place-2.

The worst paths left in ``func`` are in the depacketizer's first-word
logic and the register block's read gather, both within 0.3 ns. Not run:
global routing, clock tree, DRC, LVS.

CI ran the same flow in a fresh clone with an empty build folder
(``make ci``, 8 threads, 13 minutes including the testbench and the early
sign-off) and reproduced the setup and hold figures exactly.

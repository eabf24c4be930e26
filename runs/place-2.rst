place-2: setup repair after placement
=====================================

The flow's ``place`` target now ends with ``repair_timing`` on the placed
database, followed by restoring the strip regions and legalizing again. The
RTL was the working tree of that hour, with part of the pipelining of place-1
in.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - setup WNS, ``func``, slow (ns)
     - -8.839
     - -0.253
   * - setup TNS (ns)
     - -2402.1
     - -5.4
   * - hold WNS, fast (ns)
     - -0.700
     - -0.033
   * - standard-cell area (um2)
     - 949,220
     - 974,131
   * - utilization
     - 52.5%
     - 52.8%
   * - receive strip density
     - 43.0%
     - 49.1%

Repair inserted 96 setup buffers and 1,313 hold buffers, and resized the
rest. The floorplan check passed every item, and ``signoff run --early``
passed lock, sdc, constrained and exceptions.

The flow's own SDC leaves ``test_mode`` and ``scan_en`` free, so it also
times every domain on ``core_clk`` at 9.708 ns, where the pixel and SPI
domains really run at 13.468 ns and 100 ns only in functional mode and at
40 ns in test mode. Its worst slack of -32.8 ns is on such paths and on
``vid_clk`` as data, not on a path of either sign-off mode.

In ``shift`` the worst path is ``core_clk`` reaching the ``vid_clk`` pad as
data through the unbuffered clock net (-9.76 ns with ideal clocks), which
the clock tree removes. The receive strip at 49.1% leaves little room below
the 50% kept for the ECO.

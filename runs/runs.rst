Runs
====

Every run that decided something, newest last. Setup figures are in
``func`` at the slow corner and hold at the fast corner, from
``scripts/placed_timing.tcl`` with placement parasitics and ideal clocks, so
they are estimates before the clock tree. Area is the standard-cell area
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

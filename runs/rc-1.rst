rc-1: wire parasitics fitted to extraction, long nets split before the tree
==========================================================================

Run route-1 failed the electrical check at the slow corner with 731 slew and
435 capacitance misses, all on long nets from window and filter flops and
from the repair's own fanout buffers::

  slew/func/slow_1p08V_125C: 731 pins over; worst u_core/u_window_b/_1789_/A1 4.52 ns (at most 2.507)
  capacitance/func/slow_1p08V_125C: 435 pins over; worst u_core/u_filter_b/ev_late$_DFF_PN0_/Q 549.5 fF (at most 300)

The global-route repair had found only 75 slew and 82 capacitance misses.
Its estimate comes from the platform's wire figures, which were compared
here with sign-off's extraction of the same layout.

Method
------

The routed database of route-1 (``6_final.odb``) was read with the slow
libraries, and ``estimate_parasitics -placement`` wrote its estimate as SPEF.
``estimate_parasitics -global_routing`` did the same on ``5_1_grt.odb``,
whose guides the repair had used. Each net's total capacitance and the sum
of its resistors were compared with sign-off's ``slow_1p08V_125C.spef``.
The per-layer figures were fitted by least squares to the routed length on
each layer and the via count of 7,961 signal nets of 100 um and more, taken
from the routed database. The Steiner-length figures for the placement
estimate are the ratio of extracted to estimated totals on nets of 300 um
and more.

Cause
-----

Sign-off extracts at 1.12 times the rules' capacitance at slow (``*C_UNIT
1.12 PF``), 0.88 at fast, and counts 20 ohm a via on Via1 to Via4. The
platform fitted its figures at typical on other designs. The differences that
matter are the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform
     - Extraction at slow
   * - Metal2 to Metal5 resistance (ohm/um)
     - 2.54, 1.54, 0.63, 0.68
     - 0.44 on each
   * - Metal2 to Metal5 capacitance (fF/um)
     - 0.169, 0.183, 0.166, 0.086
     - 0.173, 0.182, 0.184, 0.211
   * - Via1 to Via4 (ohm)
     - 2
     - 20
   * - placement estimate, signal (ohm/um, fF/um)
     - 2.07, 0.173
     - 1.07, 0.227
   * - placement estimate, clock (ohm/um, fF/um)
     - 2.49, 0.145
     - 1.08, 0.247

Metal5, the only signal layer over the SRAMs, carries the long nets from the
window macros and reads 2.5 times the platform's capacitance. Signal routes
are 1.15 times their Steiner length, and the tree's 1.3 times.

Fix
---

``flow/layer_rc.tcl`` holds the fitted figures for each corner that the
session defines (capacitance at 0.893 of slow for typical and 0.786 for
fast), and ``LAYER_PARASITICS_FILE`` in ``flow/config.mk`` names it.
``load_design`` sources it in every stage from placement to the final
report, so the placement repair, the setup repair after placement, the tree
and its hook, and the global-route repair all estimate with it. The stock
detailed-placement step sources the platform's file again after loading, so
its own report alone still uses the platform's figures, and no repair runs
there.

The maximum wire length follows from the limits at slow. A flop's Q pin
(sg13g2_sdfrbpq_1) is held to 300 fF, and 1,000 um at 0.227 fF/um with 12 fF
of pins is 239 fF, with a far-end slew of 1.5 ns against 2.507 ns (slow
Liberty tables, Elmore wire term). The slew limit alone would allow 1,620 um
for that driver and 2,490 um for sg13g2_buf_2. A second ``repair_design``
with this limit after the placement repair (``POST_RESIZE_TCL``) was taken
out again once the flow ran at SLOTS = 8, because with it and the margins a
window channel's west mouth reached 50.8% after legalization, over the ECO
room's 50% (46.1% without them). The tree hook's own ``repair_design`` takes
no maximum length either, so long nets are held only by the limits and the
margins. ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20 are set for the
global-route repair alone (``flow/global_route.tcl``), because the fitted
global-route estimate still reads up to 29% low on single nets over 500 um
(5% of them more than 20% low).

Comparison
----------

Ratios of estimate to extraction (slow), as mean with the lowest and highest
net in brackets. Groups are by routed length, clock nets aside. The window
and filter group holds nets of 300 um and more named or driven in
``u_window_a``, ``u_window_b``, ``u_filter_a`` or ``u_filter_b``, and the
read and write data between them.

.. list-table:: Capacitance
   :header-rows: 1

   * - Nets
     - Count
     - Placement, platform
     - Placement, fitted
     - Global route, platform
     - Global route, fitted
   * - window and filter
     - 714
     - 0.75 (0.34, 1.53)
     - 0.99 (0.44, 2.00)
     - 0.83 (0.36, 1.42)
     - 0.95 (0.72, 1.80)
   * - under 50 um
     - 41,014
     - 0.98 (0.16, 3.53)
     - 1.28 (0.21, 4.63)
     - 2.29 (0.29, 33.0)
     - 2.33 (0.30, 33.4)
   * - 50 to 200 um
     - 6,337
     - 0.91 (0.52, 1.96)
     - 1.19 (0.69, 2.58)
     - 1.09 (0.38, 2.11)
     - 1.11 (0.64, 2.15)
   * - 200 to 500 um
     - 2,520
     - 0.91 (0.41, 1.95)
     - 1.19 (0.54, 2.56)
     - 0.97 (0.33, 2.06)
     - 1.00 (0.66, 2.17)
   * - 500 to 1,000 um
     - 868
     - 0.87 (0.31, 1.85)
     - 1.14 (0.40, 2.43)
     - 0.89 (0.36, 2.04)
     - 0.98 (0.71, 2.19)
   * - 1,000 um and more
     - 776
     - 0.70 (0.34, 1.53)
     - 0.92 (0.44, 2.01)
     - 0.77 (0.38, 1.53)
     - 0.97 (0.73, 1.76)

.. list-table:: Resistance
   :header-rows: 1

   * - Nets
     - Count
     - Placement, platform
     - Placement, fitted
     - Global route, platform
     - Global route, fitted
   * - window and filter
     - 714
     - 1.98 (0.68, 4.16)
     - 1.14 (0.46, 2.24)
     - 1.37 (0.44, 3.83)
     - 1.02 (0.48, 1.40)
   * - under 50 um
     - 41,014
     - 0.38 (0.06, 2.54)
     - 0.86 (0.30, 2.58)
     - 0.81 (0.14, 4.05)
     - 1.62 (0.44, 4.62)
   * - 50 to 200 um
     - 6,337
     - 0.86 (0.23, 3.65)
     - 0.78 (0.37, 2.53)
     - 1.10 (0.38, 4.71)
     - 1.16 (0.43, 2.41)
   * - 200 to 500 um
     - 2,520
     - 1.47 (0.53, 3.74)
     - 0.98 (0.49, 2.13)
     - 1.32 (0.47, 4.68)
     - 1.05 (0.47, 1.54)
   * - 500 to 1,000 um
     - 868
     - 2.16 (0.92, 3.93)
     - 1.25 (0.60, 2.11)
     - 1.49 (0.64, 4.39)
     - 1.03 (0.46, 1.79)
   * - 1,000 um and more
     - 776
     - 2.29 (0.85, 4.24)
     - 1.26 (0.46, 2.26)
     - 1.39 (0.44, 4.57)
     - 1.01 (0.48, 1.29)

The global-route estimate overstates short nets, whose guides span whole
global-routing cells. That costs some sizing and has no bearing on the
limits. The placement estimate scatters widely on single nets, since a
Steiner tree knows nothing of the detours around the macros.

The hook was tried on route-1's ``3_4_place_resized.odb`` in a session of
its own with both corners. With the fitted figures that placement held 391
slew and 489 capacitance misses and 718 wires over 1,000 um, which the stock
figures had hidden. One ``repair_design`` pass took 53 s and left no miss
but the board-facing pad pins, which sign-off judges by their tables::

  [INFO RSZ-0037] Found 718 long wires.
  [INFO RSZ-0038] Inserted 1137 buffers in 1054 nets.

Not checked here
----------------

The figures are fitted to one layout at SLOTS = 16. The flow has not yet
been run through with them, so their effect on sign-off's electrical and
slack checks is still to be measured. ``scripts/placed_timing.tcl`` and
``scripts/clock_report.tcl`` still source the platform's figures.

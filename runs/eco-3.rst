eco-3: the ECO chip routed, and its repair round
================================================

``make eco`` at commit 32cbeda (the settings of run eco-2) ran to GDS on
route-4's repaired chip in a scratch clone at four threads: placement and
repair in the flow's session, 6,257 nets rerouted with 0 routing violations,
two antenna rounds, fill, the final report, the netlist comparison and the
sealed GDS, in 1 h 6 min. ``make eco-checks`` passed::

  standard cells: 60022 frozen, 58669 in place (97.75%, at least 97%), 82 moved, 1271 removed, 241 resized, 3695 added
  macros: 12 frozen, 12 in place, 0 moved, 0 removed, 0 of another master
  pads: 373 frozen, 373 in place, 0 moved, 0 removed, 0 of another master
  LATENCY PASS: 7 core cycles at most, limit 7, 142 writes after a pause in the reads (6_final.v)

``eco/eco_netlist.py --check`` found every input of a register, macro and
output equal to the new netlist's (29,159 compared, 0 different).

Sign-off
--------

``signoff run signoff/oystercatcher_eco.toml --only frozen,slack,electrical,clocks``
on that chip::

  PASS  frozen       6 of 6 items passed
  FAIL  electrical   1 of 28 items passed
        fail slew/func/slow_1p08V_125C: 323 pins over; worst u_core/u_merge/look_stamp_a[21]$_DFF_P_/D 12.66 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 103 pins over; worst u_core/u_merge/next_seq[0]$_DFFE_PN0P_/Q 944 fF (at most 300)
  FAIL  slack        43 of 57 items passed
        fail setup/func/slow_1p08V_125C: -7.9209 ns, u_core/u_merge/next_hot[1]$_DFFE_PN0P_/Q to u_core/u_merge/look_stamp_a[21]$_DFF_P_/D; 190 of 17790 endpoints miss
        fail hold/func/slow_1p08V_125C: -0.37925 ns, u_core/u_regs/clear_due[30]$_DFF_P_/Q to u_core/u_regs/g_counter[30].value[25]$_DFF_PN0_/D; 18 of 9349 endpoints miss

The flow's session had put the ECO endpoints at -1.47 ns. Its repair judged
new and changed nets by their placement, and the routed nets came out far
longer: the global router needed all 30 congestion rounds for the ECO's
nets, and ``next_seq[0]``, whose net took new loads, drives 944 fF where
the 0.75 ns slew target had buffered it for its placement. The hold misses
lie on the new STALE_B counter, whose clock pins hang on new leaf buffers
behind its own clock gate.

Repair round on the ECO chip
----------------------------

The ECO chip now gets the routed repair round of the frozen chip (flow
variant ``eco_fix``), from the flow's extraction of the routed ECO chip:
func repair with func's case analysis, hold in ``shift`` and ``capture``
each in a session of its own, a reroute of the changed nets, antennas, fill
and GDS. The tree is left as it is (no clock net split), and the scan-in
links keep their delay. On the trial chip it took 54 minutes at three
threads. ``eco/eco_func_timing.tcl`` with each chip's own extraction at the
slow factor of 1.12 agrees with sign-off before the round (-7.92 ns), and
gives after it:

.. list-table::
   :header-rows: 1

   * - ``func`` setup at slow, flow's extraction
     - ``eco``
     - ``eco_fix``
   * - WNS
     - -7.92 ns (``look_stamp_a[21]``)
     - -3.41 ns (``found_words_a[5]``)
   * - TNS
     - -433.36 ns
     - -67.00 ns
   * - standard cells in place (``scripts/eco_check.tcl``)
     - 97.75%
     - 97.70%

The round's own session met every ECO path before its reroute, and
rerouting its 516 changed nets in the congested merge area lengthened them
again. The ECO replaces 1,271 frozen cells of the merge's and registers'
cones with 3,518 new ones, because the patched merge was resynthesized, and
a smaller netlist difference (matching cones by function rather than by
structure) is the way to fewer and shorter ECO nets. The repaired trial was
not signed off: its check would have run beside the release run, and a
sign-off run holds up to 12 GB.

ECO with the proved plan
------------------------

After release-1, the ECO was built again on the same frozen chip at commit
b5ae316, whose netlist difference proves restructured cones equal with
ABC's ``cec`` (run release-1). The plan marked 570 register inputs as
changed (16 more than before), and the ECO chip was routed with 0
violations after two antenna rounds::

  [INFO FLW-0826] cells added 3585, removed 1497, resized 224, frozen standard cells moved 66 of 57594 (0.11%)
  standard cells: 60022 frozen, 58459 in place (97.40%, at least 97%), 66 moved, 1497 removed, 224 resized, 3745 added
  check: 6374 cones of another structure, 6374 proved equal by ABC
  check: 29159 inputs of registers, macros and outputs that reach an output compared, 0 missing, 0 different

So this ECO chip implements the patched RTL's synthesis, proved cone by
cone, where release-1's did not. Its routed nets read -11.38 ns of func
setup at slow in the flow's extraction (``u_filter_b/snap_stale``), and
its repair round stopped in the reroute::

  [WARNING GRT-0115] Global routing finished with congestion.   (1 overflow on Metal3)
  [ERROR DRT-0352] Input route guides are congested.

The round's global route leaves one overflow in the merge area after 30
rounds, which detailed routing refuses. It was not run again in this
session, and the chip was not signed off.

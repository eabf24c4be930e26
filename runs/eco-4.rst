eco-4: a smaller netlist difference, and the ECO chip rebuilt on the frozen chip
================================================================================

The build folder of the earlier runs was gone, so the frozen chip was built
again from an empty folder at commit 0606d5b (the frozen flow is that of
32cbeda) with ``make route-repair NUM_CORES=8``, beside the ECO's bench
run: about 1 h 40 min from synthesis to the sealed GDS of the repaired chip.
Its sign-off, run alone with ``signoff run signoff/oystercatcher.toml -j 4``,
ended::

  SIGNOFF OPEN oystercatcher (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing (16 of 16 figures within 2% of runs/signoff.csv) and
every miss equal to release-1's (-0.7421 ns at the scan-in links, -0.0354 ns
of hold at the window A scan link, the same electrical and clock items). The
routing item's ``tool:`` row was tried again in this run and fails as
before on the 72 bond-pad pins on TopMetal2. ``make own-checks`` gave the
release-1 results (floorplan and clock report failing on their rows, scan,
four-state, pad list and grid current density passing).

The ECO was then built on that chip with ``make eco NUM_CORES=8``.

Cause of the ECO's timing
-------------------------

The ECO chips of runs eco-3 and release-1 missed func setup by 7.92 ns. A
reading of release-1's routed ECO chip with the rule of
``scripts/eco_netlen.py`` found the new cells driving routes far longer
than their cells' spread: 29 nets of the ECO ran over four times their
half-perimeter,
24 of them 200 to 300 um nets of ``u_regs`` in the congested centre column,
because the netlist difference was large. The patch rebuilt the SPI read
multiplexer of ``oc_regs`` (0x1A and 0x2A are new counters) and the filters'
decision and state logic, so the plan replaced 1,417 frozen cells with
2,730 new ones (u_regs alone 975 and 1,375).

Changes
-------

- ``eco/stale_filter.patch`` is written so that the frozen logic stays: in
  ``oc_regs`` the read value of the registers and of the counters before
  ``STALE_A`` passes ``oc_eco_cut`` (a pass-through module, kept as a
  synthesis boundary like every module) and the two stale counters' terms
  are ORed in after it; in ``oc_rx_filter`` the next decision flags, the
  late class and the next state are computed as the frozen RTL does, pass
  ``oc_eco_cut``, and the stale drop is applied after it.
  ``eco/patch_equiv.sh`` (``make eco-equiv``, now part of ``make ci``)
  proves ``oc_rx_filter`` (1,301 equivalence points) and ``oc_regs``
  (5,756) equal to those of the reviewed patch of commit 27266ce; a patch
  whose overwrite flag takes the duplicate flag's value, or whose stale read
  term drops ``STALE_B``, makes it fail. An OR replaced by an XOR in the
  read term passed, since the stale counters and the other read sources are
  never selected together, so it is the same function.
- ``eco/eco_netlist.py`` also takes a new net from the frozen netlist when
  its 8,192 random words equal a frozen net's and ABC's ``cec`` proves the
  two cones equal; a refused pair tries the next candidate, and the plan is
  computed again until every match it uses is proved.
- ``eco/eco_last.tcl``, a last stage on the routed ECO chip (below).

The patched copy passed ``signoff run signoff/oystercatcher_eco.toml --only
design,bench,mutants,coverage`` (design 14 of 14, bench 18 of 18, mutants 2
of 2 with the known survivors 12, 14 and 91 of run bench-1, coverage 6 of
6).

Plan
----

.. list-table::
   :header-rows: 1

   * - Plan on the synthesis of the frozen RTL and of the patched copy
       (release-1's synthesis; this build's gives the same counts)
     - cells added
     - frozen cells removed
   * - release-1's patch and matching
     - 2,730
     - 1,417
   * - the frozen read logic kept in ``u_regs`` alone
     - 2,693
     - 1,355
   * - and nets matched by value with ``cec``
     - 1,590
     - 540
   * - and the cut modules, with refused pairs retried (this run)
     - 1,301
     - 309

The last plan changes 576 sinks (132 on frozen registers or macros), adds
148 flops and clock gates, and takes 121 nets from the frozen netlist by
function (101 candidate pairs refused by ABC). Per unit it adds 491 cells to
``u_regs`` (75 removed), 286 to ``u_merge`` (232), 275 to ``u_filter_a``
(1) and 249 to ``u_filter_b`` (1). The plan on this build's synthesis gives
the same counts as on release-1's.

ECO build
---------

``eco/eco_apply.tcl`` removed 296 cells of the plan (13 were gone before)
and 44 that then drove nothing, added 1,388 (72 ties, 15 clock leaves), and
after its repair counted 1,710 cells added, 340 removed, 102 resized and 31
of 58,751 frozen standard cells moved (0.05%). 2,715 nets were rerouted:
the global router ended with no overflow (eco-3's needed all 30 congestion
rounds), detailed routing with 0 violations, and two antenna rounds.
``scripts/eco_netlen.py`` on the routed DEF finds 2 of the 2,304 nets with
ECO cells over four times their half-perimeter plus 50 um, against 29
before: ``u_filter_a/frame[3]`` (674 um of spread, 3,619 um routed) and
``u_filter_b/held_word0[7]`` (365 and 3,273 um).

Func setup at slow with each chip's own extraction at sign-off's factor of
1.12 (``eco/eco_func_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - chip
     - worst slack
     - core_clk worst
     - TNS
   * - ``eco`` (routed ECO)
     - -1.64 ns
     - -1.64 ns, ``u_merge/rd_req_a`` to ``u_filter_a/wr_data[57]``
     - -99.54 ns
   * - ``eco_fix`` (routed repair round)
     - -0.74 ns (scan-in link, as the frozen chip)
     - -0.64 ns, ``written_a`` to ``u_merge/next_seq[15]``
     - -1.39 ns
   * - ``eco_last``, no setup margin (trial)
     - -0.74 ns
     - -0.39 ns at ``look_words_a[4]``, -0.34 ns at ``next_seq[15]``
     - -3.59 ns
   * - ``eco_last``, 0.4 ns setup margin
     - -0.74 ns
     - -0.13 ns at ``next_seq[15]``
     - -0.87 ns

On ``eco`` the worst path runs through ``u_window_a/_1517_``, an
``sg13g2_inv_1`` whose net now also feeds a new a221oi of the merge 2.4 mm
away (0.565 pF, 3.5 ns of slew); the repair round buffers it. On ``eco_fix``
the merge's ``next_seq[15]`` misses because the ECO's repair put a new
buffer (``fanout19709``) between ``fanout9112`` and a frozen load on the
path, which had +0.16 ns on the frozen chip; the rest of the path is
frozen (an ``sg13g2_nand2_2`` driving 740 um of wire, then an
``sg13g2_o21ai_1``). The round's own session had spent its passes on video
output paths that its two-corner view misjudges (-3.78 ns at ``vid_data[1]``
there, met at sign-off).

``eco/eco_last.tcl`` therefore reads func alone at the slow corner with the
round's extraction, repairs slew and capacitance, then setup, legalizes the
new and resized cells and reroutes the changed nets. Its first trial reached
+0.02 ns in its own view and -0.39 ns once rerouted and extracted, since the
resizer judges the nets that it creates or resizes by their placement
estimate; a setup repair there also removed a delay cell of the scan-in
links, which shift hold needs, so the links are left out of its setup
repair. With 0.4 ns of setup margin it reached +0.34 ns in its view, rerouted
99 nets with 0 violations after one antenna round, and left -0.13 ns at
``next_seq[15]``. Its slew and capacitance repair did not hold at
``u_filter_a/frame[3]``, which still routes around the macros at 722 fF.

Sign-off of the repair round's chip
-----------------------------------

``signoff run signoff/oystercatcher_eco.toml --only
frozen,equiv,rtl,slack,electrical,clocks`` on ``eco_fix``::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  electrical   10 of 28 items passed
  FAIL  slack        50 of 57 items passed
  FAIL  clocks       19 of 24 items passed

Equivalence and the RTL check now pass on the ECO chip: the sixteen merge
registers of release-1 are gone. Slack fails at the frozen chip's scan-in
links (-0.742 ns) and ``next_seq[15]`` (2 endpoints, 1.385 ns in all), at
the frozen chip's window A scan link in hold (-0.020 ns at slow, -0.030 ns
at typical) and at the test-mode ``vid_clk`` output (-0.447 ns); func hold
is met at every corner, where release-1's ECO chip missed by 0.379 ns.
Electrical fails at the six clock nets over the fanout limit of the frozen
chip and at ``u_filter_a/frame[3]`` (722 fF, 2.965 ns at two new inputs).
Clocks fails at clock slew (176 ps at typical, 10 window A pins) and test-mode
port skew (1.66 ns and 1.68 ns), as on the frozen chip.

The final ECO chip
------------------

``make eco-checks`` on ``eco_last``::

  standard cells: 60022 frozen, 59632 in place (99.35%, at least 97%), 49 moved, 341 removed, 143 resized, 1956 added
  macros: 12 frozen, 12 in place, 0 moved, 0 removed, 0 of another master
  pads: 373 frozen, 373 in place, 0 moved, 0 removed, 0 of another master
  LATENCY PASS: 7 core cycles at most, limit 7, 142 writes after a pause in the reads (6_final.v)

``eco/eco_netlist.py --check`` on its netlist: 6,496 cones of another
structure, all proved equal by ABC, and 29,159 register, macro and output
inputs compared, 0 different. ``scripts/scan_shift.sh`` on its netlist
shifts all eight chains (8,295 scan flops; the 146 new flops are outside
them): SCAN PASS.

Sign-off of the ECO chip
------------------------

``signoff run signoff/oystercatcher_eco.toml -j 4 --record`` on ``eco_last``,
alone on the machine, took 66 minutes and ended::

  SIGNOFF FAIL oystercatcher_eco (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Passing: lock, design, size, structure, antenna, crossings, equiv,
placement, frozen, bench (18 of 18), grid, coverage, parasitics, corners,
power (73.52 mW), constrained, exceptions, sdc, macros, ir, lvs (26 of 26),
gatesim (22 of 22), rtl, mutants, drc (no marker, seal ring and fill) and
goals. ``record`` wrote the ECO's figures to runs/signoff.csv. The failures::

  fail setup/func/slow_1p08V_125C: -0.74235 ns, rxb_data[2] to u_core/u_filter_b/bytes_needed[12]$_SDFFCE_PN0P_/SCD; 2 of 17790 endpoints miss, by 0.8723 ns in all
  fail output_setup/shift/slow_1p08V_125C: -0.44702 ns, core_clk to vid_clk
  fail hold/shift/slow_1p08V_125C: -0.019261 ns, u_core/u_window_a/dout_q[3][9]$_DFF_P_/Q to u_core/u_window_a/tags[390]$_DFF_P_/SCD
  fail hold/shift/typ_1p20V_25C: -0.029304 ns, the same scan link
  (capture: the same three)
  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_filter_a/eco_cell_180/A2 2.964 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core/u_filter_a/frame[3]$_DFFE_PP_/Q 721.8 fF (at most 600), fanout19824/X 380.9 fF (at most 300)
  fail fanout/*: 6 pins over; worst clkbuf_0_u_core/spi_clock/X 16 (at most 8)
  fail clocks slew/*/typ_1p20V_25C: 176.69 ps (at most 150), 10 of 8441 pins over
  fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6611 ns; capture 1.6837 ns (at most 1.2)
  fail top_layer: 72 nets above Metal5 (the bond pads' pins on TopMetal2)

The second setup endpoint is ``u_merge/next_seq[15]`` at -0.130 ns. The ECO's
rows of ``signoff/pending`` (prefix ``oystercatcher_eco:``) were written
while this run went on, from its figures, so it read none of them.
``signoff run ... --only slack,electrical,clocks,routing`` with the rows in
place then ended::

  OPEN  electrical   7 of 28 items passed
  OPEN  slack        50 of 57 items passed
  OPEN  routing      5 of 6 items passed
  OPEN  clocks       19 of 24 items passed

so every miss of the ECO chip lies under a listed row, and the ECO chip's
sign-off would end SIGNOFF OPEN with the 26 checks that passed above; a
full run with the rows in place was not made in this run.

Against release-1's ECO chip (runs/signoff.csv): setup slack -7.921 to
-0.742 ns, hold -0.379 to -0.029 ns, wire length 6.56 to 6.06 m, cell area
1,128,400 to 1,121,380 um2, power 73.64 to 73.52 mW.

``make handoff`` built the hand-off views of this chip from the run's
parasitics.

Not done
--------

- The remaining ECO misses of its own: ``next_seq[15]`` and the three nets
  whose slew and capacitance ``eco/eco_last.tcl`` leaves. A trial second
  pass of the stage on the signed-off chip's own extraction (flow variant
  ``eco_last2``, run by hand with ``ECO_LAST_FROM=eco_last``, not in the
  Makefile, not signed off) rerouted 16 nets with 0 violations, and in the
  flow's extraction at slow left func setup only at the scan-in link (TNS
  -0.74 ns, ``next_seq[15]`` met), but ``u_filter_a/frame[3]`` stayed at
  722 fF with 2.96 ns at its two new inputs, ``fanout19824`` at 0.39 pF,
  and two buffers of that pass added 0.34 pF and 2.57 ns misses of their
  own. Its repair reported 25 capacitance misses and buffered 31 nets, yet
  left ``frame[3]``, whose cause is not yet read. Buffers placed by the ECO
  for new loads, so that frozen critical loads stay on their driver, are
  the other next attempt; not built.
- No single ``make signoff`` from a clean checkout at one commit.

eco-5: the ECO's last stage in two rounds, with a repair of extracted loads
==========================================================================

Run eco-4 left three kinds of miss on the ECO chip that the ECO itself made:
``u_filter_a/frame[3]`` at 721.8 fF against 600 (with 2.964 ns of slew at
its two far loads), a buffer of the last stage at 380.9 fF against 300, and
func setup at ``u_merge/next_seq[15]`` (-0.130 ns). This run read their
causes on eco-4's databases, tried the changes there, and then built the ECO
chip with them on the frozen chip of run route-6.

Why the last stage left ``frame[3]``
------------------------------------

A session with the last stage's set-up on eco-4's ``eco_fix`` database
(func alone at slow, the round's extraction at sign-off's factor of 1.12)
read the net before and after ``repair_design -slew_margin 20 -cap_margin
20``::

  Net u_core/u_filter_a/frame[3]
   Wire capacitance: 0.71
   Total capacitance: 0.72-0.72
  Driver pins
   u_core/u_filter_a/frame[3]$_DFFE_PP_/Q output (sg13g2_dfrbpq_2) (682, 1816)
  Load pins
   u_core/u_filter_a/eco_cell_124/A0 input (sg13g2_mux2_1) (735, 1778)
   u_core/u_filter_a/eco_cell_180/A2 input (sg13g2_o21ai_1) (530, 2244)
   u_core/u_filter_a/eco_cell_181/B2 input (sg13g2_a22oi_1) (525, 2240)

  [INFO RSZ-0036] Found 27 capacitance violations.
  [INFO RSZ-0038] Inserted 13 buffers in 36 nets.

and the net was the same after the repair. The repair reads the net's
capacitance from the extraction but plans its buffering on the placement's
Steiner tree, which for these pins is about 700 um and needs no buffer; the
driver is already the largest ``dfrbpq``. The routed wire (decoded from the
database) leaves the flop east on Metal5 to x = 1,516 um, runs north in the
column between the windows and the line buffers to y = 2,606 um, back west
over window A's macros on Metal5 to the core's west edge and south to the
loads: 3,620 um.

Changes
-------

- ``eco/eco_last.tcl`` lists, after ``repair_design``, every net whose
  capacitance or slew in the extraction is within 10% of its limit (pad
  pins and clock nets aside) and gives it an ``sg13g2_buf_4`` (1.2 pF
  limit) beside its driver for all its loads, or the next size of driver if
  the driver is a buffer.
- The stage bars ``sg13g2_buf_1`` (300 fF), since a buffer it adds gets a
  net that the router may lead around the macros as well.
- The stage runs twice (``eco/eco.mk``): flow variant ``eco_pass`` from the
  repair round ``eco_fix``, and ``eco_last`` from ``eco_pass`` on
  ``eco_pass``'s own extraction. Each round's rerouted nets read longer in
  the next extraction than in the placement estimate that the resizer judged
  them by.

Trials on eco-4's databases
---------------------------

Both trials ran the changed script by hand (flow variants ``eco_try`` and
``eco_try2``), each followed by the flow's final report, and were read with
``eco/eco_func_timing.tcl`` (func at slow, the trial's extraction at 1.12)
and ``report_check_types -max_slew -max_cap -violators``.

.. list-table::
   :header-rows: 1

   * - chip
     - buffered for extracted load
     - func at slow besides the scan-in link
     - load misses (pads aside)
   * - ``eco_fix`` of eco-4 (start)
     - 
     - -0.64 ns at ``next_seq[15]``
     - ``frame[3]`` 0.72 pF, its loads 2.96 ns
   * - first round (``eco_try``)
     - 4 nets (``frame[3]``, a line-buffer data input, an ECO inverter,
       ``lb_wr_data[24]``); 98 nets rerouted
     - -0.27 ns at ``next_seq[15]`` (own view after repair +0.19 ns)
     - 2 frozen flop outputs at 0.30 and 0.32 pF against 0.30
   * - second round (``eco_try2``)
     - 1 net (``aged_a[7]``); 31 nets rerouted
     - -0.007 ns at ``u_window_a/rd_data[50]``, 0.000 at
       ``look_words_a[4]``
     - none

In the first round the ``next_seq[15]`` path still runs through
``u_merge/_5776_``, an ``sg13g2_nand2_2`` driving 373 fF of wire (1.84 ns of
slew) into an ``sg13g2_o21ai_1``; the second round, on the first round's
extraction, repairs it.

ECO build on route-6's frozen chip
----------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 7dfc8dd built
the ECO chip while the frozen chip was signed off. The plan was that of
run eco-4 (the synthesis of both netlists unchanged): 1,301 cells added,
309 removed.

.. list-table::
   :header-rows: 1

   * - stage (flow variant)
     - time
     - result
   * - placement, repair, routing, antennas, report (``eco``)
     - 28 min
     - 1,388 cells added (72 ties, 15 clock leaves), after the repair
       1,712 added, 339 removed, 100 resized, 27 of 58,769 frozen
       standard cells moved; 2,721 nets rerouted, 0 routing violations
       after two antenna rounds
   * - routed repair round (``eco_fix``)
     - 20 min
     - ``eco/eco_netlist.py --check``: 29,159 inputs compared, 0
       different
   * - last stage, first round (``eco_pass``)
     - 17 min
     - 3 nets for their extracted load (``u_filter_a/eco_net_287``, a
       line-buffer data input's ``sg13g2_buf_4`` made an ``sg13g2_buf_8``,
       ``aged_a[3]``); setup repair -0.21 to +0.33 ns in its view, no hold
       miss at slow; 113 nets rerouted; func at slow +0.03 ns in its
       extraction
   * - last stage, second round (``eco_last``)
     - 14 min, and GDS
     - 1 net for its extracted load (``lb_wr_data[24]``); 19 nets
       rerouted, 0 routing violations; func at slow -0.020 ns at
       ``next_seq[15]`` in its extraction; ``eco_netlist.py --check`` 0
       different

``make eco-checks``: 59,575 of 59,957 frozen standard cells in place
(99.36%; 339 removed, 43 moved, 151 resized, 1,945 added), 12 macros and
373 pad cells in place, outline unchanged; latency 7 core cycles at most.

Sign-off after two rounds
-------------------------

``signoff run signoff/oystercatcher_eco.toml -j 4 --record``, after the
frozen chip's run, 75 minutes::

  SIGNOFF OPEN oystercatcher_eco (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

``equiv``, ``rtl``, ``frozen``, DRC (0 markers), LVS (26 of 26), gatesim
(22 of 22), mutants, IR drop (0.457%) and power (73.52 mW) pass; ``record``
wrote the ECO's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - eco-5
     - eco-4
   * - func setup at slow
     - -0.0177 ns at ``next_seq[15]`` (1 of 17,790 endpoints); the
       scan-in links met
     - -0.742 ns (scan-in link) and -0.130 ns (``next_seq[15]``)
   * - func hold
     - met at every corner
     - met
   * - shift and capture hold
     - -0.071 ns at slow, -0.066 at typical, -0.021 at fast at one window A
       scan link (``u_merge/look_stamp_a[16]`` to ``u_window_a/tags[423]``
       SCD)
     - -0.019 ns at slow, -0.029 at typical (another window A scan link)
   * - slew and capacitance
     - none
     - 3 slew pins (2.964 ns), 4 capacitance pins (721.8 fF)
   * - fanout
     - the frozen tree's 6 clock nets
     - the same
   * - test-mode ``vid_clk``, port skew, clock slew
     - -0.401 ns; 1.661 ns; 171 ps at 5 pins
     - -0.447 ns; 1.661 and 1.684 ns; 177 ps at 10 pins
   * - wire, power, IR drop
     - 6.06 m, 73.52 mW, 0.457%
     - 6.06 m, 73.52 mW, not listed here

Every miss lies under an ``oystercatcher_eco`` row of ``signoff/pending``.

Third round
-----------

A third round of the last stage on this chip, by hand as flow variant
``eco_try3`` with six threads, buffered no net for its extracted load,
repaired setup to +0.33 ns in its own view and rerouted 14 nets with 0
violations; its own extraction read func at slow +0.08 ns, func hold +0.07
ns at slow and +0.05 ns at fast, and no load miss. ``eco/eco.mk`` then got
the third round (commit 0eefe96: flow variants ``eco_pass``, ``eco_pass2``
and ``eco_last``). The second round's database was moved to ``eco_pass2``,
the variant that the same script and input give it, rather than built
again, and ``make eco NUM_CORES=8`` built the third round into
``eco_last``: the same 14 nets and figures as the trial, ``eco_netlist.py
--check`` 0 different. ``make eco-checks``: 59,572 of 59,957 frozen
standard cells in place (99.36%; 339 removed, 46 moved, 153 resized, 1,951
added), macros, pads and outline unchanged, latency 7 core cycles.
``scripts/scan_shift.sh`` on its netlist: SCAN PASS (8,295 scan flops,
1,294 shift cycles).

``signoff run signoff/oystercatcher_eco.toml -j 4 --record``::

  SIGNOFF OPEN oystercatcher_eco (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

``func`` meets setup at slow (+0.084 ns; the func setup row of
``signoff/pending`` was removed before the run, from the flow's +0.08 ns)
and hold at every corner (+0.067 ns at slow, +0.075 at typical, +0.020 at
fast). ``equiv``, ``rtl``, ``frozen``, DRC (0 markers), LVS, gatesim (22 of
22), mutants, IR drop (0.457%) and power (73.52 mW) pass. Open, each on a
row: the test-mode ``vid_clk`` output (-0.401 ns), hold in ``shift`` and
``capture`` at the window A scan link ``u_merge/look_stamp_a[16]`` to
``u_window_a/tags[423]`` SCD (-0.071 ns at slow, -0.066 at typical, -0.021
at fast), clock slew (171 ps at 5 pins), test-mode port skew (1.661 ns), the
frozen tree's 6 clock nets over the fanout limit and the bond pads'
``tool:`` row. ``record`` wrote the figures to ``runs/signoff.csv``, and
the hand-off views were built again from this chip (``make handoff``).

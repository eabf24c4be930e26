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

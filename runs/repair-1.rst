repair-1: repair on route-1's routed database with extracted parasitics
======================================================================

``make route-repair`` reads the routed chip (``base/6_final.odb``) and the
extraction of each flow corner, repairs slew, capacitance, setup and hold,
reroutes the changed nets and writes a flow variant of its own
(``results/ihp-sg13g2/oystercatcher/route_repair``). The final report and GDS
steps of the stock flow then run on it, and ``flow/gds_finish.sh`` seals and
fills the GDS. It was developed on a copy of route-1's database (SLOTS = 16)
with sign-off's ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of
route-1, at eight threads.

Trials
------

The first trials followed the ECO round of the closing notes, with the
global router's incremental mode around the repairs. Its end step ran the
maze router for over 20 minutes on each of two tries, once after a full
global route had loaded the router, and both were stopped. A plain
``global_route`` after the wires of the changed nets are destroyed routes
only the nets without wires (3,123 in 29 s), so the stage uses that.

Read alone, the SPEF left the nets that the resizer creates without wires::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

That run (1,119 buffers, 316 hold buffers, 4,240 nets rerouted) completed in
49 minutes to the sealed GDS, but its buffers were sg13g2_buf_1 on routes of
200 fF and more. Timed with its own extraction it had 131 slew and 136
capacitance misses and setup at -6.654 ns at slow. The stage now estimates
every net from ``flow/layer_rc.tcl`` first and reads the SPEF over it, so
only the new and changed nets carry the estimate. With the 1,000 um wire
limit ``repair_design`` inserted 1,135 buffers, and without it 498, after
which setup repair reached +0.01 ns in the flow's session. The limit was
left out, since the routed nets are judged by their extraction. Removing the
fillers after the SPEF was read stopped ``repair_design`` with EST-0104, so
they are removed first.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``repair_design``, margins 20%
     - 14
     - 391 resized, 498 buffers in 589 nets
   * - ``repair_timing -setup``
     - 39
     - 654 endpoints, WNS +0.005 ns in the flow's session
   * - ``repair_timing -hold``
     - 8
     - 20 hold buffers, -0.370 ns left on a scan input (RSZ-0064)
   * - legalization, wires destroyed
     - 
     - 2,295 routed nets lose their wires
   * - ``global_route``
     - 29
     - 3,123 nets routed
   * - ``detailed_route`` and two antenna rounds
     - 564, 438, 456
     - 0 violations each, 332 then 51 diodes, 0 antenna violations
   * - the stage as a whole
     - 1,654
     - 27.6 minutes at eight threads, on a machine shared with other runs

``make route-repair`` took 39 minutes in all, with 5 for the final report
and extraction and 6 for the seal ring and fill.

Figures
-------

Each corner was timed in a session of its own (``openroad``, one Liberty
corner, ``read_spef``, route-1's ``oystercatcher_func.sdc`` with sign-off's
SDC helper). Before uses sign-off's SPEF, and after uses the flow's
extraction of the repaired chip at sign-off's capacitance factor (1.12,
1.0, 0.88). On route-1 the second method gives the same slew and capacitance
counts and the same setup WNS as the first. Pad pins facing the board are
left out of the counts, which therefore differ from sign-off's 731 and 435
by a few pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Typical, before
     - Typical, after
     - Fast, before
     - Fast, after
   * - slew misses (worst, ns)
     - 747 (4.52)
     - 4 (3.03)
     - 2 (2.62)
     - 0
     - 0
     - 0
   * - capacitance misses (worst, pF)
     - 438 (0.55)
     - 33 (0.47)
     - 268 (0.49)
     - 12 (0.42)
     - 129 (0.44)
     - 2 (0.38)
   * - setup WNS (TNS), ns
     - -1.662 (-192.3)
     - -0.610 (-28.2)
     - 2.182
     - 2.284
     - 3.438
     - 3.451
   * - hold WNS, ns (video outputs)
     - -0.957
     - -0.956
     - -1.384
     - -1.383
     - -1.586
     - -1.586
   * - hold to register data pins, ns
     - -0.095
     - 0.045
     - -0.103
     - -0.048
     - -0.160
     - -0.155

The worst setup path after the repair ends at
``u_core/u_depacketizer/wr_hi_row[11]``, through an sg13g2_nand2_2 on
324 fF and an sg13g2_nor2_1 on 188 fF. Those nets were rerouted longer than
their placement estimate, and the remaining capacitance misses (worst
``u_core/u_regs/ssrc_b[12]$_DFF_PN0_/Q``) are of the same kind. A second round on the
stage's own result is the next step. The video output hold belongs to
route-1's RTL, which predates ``oc_video_delay``.

Not run
-------

Sign-off on the result, the project's own checks and a second round. The
register hold figures come from this session, not from sign-off's, which
gave -0.011 ns at typical and -0.023 ns at fast on route-1.

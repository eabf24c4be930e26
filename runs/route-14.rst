route-14: both chips with every mend, from commit e63518a
=========================================================

A fresh clone of commit e63518a, placed beside the locked limits, with its
``build`` a link to an empty folder, ran::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8

e63518a is the first commit with every RTL mend listed under RTL freeze in
the README (b9fc590 and e63518a), the constraints that time the paths
through asynchronous clears and a mode-0 master's falling-edge ``spi_mosi``
(9ebd433 to 5afba48), and the flow changes made after run route-11: the
trim's second pass (97fed8f), the merged extraction of a round's later
sessions, the scan-in link steps (a4a8d90), the hold sessions' endpoint
cells (run hold-1) and the extraction-name check (b14127a). ``signoff`` was
version 1.6d. The machine ran nothing else of weight but CI at ea79f72 (at
the lowest priority, 23:42 to 00:02) and the sign-off of one check.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 23:09 to 00:50 (1 h 41 min; detailed routing 40 min)
     - flow variant ``base``; 0 router violations
   * - routed repair round
     - 00:50 to 01:29 (39 min)
     - ``route_repair``
   * - last round, twice
     - 01:29 to 02:49 (80 min)
     - ``route_pass``, then ``route_last``, the frozen chip
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 02:49 to 05:03 (2 h 14 min; DRC alone 2 h 3 min)
     - SIGNOFF FAIL, 25 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round and three last rounds (8 threads)
     - 02:49 to 05:54, then own and ECO checks
     - ``eco_last``; its sign-off began at 06:03 and had not ended

The flow
--------

- Synthesis: 42,965 cells in sign-off's count (42,997 in the flow's
  statistics), within the ceiling of
  62,000. Die 2,818 x 4,326 um (12,190,668 um2, limit 12,324,774), core
  2,141.76 x 3,647.7 um; 53% utilization after placement with scan. Eight
  scan chains of 1,091 to 1,092 flops (8,729 in all).
- Tree stage: the flow's two-corner reading -4.20 ns at the video outputs
  (the forwarded clock's known reading, -4.12 in route-13), hold -1.30 ns
  at ``u_capture_b/data_q[2]`` before the test-mode sessions, which end at
  +0.05 ns.
- Detailed routing: 0 violations after its passes (40 minutes).
- The trim of the routed tree: 6,959 ``core_clk`` registers (1,298 at macro
  pins), 4.167 to 4.896 ns at slow, mean 4.431 ns, band 4.281 to 4.581 ns.
- First last round, func at slow with the round's extraction: -0.68 ns
  before the stage (the scan-in links into ``u_spi/wr_data[29]`` and
  ``u_spi/count[1]``) and ``core_clk`` -0.24 ns (``u_merge/copy_stamp_b[9]``,
  the skew lookup); after its setup repair -0.81 ns at ``u_spi/count[1]``
  SCD. The link steps moved both links up their chains of hold delay cells
  (+0.587 and +0.599 ns) and refused further steps, which would have left
  0.038 to 0.079 ns of shift hold at fast against the steps' floor of 0.1.
- Second last round: func at slow -0.15 ns before and after its repair, one
  link listed (``u_spi/count[1]`` SCD at -0.244 ns), whose every step was
  refused for the same floor.

Frozen chip
-----------

::

  SIGNOFF FAIL oystercatcher (not signed off): 25 passed; failed: crossings, slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - route-11 (3ddd261)
     - route-14
   * - func setup at slow
     - +0.307 ns
     - -0.123 ns at one endpoint (below)
   * - func hold, slow / typical / fast
     - +0.058 / +0.044 / +0.0016 ns
     - +0.096 / +0.074 / +0.046 ns; shift and capture +0.076 / +0.069 / +0.021 ns (fast: ``u_fifo_b/store[6][14]`` SCD)
   * - test-mode ``vid_clk`` output at slow
     - +0.708 ns
     - +0.759 ns (shift and capture)
   * - test-mode port skew at slow
     - 0.832 ns
     - 1.044 ns in shift, 1.2096 ns in capture (below)
   * - crossings
     - 18 of 18
     - 17 of 18: ``spi_cs_n`` to ``u_spi/framing`` unlisted (below)
   * - clock slew, electrical
     - 70 ps; no pin over
     - 68 ps; no slew, capacitance or fanout pin (28 of 28)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.394% / 0.363%, 70.72 mW
     - 0 markers (7,357 s), clean (26 of 26), 0.439% on VDD (5.27 mV) and 0.365% on VSS, 73.25 mW
   * - bench, coverage, gatesim, equiv, rtl
     - 17 of 17; 99.1%; 20 of 20; pass; pass
     - 18 of 18; 99.18% of lines, 98.82% of branches; 22 of 22; 6 of 6; 7 of 7
   * - mutants
     - survivors 12 and 91
     - pass; survivors 12, 14 and 94, set-aside 5 (as in bench-3)

Setup. The one miss is the scan-in link from ``rxa_data[0]`` to
``u_spi/count[1]``'s scan input, which func bounds at 9.708 ns from the
pin::

  Startpoint: rxa_data[0] (input port clocked by rxa_clk)
  Endpoint: u_core/u_spi/count[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by spi_sclk)
     4.000    input external delay
     5.050 v  u_pad_rxa_data_0/p2c (sg13g2_IOPadIn)
     5.823 v  u_core/hold20338/X (sg13g2_dlygate4sd3_1)      18 fF
     7.125 v  u_core/hold16667/X (sg13g2_dlygate4sd3_1)     156 fF, 3 loads
     8.396 v  u_core/hold16668/X (sg13g2_dlygate4sd3_1)      57 fF
     9.403 v  u_core/u_spi/hold19663/X (sg13g2_dlygate4sd3_1) 48 fF
     9.410 v  u_core/u_spi/count[1]$_DFFE_PN0P_/SCD
     9.286    data required time (max_delay 9.708, setup 0.422)
    -0.123    slack (VIOLATED)

The chain ``rxa_data[0]`` starts on an SPI flop: its band of the
stitching (``flow/scan_stitch.tcl``) holds no receive flop, so the band's
walk puts the SPI flops first, and the link runs from the receive pad
across the core to the SPI block. The delay cells that shift hold put on
it drive that wire (156 fF behind ``hold16667``), so each takes 1.0 to
1.3 ns at slow instead of 0.65 to 0.75 ns. The link steps of the last
rounds could not take enough delay off it without leaving less than their
floor of 0.1 ns of shift hold at fast.

Port skew. In capture mode the registers on port paths are now those that
``rst_n`` reaches through the timed clear arcs too (6,020), and
``u_raster/format_q[0]``, which samples the format bits of the ``CONTROL``
register that ``rst_n`` clears, is clocked at 2.774 ns against a mean of
3.984 ns: 1.2096 ns against 1.2 (3% of the 40 ns test period). No other
register is over.

Crossings. The entry for the core's select synchronizer, added in 9d0d27e,
names ``spi_cs_n``, so sign-off takes it as asynchronous and asks for an
entry for its clear of the SPI slave's framing flag. Commit 3e39925 adds
it; with that configuration, ``signoff run ... --only crossings`` on this
chip passes 19 of 19.

Own checks, run by hand on this chip with the commands of ``make
own-checks`` while the ECO chip was built: scan shift (all eight chains),
four-state simulation, the pad list and the extraction names (every
session that reads its own chip's extraction) PASS. The floorplan check
FAILS on the receive strip alone: 53.7% placed, 200.2 um wide, against
below 50% (49.2% in route-11); utilization 52.82% after placement with scan
and 55.81% routed. The clock report FAILS: ``core_clk`` skew 0.609 ns at
slow (3.892 to 4.501 ns, mean 4.179 ns) and 0.522 ns at fast against 0.4;
macro leads 0.404 to 1.057 ns at slow (``u_window_b/u_sram0`` A_CLK at
0.404 ns) and 0.085 to 0.489 ns at fast; clock pin slew 0.105 ns at slow.
The clock report reads each chip's final extraction without derates. On
the chips of the earlier stages it reads ``core_clk`` skew 0.672 ns at slow
(0.453 ns at fast) on the routed repair round's chip and 0.578 ns (0.514 ns)
on the first last round's, after the trim, whose own view (derated, on the
round's extraction, the nets it changed estimated from placement) went from
4.167 to 4.896 ns to 4.287 to 4.693 ns (0.406 ns) with 23 removals and 3
insertions. The trim's view and the report's differ by more than the
derate: the report's earliest registers sit at 3.923 ns against the trim's
4.287 ns derated (about 4.08 ns without). On the frozen chip both ends
are window tag registers, which each slot's clock gate drives
(``u_tag_gate``): the earliest are ``u_window_b/tags[301]`` to
``tags[310]`` at 3.892 ns and ``tags[459]`` to ``tags[468]`` at 3.92 ns,
the latest ``u_window_a/tags[395]`` to ``tags[403]`` at 4.50 ns; 110 of
the 6,959 registers lie below 4.0 ns. Why the trim's view of those gated
branches parts from the final extraction's is not yet read. The grid
current density check (``scripts/ir_em.py``), run once sign-off's report
existed, PASSES.

The routing row is the bond pads' ``tool:`` row, tried again with
``signoff`` 1.6d: 72 nets above Metal5, each a signal pad's bond-pad pin on
TopMetal2.

ECO chip
--------

The ECO chip was built on this frozen chip: synthesis of the patched RTL,
its placement among the locked frozen cells and reroute (``eco``, 02:49 to
03:25), its routed repair round (``eco_fix``, 03:25 to 04:02) and its three
last rounds (``eco_pass``, ``eco_pass2``, ``eco_last``, 04:02 to 05:54),
each about 37 minutes. Each last round listed the link into
``u_spi/count[1]`` (-0.40, -0.29 and -0.42 ns at slow) and refused its
steps at the floor of 0.1 ns. The own checks and ECO checks followed, and
the ECO chip's sign-off (``-j 8``) began at 06:03; the session ended
before DRC and LVS had ended. What had ended by 06:37::

  PASS lock, design, size, structure, bench (19 of 19), placement, antenna, equiv,
       electrical, corners, grid, frozen (6 of 6), constrained, sdc, exceptions,
       coverage, power, macros, gatesim (24 of 24), ir (0.45% on VDD, 0.37% on VSS),
       mutants (survivors 12 and 93), rtl (7 of 7)
  OPEN routing    the bond pads' tool: row
  FAIL crossings  17 of 18: spi_cs_n to u_core.u_spi.framing unlisted (as on the frozen chip)
  FAIL slack      -0.42716 ns, rxa_data[0] to u_core/u_spi/count[1]$_DFFE_PN0P_/SCD; 1 of 18673 endpoints
  FAIL clocks     port_skew/capture/slow: 1.3182 ns (at most 1.2),
                  u_core/u_regs/g_counter[30].value[24]$_DFF_PN0_/CLK at 5.324, mean 4.006;
                  34 of 6166 port registers over

Hold at fast, from sign-off's timing reports: +0.050 ns in func, +0.034 ns
in shift and capture (``u_spi/wr_data[29]`` SCD).

ECO checks: ``scripts/eco_check.tcl`` PASS. ``scripts/eco_latency.sh``
FAILED in the run: the bench's own SPI slave and register block
(``+test=spi_overlap``, 9d0d27e) had no RTL beside the flat netlist, so
Verilator did not build. The script now compiles those modules from the
bench's copy of the RTL; run by hand on this ECO netlist it PASSES (7 core
cycles at most, 142 writes after a pause in the reads). The extraction-name
check FAILS: the ECO's sessions leave 4 to 8 names unmatched, the nets
``u_filter_a/u_decision_cut/in[3]`` and ``u_filter_b/u_decision_cut/in[3]``
(STA-1650), from the first final report on; the cause is not yet read.
Own checks on the frozen chip, as run by the make target: as above.

Open after this run
-------------------

- func setup at the scan-in link into ``u_spi/count[1]`` (-0.123 ns). The
  cause is the chain's head far from its scan-in pad. A chain head chosen
  by distance from the pad (a receive flop taken from a neighbouring band,
  as the stitching already does for a band without receive or SPI flops)
  needs a new placement; a buffer after the shared delay cell on the long
  branch, or a smaller last delay cell, could be tried on the routed chip,
  with shift hold at fast read at sign-off.
- capture-mode port skew at ``u_raster/format_q[0]`` (1.2096 ns against
  1.2). A clock delay cell or a later leaf for that register on the routed
  chip, or the trim's band applied to the capture-mode port registers.
- the ECO chip: the same two timing items (-0.427 ns at the link,
  capture port skew 1.3182 ns at the ECO's counter flops), the
  extraction-name check, and DRC and LVS, which had not ended.

route-11: one uninterrupted make signoff at commit 3ddd261
==========================================================

A fresh clone of commit 3ddd261, placed beside the locked limits, with its
``build`` a link to an empty folder, ran from start to end without a stop::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8

It is the first full run with the trim of the routed tree (run cts-6), the
strip's clock sizing (run cts-7), the floorplan check's utilization stage
(ff681da) and the ECO's new cells placed in the database's module
hierarchy (3ddd261). It has the first version of the trim, not run cts-8's
(97fed8f, committed while this run went on). ``signoff`` was version 1.6d.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 21:04 to 21:59 (55 min)
     - flow variant ``base``, byte for byte route-10's base chip (DEF)
   * - routed repair round, with the strip sizing and the trim
     - 22:02 to 22:16 (14 min)
     - ``route_repair``
   * - last round, twice
     - 22:21 to 22:54 (33 min)
     - ``route_pass``, then ``route_last``, the frozen chip
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 22:59 to 00:12 (73 min)
     - SIGNOFF OPEN, 28 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round, three last rounds, seal ring and fill (8 threads)
     - 23:00 to 01:05 (125 min)
     - ``eco_last``
   * - own checks, ECO checks
     - 01:05 to 01:13
     - see below
   * - ECO chip's sign-off (``-j 8``)
     - 01:13 to 02:25 (72 min, DRC and LVS to its end)
     - SIGNOFF FAIL, 28 passed, ``slack`` failed

The machine also ran run cts-8's trial (four threads, 21:13 to 22:48, then
its sign-off of three checks at two jobs) and CI at commit 97fed8f (at the
lowest priority, 23:09 to 23:34), so the first hours shared the cores.

Frozen chip
-----------

::

  SIGNOFF OPEN oystercatcher (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The chip is the one that run cts-7's trial had made from route-10's base
chip: every figure below that the trial read is the same.

.. list-table::
   :header-rows: 1

   * - item
     - route-10 (dc9cd67)
     - route-11
   * - func setup at slow
     - +0.293 ns, at receive B's scan-in link ``rxb_data[1]`` to
       ``u_fifo_b/store[4][19]`` SCD
     - +0.307 ns, the same link
   * - func hold, slow / typical / fast
     - +0.058 / +0.044 / +0.024 ns
     - +0.058 / +0.044 / +0.0016 ns (fast: ``u_depacketizer/wr_data[51]``
       to ``u_line_buffer/even_hi_din[19]``)
   * - test-mode ``vid_clk`` output at slow
     - +0.709 ns
     - +0.708 ns (shift and capture)
   * - test-mode hold, fast
     - +0.024 ns
     - +0.0016 ns (the same depacketizer path)
   * - test-mode port skew at slow
     - 1.027 ns, against 1.2
     - 0.832 ns (shift and capture; ``u_capture_a/data_q[9]`` at 3.032 ns
       against a mean of 3.864 ns)
   * - clock slew at typical, electrical
     - 70 ps; no pin over
     - 70 ps; no slew, capacitance or fanout pin (28 of 28)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.454% / 0.397%, 75.20 mW
     - 0 markers (863 rules), clean (26 of 26), 0.394% on VDD and 0.363% on
       VSS, 70.72 mW
   * - cells, area, wire
     - 59,943 placed, 1,104,594 um2, 55.44%; 5.47 m
     - 60,147 placed, 1,096,603 um2, 55.33%; 5.48 m
   * - bench, coverage, gatesim
     - 17 of 17; 99.1%; 20 of 20
     - 17 of 17; 99.1% of lines and of branches; 20 of 20
   * - mutants
     - 29 of 30 (19 of 20 in control)
     - 29 of 30 (19 of 20 in control), mutant 14 proved equivalent; the
       survivors 12 and 91 are those of ``runs/bench-1.rst``

The routing row is the bond pads' ``tool:`` row, tried again with
``signoff`` 1.6d: 72 nets above Metal5, each a signal pad's bond-pad pin on
TopMetal2.

Own checks (``make own-checks``) on the frozen chip: scan shift, four-state,
pad list, grid current density and the floorplan check PASS (52.67% after
placement with scan, 55.33% routed; the receive strip at 49.2% placed, the
eight chains of 1,036 to 1,038 flops). Clock report FAIL on the macro
leads at the fast corner alone: ``core_clk`` skew 0.389 ns at slow (3.829
to 4.218 ns) and 0.238 ns at fast, both met; clock pin slew 0.117 ns at
slow; leads 0.520 to 0.901 ns at slow, all 16 inside 0.5 to 1.1 ns, and
0.151 to 0.428 ns at fast, none inside.

ECO chip
--------

::

  SIGNOFF FAIL oystercatcher_eco (not signed off): 28 passed; failed: slack; open: routing; not applicable: rebuilt, levels, faults, record
  fail setup/func/slow_1p08V_125C: -0.015048 ns (at least 0), rxb_data[3] to u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD; 1 of 17790 endpoints miss, by 0.01505 ns in all

The ECO's placement put its two new clock gates into module instances of
their own (``[INFO FLW-0864] 2 module levels created for new cells whose
names cross them``), and no session that reads its own chip's extraction
found an unmatched name: the routed repair round (``eco_fix``), the first
session of each last round and every final report have no STA-1648 to
STA-1651 line (route-10: 53 to 56 in each of the last rounds' first
sessions and final reports). The hold sessions of each round read the
extraction of the chip before the round's edits and meet the nets those
changed, as on the frozen chip.

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - route-11
   * - func setup at slow
     - +0.293 ns
     - -0.015 ns at one endpoint (below)
   * - hold, worst of every mode, slow / typical / fast
     - +0.058 / +0.044 / -0.002 ns (four ECO counter flops behind
       ``g_counter[30]``'s gate)
     - +0.058 / +0.044 / +0.0016 ns (the frozen chip's depacketizer path)
   * - test-mode port skew, shift / capture
     - 1.050 / 1.147 ns
     - 0.827 / 1.094 ns (``g_counter[29].value[31]``), against 1.2
   * - clock slew at typical
     - 69 ps
     - 76 ps (``u_filter_a/frame[11]``)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.460%, 75.88 mW
     - 0 markers (863 rules), clean (26 of 26), 0.400% on VDD and 0.367%
       on VSS, 71.41 mW
   * - cells, area, wire
     - 61,531 placed, 1,129,079 um2, 55.76%
     - 61,729 placed, 1,121,686 um2, 55.66%; 5.77 m
   * - bench, gatesim, mutants
     - 18 of 18; 22 of 22; 28 of 30
     - 18 of 18; 22 of 22; 28 of 30 (mutant 14's proof undecided in its
       time, as in route-9)
   * - ECO checks
     - 99.36% of frozen cells in place; latency 7
     - 59,763 of 60,147 frozen cells in place (99.36%), 45 moved, 339
       removed, 125 resized, 1,921 added; macros and pads in place; latency
       7 core cycles at most (``scripts/eco_latency.sh``)

The setup miss is a scan-in link's func bound (``rxb_data[3]`` to the scan
input of ``u_spi/wr_data[2]``, chain 7's head):

::

  4.0000 input external delay
  0.2463 rxb_data[3] (in)
  0.7815 u_pad_rxb_data_3/p2c (sg13g2_IOPadIn)
  3.4006 five sg13g2_dlygate4sd3_1 (hold19255, hold17084, hold15236, hold17085, hold15223)
  0.1997 u_core/u_spi/rebuffer19220 (sg13g2_buf_8), 100 fF
  0.1920 u_core/u_spi/wire15063 (sg13g2_buf_16), 220 fF
  0.3275 rebuffer19274 (sg13g2_buf_16), 285 fF
  0.1495 wire to the SCD pin (0.30 ns of slew)
  9.2971 arrival against 9.2820 required (9.708 less 0.426 setup): -0.0150

The last rounds keep every delay cell and hold buffer of the scan-in links
(``flow/last_repair.tcl``), which shift-mode hold put there, and repair the
rest. In the third ECO round (``eco_last``) the setup repair saw this
endpoint at -0.243 ns, inserted one buffer and resized four cells, and
stopped at -0.033 ns (RSZ-0062). route-10's ECO chip met the same link;
on the frozen chip of this run the worst link is +0.307 ns. An own STA
session on sign-off's ECO database and fast extraction, in ``shift`` with
propagated clocks and without the 5% derate, read this link's hold at
+0.45 ns (arrival 1.76 ns, the five delay cells 0.24 to 0.26 ns each,
against 1.31 ns required), a margin of about 0.3 ns once the derate is
allowed for; one of the five cells a
size smaller (``sg13g2_dlygate4sd1_1``, 0.33 ns at slow against 0.71)
would meet the func bound. The last rounds do not make that trade, since
they judge func setup at slow and hold in other sessions.

What this decided
-----------------

The ECO chip's hold is met once its new cells sit in the module hierarchy
that their names give, and the new check (``scripts/extraction_names.sh``)
holds that for later runs. The frozen chip meets every sign-off check but
the bond pads' row and every own check but the fast macro leads, and the
receive strip and skew targets are met in a full run for the first time.
The ECO chip's remaining miss is one scan-in link's func bound, which needs
a change in the last round's treatment of the links' hold cells, or of the
chain head's place, and another full run.

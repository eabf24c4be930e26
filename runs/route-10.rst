route-10: one uninterrupted make signoff at commit dc9cd67
==========================================================

A fresh clone of commit dc9cd67, placed beside the locked limits, with its
``build`` a link to an empty folder, ran from start to end without a stop::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_ALONE_JOBS=8

It is the first full run with run cts-5's tree stage (commit 2a4c0f4), the
last round without pin swaps and with buffers on short scan-in links
(bcfe51e), and the ECO's clock leaves limited to 150 um (dc9cd67). It has
neither the trim of the routed tree (run cts-6) nor the floorplan check's
utilization stage (ff681da), which came after it. ``signoff`` was version
1.6d.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - synthesis to the base chip's GDS (8 threads)
     - 14:56 to 15:55 (59 min)
     - flow variant ``base``
   * - routed repair round
     - 15:55 to 16:19 (24 min)
     - ``route_repair``
   * - last round, twice
     - 16:19 to 16:54 (35 min)
     - ``route_pass``, then ``route_last``, the frozen chip
   * - frozen chip's sign-off (``-j 4``), beside the ECO build
     - 16:54 to 18:10 (76 min)
     - SIGNOFF OPEN, 28 passed
   * - ECO: synthesis, plan, placement among locked cells, repair, reroute,
       repair round, three last rounds, seal ring and fill (8 threads)
     - 16:54 to 18:43 (109 min)
     - ``eco_last``
   * - own checks, ECO checks
     - 18:43 to 18:50
     - see below
   * - ECO chip's sign-off (``-j 8``)
     - 18:50 to 19:59 (69 min, DRC and LVS to its end)
     - SIGNOFF FAIL, 28 passed, ``slack`` failed

The machine also ran the routed trial of run cts-6 (four threads, from
15:14 to 16:52, then its sign-off) and CI at commit 6985c16, so the first
hours of this run shared the cores; its steps took 0 to 6 minutes longer
than route-9's. The base chip's DEF is byte for byte the one that run cts-5's
trial had made from route-6's placement at four threads, so run cts-6's
trial started from this run's base chip.

Frozen chip
-----------

::

  SIGNOFF OPEN oystercatcher (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - route-9 (42f66e5)
     - route-10
   * - func setup at slow
     - +0.239 ns, at receive B's scan-in link to ``u_spi/wr_data[2]`` SCD
     - +0.293 ns, at receive B's scan-in link ``rxb_data[1]`` to
       ``u_fifo_b/store[4][19]`` SCD
   * - func hold, slow / typical / fast
     - +0.068 / +0.057 / +0.050 ns
     - +0.058 / +0.044 / +0.024 ns (fast: window B's ``din[56]`` to
       the macro's ``A_DIN[56]``)
   * - test-mode ``vid_clk`` output at slow
     - +0.382 ns
     - +0.709 ns (shift and capture)
   * - test-mode hold, fast
     - +0.009 ns (a scan-in link)
     - +0.024 ns (the same window B macro pin)
   * - test-mode port skew at slow
     - 0.957 ns (shift), 0.959 ns (capture)
     - 1.027 ns (shift and capture; ``u_capture_a/data_q[9]`` at 2.808 ns
       against a mean of 3.835 ns), against 1.2
   * - clock slew at typical, electrical
     - 70 ps; no pin over
     - 70 ps; no slew, capacitance or fanout pin (28 of 28)
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.475% / 0.383%, 72.66 mW
     - 0 markers (863 rules), clean (26 of 26), 0.454% on VDD and 0.397% on
       VSS, 75.20 mW
   * - cells, area, wire
     - 59,871 placed, 1,094,045 um2, 55.30%; 5.73 m
     - 59,943 placed, 1,104,594 um2, 55.44%; 5.47 m
   * - bench, coverage, gatesim
     - 17 of 17; 99.1%; 20 of 20
     - 17 of 17; 99.1% of lines and 99.1% of branches; 20 of 20
   * - mutants
     - 28 of 30 (19 of 20 in control)
     - 29 of 30 (19 of 20 in control), mutant 14 proved equivalent again

Own checks (``make own-checks``) on the frozen chip: scan shift, four-state,
pad list and grid current density PASS. Clock report FAIL: ``core_clk`` skew
0.491 ns at slow (3.890 to 4.381 ns) and 0.337 ns at fast (met); clock pin
slew met; macro leads 0.555 to 0.901 ns at slow, all 16 inside 0.5 to
1.1 ns, and 0.179 to 0.419 ns at fast, none inside. Floorplan FAIL, on two
items: utilization 55.44% against 52%, as the check then read it on the
routed chip (52.67% after placement with scan, the stage that the
specification names since ff681da), and the receive strip at 50.7% placed
against under 50% (49.6% in route-9).

Utilization by stage (``scripts/cell_growth.tcl``):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
   * - global placement (``3_3_place_gp``)
     - 44,721
     - 831,986
     - 51.90%
   * - placement with scan and repair (``3_6_place_repair_timing``)
     - 50,857
     - 891,146
     - 52.67%
   * - tree, its repairs (``4_1_cts``)
     - 57,886
     - 1,075,066
     - 55.05%
   * - routed base chip (``base/6_final``)
     - 59,402
     - 1,096,230
     - 55.33%
   * - routed repair round
     - 59,806
     - 1,102,243
     - 55.41%
   * - frozen chip (``route_last``)
     - 59,943
     - 1,104,594
     - 55.44%
   * - ECO chip (``eco_last``)
     - 61,531
     - 1,129,079
     - 55.76%

The receive strip
-----------------

The strip holds the space for the ECO's cells, and the specification keeps
its placement under 50%. By cell kind (instance names), route-9's frozen chip
against this run's, in um2 of the strip's 730,000:

.. list-table::
   :header-rows: 1

   * - kind
     - route-9
     - route-10
     - change
   * - clock tree (``clkbuf``, ``clkgroup``, ``clksplit``, ``clktrunk``,
       ``clkdelay``, ``clkleaf``, ``clkload``, ``clkbranch``)
     - 14,915
     - 20,643
     - +5,728
   * - hold buffers
     - 14,885 (922 cells)
     - 18,133 (1,117 cells)
     - +3,248
   * - logic, fanout, wire and the rest
     - 332,449
     - 331,691
     - -758

Run cts-5's tree stage parts spread gated nets into groups behind
``sg13g2_buf_16`` drivers (``clkgroup``, 46 in the strip), splits nets of
more than eight loads (``clksplit``, 20) and repeats long group wires
(``clktrunk``, 44 where route-9 had 11), so the strip took 5,728 um2 more
tree. The hold buffers grew at the read side of the receive FIFOs
(``u_fifo_a/rd_data`` and ``u_fifo_b/rd_data`` D pins ended 54 hold chains
where route-9 had 12). Together they took the strip from 49.6% to 50.7%. The
cts-6 trial chip, which has the same tree stage, reads 50.7% too. The
floorplan check fails on it; it is open.

ECO chip
--------

::

  SIGNOFF FAIL oystercatcher_eco (not signed off): 28 passed; failed: slack; open: routing; not applicable: rebuilt, levels, faults, record

``make signoff`` ended at 19:59 (5 h 03 min after it began) with an error,
from the own checks and the ECO chip's sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - route-9
     - route-10
   * - frozen cells in place (``scripts/eco_check.tcl``)
     - 59,488 of 59,871 (99.36%)
     - 59,558 of 59,943 (99.36%); 45 moved, 340 removed, 130 resized,
       1,928 added; 12 macros and 373 pad cells in place
   * - latency (``scripts/eco_latency.sh``)
     - 7 core cycles
     - 7 core cycles (limit 7)
   * - func setup at slow
     - +0.223 ns
     - +0.293 ns (the frozen chip's scan-in link)
   * - hold, worst over corners and modes
     - +0.003 ns at fast (``u_regs/clear_due[29]`` to
       ``g_counter[29].value[5]``)
     - -0.002 ns at fast in every mode (``u_regs/clear_due[30]`` to
       ``g_counter[30].value[22]``), 4 endpoints, -0.004 ns in all: failed
   * - test-mode port skew at slow
     - 0.970 ns (shift), 1.082 ns (capture)
     - 1.050 ns (shift), 1.147 ns (capture; ``g_counter[29].value[26]`` at
       5.008 ns against a mean of 3.861 ns), against 1.2
   * - clock slew at typical, electrical
     - 147 ps at ``u_filter_a/frame[4]``; no pin over
     - 69 ps; no pin over
   * - DRC, LVS, IR drop, power, wire
     - 0 markers, clean, 0.484%, 73.60 mW, 6.04 m
     - 0 markers, clean (26 of 26), 0.460%, 75.88 mW, 5.76 m
   * - equiv, rtl, frozen, gatesim, bench, mutants, coverage
     - pass (mutants 28 of 30)
     - pass (mutants 28 of 30)

The ECO's clock leaves limited to 150 um (dc9cd67) took the clock slew from
147 ps to 69 ps. The hold miss lies on the ECO's own counters. Sign-off's
path at fast: the launch ``u_regs/clear_due[30]`` is clocked at 1.710 ns,
and the capture clock runs through ``g_counter[30]``'s gate
(``sg13g2_slgcp_1``, whose ``GCLK`` drives 79 fF of ECO leaves at 0.209 ns
of slew) and the ECO leaf ``clkbuf_eco_6`` (``sg13g2_buf_8``) to 2.250 ns;
the data path is a flop, a fanout buffer and an ECO ``nor3``, 0.406 ns.
Route-9's ECO chip had the same family at +0.003 ns
(``clear_due[29]`` to ``g_counter[29].value[5]``). The last round's hold
session at fast, with the extraction of the round before, showed no such
path under its 0.05 ns margin (its worst was +0.02 ns at a window B macro
pin). Its log shows why: the parasitics reader found no instance for 16
pins of the two gates that the ECO adds, ``g_counter[29]`` and
``g_counter[30]``::

  [WARNING STA-1648] .../eco_last/parasitics/slow.spef line 2332265, instance u_core/u_regs/g_counter\[30\].u_gate/u_gate:CLK not found.

while the frozen chip's 29 gates of the same name pattern read without a
warning (none in ``route_last``'s sessions). The SPEF names both alike
(``u_core/u_regs/g_counter\[29\]\.u_gate/u_gate`` and ``...\[12\]...``), so
the difference lies in how the ECO step names or places the new instances
in the database; that has not been read yet. Without those pins' wire the
flow timed the gate's output at 40 fF and 0.111 ns of slew where sign-off
has 79 fF and 0.209 ns. The same path read with each of the flow's two
extractions of the ECO chip, in a plain session at fast with func's
constraints, gave +0.079 and +0.099 ns. It is open.

``--record`` wrote both configurations' figures (14 each) to the clone's
``runs/signoff.csv``, which the repository now carries. The pictures in
``doc/images`` were drawn from this run's chips with ``flow/save_images.tcl``
(the commands of ``make final-image`` and ``make eco-image``).

What this run settles and what it does not
------------------------------------------

The frozen chip ends SIGNOFF OPEN with the ``tool:`` row alone, as in
route-9, with more setup slack (+0.293 ns) and the test-mode port skew met
(1.027 ns). Its ``core_clk`` skew at slow (0.491 ns) is that of run cts-5's
trial, as expected without the trim. The receive strip's 50.7% is new with
this tree stage and opens the floorplan check again. The ECO chip's clock
slew is fixed, and its hold at the ECO counters fails by 0.002 ns, which
route-9 met by 0.003 ns: neither chip is signed off, and the ECO chip
fails.

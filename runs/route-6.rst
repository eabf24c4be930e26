route-6: every scan chain starts on a short test clock
======================================================

Runs route-3 to release-1 and eco-4 missed func setup by 0.742 ns at the
scan-in link from ``rxb_data[2]``, the one chain whose head was a core flop
(``u_filter_b/bytes_needed[12]``, clocked 2.10 ns after the pin at fast in
test mode). Shift hold needs delay cells on that link against the head's
clock, and the func bound of the link (9.708 ns from the 4 ns input delay)
cannot hold their delay at slow: the window needs a fast-to-slow ratio of
2.30, and the kit's cells give 2.37 to 2.54 with the derates. A reading of
eco-4's frozen chip found the heads of the eight chains::

  rxa_data[0]  u_spi/wr_data[0]              spi
  rxa_data[1]  u_capture_a/data_q[5]         rxa
  rxa_data[2]  u_fifo_a/store[2][66]         rxa
  rxa_data[3]  u_fifo_a/store[7][23]         rxa
  rxb_data[0]  u_fifo_b/store[5][14]         rxb
  rxb_data[1]  u_fifo_b/store[4][19]         rxb
  rxb_data[2]  u_filter_b/bytes_needed[12]   core
  rxb_data[3]  u_spi/wr_data[2]              spi

The rxb_data[2] band (the chains are stitched in eight bands of equal count
from north to south) holds no receive or SPI flop.

Change
------

``flow/scan_stitch.tcl``: a chain whose band has no receive or SPI flop
takes, as its head, the receive or SPI flop nearest to its scan-in pad from
another band whose own head stays such a flop. The placement log::

  scan chain rxb_data[2]: head u_core/u_fifo_b/store\[4\]\[34\]$_DFFE_PP_ (rxb) taken from band 7, 210 um from the pad
  scan chains: 8295 flops in 8 chains of 1036 to 1038

The frozen chip was built again from placement with ``make route-repair
NUM_CORES=8`` (14:14 to 15:36: placement 8 minutes, tree and test-mode hold
20, routing 29, finishing 4, routed repair round 25), then signed off by
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` beside the ECO build.

Result
------

Sign-off of the frozen chip (``signoff run signoff/oystercatcher.toml -j 4
--record``, beside the ECO build, 78 minutes)::

  SIGNOFF FAIL oystercatcher (not signed off): 25 passed; failed: slack; open: routing, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the new figures to ``runs/signoff.csv``. ``slack`` failed
on two items that ``signoff/pending`` did not yet cover when the run began:
func hold, which the earlier chips met, and the removal row, under which
nothing failed any more. With the rows brought up to date, ``signoff run
signoff/oystercatcher.toml --only slack -j 2 --out
build/signoff/frozen-slack`` ended with ``slack`` OPEN (45 of 58 items
passed), so every miss of the run lies under a row.

.. list-table::
   :header-rows: 1

   * - item
     - route-6
     - release-1 (eco-4's rebuild equal)
   * - func setup at slow
     - -0.155 ns, ``u_merge/next_seq[2]`` to ``next_seq[15]`` (2 of 17,640
       endpoints)
     - -0.742 ns at the scan-in links (3 endpoints); every
       register-to-register path met
   * - worst scan-in link in func at slow
     - +0.130 ns (``rxa_data[3]`` to ``u_fifo_a/store[7][23]`` SCD);
       ``rxb_data[2]``'s link is not among the reported paths
     - -0.742 ns (``rxb_data[2]``)
   * - func hold
     - -0.049 ns at slow, -0.005 at typical, -0.004 at fast (window A tag
       flops fed from filter A, one endpoint each)
     - met
   * - shift and capture hold
     - the same tag flops' D pins (-0.049 ns at slow)
     - -0.033 ns at one window A scan link
   * - capture removal
     - met
     - -0.0006 ns at fast
   * - test-mode ``vid_clk`` output
     - -0.413 ns
     - -0.447 ns
   * - clock slew at typical, test-mode port skew
     - 167 ps at 5 pins; 1.622 ns (shift), 1.63 ns (capture)
     - 184 ps at 9 pins; 1.63 and 1.65 ns
   * - electrical
     - 1 slew pin (0.603 ns against 0.595), no capacitance miss, 6 clock
       nets over the fanout limit
     - 1 slew pin, 2 capacitance pins, 6 clock nets
   * - DRC, LVS, IR drop, power
     - 0 markers, clean, 0.450%, 72.59 mW
     - 0 markers, clean, 0.452%, 72.57 mW
   * - utilization
     - 55.33% (59,957 placed cells)
     - 55.32%

The own checks (``make own-checks``): scan shift PASS (eight chains traced,
1,294 shift cycles), four-state PASS, pad list PASS, grid current density
PASS; the floorplan check fails on utilization (55.33%) and the receive
strip (50.6%), and the clock report on core_clk skew (0.872 ns at slow,
0.507 ns at fast), pin slew (0.191 ns at 10 pins at slow) and macro leads
(1.187 and 1.183 ns at slow for window B's centre pair, 0.287 to 0.450 ns
at fast), each on its row. The floorplan check passes every chain and their
balance (1,036 to 1,038 flops, 0.19%).

Why func setup and hold now miss
--------------------------------

The placement changed with the stitch, and with it the merge's
``next_seq[15]`` path: ``u_merge/_5776_``, an ``sg13g2_nand2_2``, drives
356 fF of routed wire (1.74 ns of slew) into an ``sg13g2_o21ai_1`` (1.67 ns).
The routed repair round (``flow/route_repair.tcl``) runs in the flow's
two-corner session, which reads the forwarded video outputs with mixed
corner latencies (its worst slack -4.02 ns, which sign-off does not see),
so its setup repair spends its 20 passes there and stops with RSZ-0062.
The window A tag flops' hold at slow was likewise left by the round's hold
repair. The ECO chip's last stage (``eco/eco_last.tcl``) reads func alone at
slow and repairs setup and hold there (run eco-5).

Trial: the last stage on the frozen chip
----------------------------------------

One round of ``eco/eco_last.tcl`` on this chip, by hand as flow variant
``route_try`` (not in the Makefile, not signed off), read with
``eco/eco_func_timing.tcl`` and its hold variants on the trial's own
extraction:

.. list-table::
   :header-rows: 1

   * - view
     - route-6 (``route_repair``)
     - after one round (``route_try``)
   * - func setup at slow
     - -0.155 ns
     - +0.13 ns; one frozen flop output at 0.30 pF against 0.30
   * - func hold at slow
     - -0.049 ns
     - +0.08 ns (3 hold buffers)
   * - func and shift hold at fast
     - -0.004 ns
     - -0.003 ns at ``u_window_a/tags[578]`` D
   * - shift hold at slow
     - -0.049 ns
     - +0.05 ns

The round changed 117 nets and routed them with 0 violations. It would make
the frozen chip meet func setup; the fast corner's hold at one tag flop
needs a session at the fast corner as well. Since the ECO chip is built on
the frozen chip, adopting the stage for the frozen chip means building the
ECO chip and both sign-offs again; that was not done in this run.

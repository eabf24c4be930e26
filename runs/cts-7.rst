cts-7: the receive strip's clock buffers sized to their load
=============================================================

Run route-10's frozen chip read the receive strip at 50.7% placed against
the specification's under 50% (49.6% in route-9): run cts-5's tree stage
put 5,728 um2 more clock tree into the strip, all of it ``sg13g2_buf_16``
(group drivers, splits, repeaters and the tree builder's buffers), and the
hold repair 3,248 um2 more (``runs/route-10.rst``). Run cts-6's trial chip,
with the same tree stage, read 50.7% too.

Change
------

``flow/clock_strip.tcl``, sourced by ``flow/route_repair.tcl`` on the base
chip only, before the trim of the tree (``flow/clock_trim.tcl``). In the
round's session (the routed chip's extraction at sign-off's capacitance
factors), each ``sg13g2_buf_16`` in the strip whose output carries
``core_clk`` alone is tried as ``sg13g2_buf_4`` and then ``sg13g2_buf_8``,
and the first that keeps the slew at its output and at every pin it drives
within 0.110 ns is kept. The receive clocks' trees are left as they are.
``replace_cell`` goes past the estimator (EST-0104 at the resizer's next
edit in earlier runs), so the round estimates and reads its extraction
again before the trim. A session on route-10's base chip ran the sizing,
the second reading, the trim and ``repair_design`` without an error.

Trial
-----

From route-10's base chip, at four threads, as in run cts-6: the routed
repair round (now with the sizing ahead of the trim), the last round twice,
then ``scripts/clock_report.tcl``, ``scripts/check_floorplan.tcl`` with
``PLACED_ODB``, ``scripts/clock_spread.tcl`` and ``signoff run --only
slack,clocks,electrical`` (``signoff`` 1.6d) on ``route_last``. 19:00 to
20:24.

::

  [INFO FLW-0861] strip clock buffers: 318 to sg13g2_buf_4, 65 to sg13g2_buf_8, 26 kept; strip cells 368252 to 357029 um2 (50.4% to 48.9% of the strip)
  [INFO FLW-0851] clock trim: 5227 core_clk registers (2202 at macro pins left out), 4.105 to 4.690 ns, mean 4.308 ns, band 4.158 to 4.458 ns
  [INFO FLW-0855] clock trim: 28 removals and 5 insertions, 4 inserted buffers in place, 4.186 to 4.522 ns (0.336 ns), mean 4.352 ns, in 125 steps

.. list-table::
   :header-rows: 1

   * - item
     - route-10, frozen chip
     - cts-6 trial (trim)
     - this trial (sizing and trim)
   * - receive strip placed
     - 50.7%
     - 50.7%
     - 49.2%, passes
   * - ``scripts/check_floorplan.tcl``
     - 2 failed (utilization as then read, strip)
     - not run
     - FLOORPLAN PASS (52.67% after placement with scan; 55.33% routed)
   * - ``core_clk`` skew, slow / fast
     - 0.491 / 0.337 ns
     - 0.335 / 0.228 ns
     - 0.389 / 0.238 ns, both met (3.829 to 4.218 ns at slow)
   * - macro leads, slow / fast
     - 0.555 to 0.901 / 0.179 to 0.419 ns
     - 0.515 to 0.901 / 0.149 to 0.423 ns
     - 0.520 to 0.901 / 0.151 to 0.428 ns (fast: none inside)
   * - func setup at slow (``slack``)
     - +0.293 ns
     - +0.307 ns
     - +0.307 ns
   * - hold, worst of every mode and corner
     - +0.024 ns
     - +0.024 ns
     - +0.0016 ns at fast (``u_depacketizer/wr_data[51]`` to
       ``u_line_buffer/even_hi_din[19]``)
   * - test-mode port skew
     - 1.027 ns
     - 1.024 ns
     - 0.832 ns
   * - clock slew at typical
     - 70 ps
     - 70 ps
     - 70 ps
   * - ``slack``, ``clocks``, ``electrical``
     - pass
     - 57, 24 and 28 of as many
     - 57, 24 and 28 of as many

The strip passes with 0.8 points to spare. Two figures came closer to their
limits than in cts-6 and are weaknesses of this tree, not failures:

- the skew at slow, 0.389 ns against 0.4: the earliest registers
  (``u_depacketizer/wr_data[56]`` and window B tags behind
  ``clkgroup_net_178``, 3.829 to 3.834 ns) came 0.056 ns earlier than in
  cts-6, inside the trim's band in its own session, which keeps the band
  at the mean that it first read (4.308 ns) while that mean moved to
  4.352 ns;
- hold at fast, +0.0016 ns on one depacketizer-to-line-buffer path,
  which the last round's hold session saw at +0.06 ns or more.

DRC, LVS and the other checks did not run on the trial's chip.

What this decided
-----------------

The sizing goes into the routed repair round ahead of the trim. With it a
trial from route-10's base chip passes the floorplan check and meets the
skew target at both corners for the first time together; the clock report
still fails on the fast leads. No full run has it yet.

cts-6: trim of the routed core_clk tree
=======================================

Run cts-5 brought the tree stage's estimate of the ``core_clk`` skew at slow
to 0.401 ns, and its routed trial read 0.490 ns (``scripts/clock_report.tcl``,
3.890 to 4.380 ns, mean 4.066 ns) against the 0.4 ns target. This run finds
where the routed skew comes from and removes it on the routed chip.

Cause
-----

The register arrivals of the cts-5 trial's chip at slow, by percentile, in
ns (``scripts/clock_spread.tcl``, added with this run: the clock pins'
arrivals with the chip's extraction and no derate, as
``scripts/clock_report.tcl`` reads them; a report with no verdict). The
second row is this run's trial chip:

.. list-table::
   :header-rows: 1

   * - chip
     - min
     - 1st
     - 5th
     - median
     - 95th
     - 99th
     - max
   * - cts-5 trial
     - 3.890
     - 3.932
     - 3.951
     - 4.072
     - 4.170
     - 4.219
     - 4.380
   * - cts-6 trial
     - 3.885
     - 3.914
     - 3.950
     - 4.058
     - 4.165
     - 4.212
     - 4.220

98% of the 6,525 registers lie within 0.29 ns. The tails are whole gated
groups: the latest 18 registers are window tag groups behind
``clkgroup_132`` (8 flops at 4.375 to 4.380 ns), ``clkgroup_208`` (6 at
4.293 to 4.296 ns) and ``clkgroup_136`` (4 at 4.280 ns), and the earliest
are single groups of one to seven flops at 3.89 to 3.91 ns. The path to
``u_window_b/tags[231]`` runs through 28 stages, ten of them balance delay
buffers (``clkdelay_*``); the balance placed those chains from placement
parasitics, and the routed wire from ``clkgroup_mid_6`` to the chain of
group 132 came out longer than its estimate. The tree builder's leaves and
the trunk are not the cause: the spread within a leaf is under 5 ps.

Change
------

``flow/clock_trim.tcl``, sourced by ``flow/route_repair.tcl`` on the base
chip only, before the repairs. In the round's session (extraction of the
routed chip at sign-off's capacitance factors, both corners, 5% derate) it
takes the mean of the ``core_clk`` registers, leaving out the 2,202 at the
macros' data pins so that the leads stay as the tree stage set them, and
moves every register outside mean +- 0.15 ns toward it, the farthest first:
a late one loses the highest balance delay buffer on its path whose loads
are all such registers, if none below falls under the band; an early one
gets an ``sg13g2_buf_2`` ahead of the highest buffer whose loads are all such
registers, taken out again if one below rises over the band. The resizer's
``remove_buffers`` and ``insert_buffer`` make the edits and estimate the
changed nets, and the round's reroute routes them.

Two faults were found while it was written, each on this chip's database:

- ``remove_buffers`` with an empty list removes every buffer of the design
  (``RSZ-0026 Removed 13653 buffers``): ``insert_buffer`` takes
  ``-buffer_name`` as a prefix (``clktrim_0_17921``), so the lookup of the
  name given came back empty. The script now finds the new buffer as the
  driver of the pin, and removes a cell only after finding it by name alone.
- The tree builder's load cells (``clkload*``, inverters with open outputs)
  made every subtree with one look mixed, so the window B tags behind
  ``clkgroup_137`` found no buffer to remove; they now count as neither.

Trial
-----

From the cts-5 trial's routed base chip (same tree stage as commit 2a4c0f4),
at four threads: the routed repair round with the trim, then the last round
twice (``route_pass``, ``route_last``) as ``make route-last`` runs it, then
``scripts/clock_report.tcl`` and ``signoff run --only
slack,clocks,electrical`` (``signoff`` 1.6d) on ``route_last``.

The trim's lines (session figures, derated)::

  [INFO FLW-0801] clock trim: 5227 core_clk registers (2202 at macro pins left out), 4.105 to 4.690 ns, mean 4.287 ns, band 4.137 to 4.437 ns
  [INFO FLW-0802] clock trim: clkdelay_1272 removed, 75 registers from 4.322-4.690 to 4.241-4.609 ns
  [INFO FLW-0802] clock trim: clkdelay_24 removed, 8 registers from 4.604-4.609 to 4.494-4.500 ns
  ...
  [INFO FLW-0804] clock trim: no edit for u_core/u_window_b/rd_data\[9\]$_DFF_P_ (late, 0.038 ns outside)
  ...
  [INFO FLW-0805] clock trim: 14 removals and 4 insertions, 3 inserted buffers in place, 4.146 to 4.475 ns (0.329 ns), mean 4.296 ns, in 36 steps

One buffer went in ahead of ``clkgroup_mid_1`` and came out again as late,
so 13 delay buffers left the tree and 3 came in. 18 window B read-data flops
stay 0.031 to 0.038 ns over the band: their branch also clocks registers at
a macro's data pins. The trim took 20 s. Message numbers in the trial's log
were 801 to 807; they are 851 to 857 in the committed script, since
``flow/clock_video.tcl`` uses 803 and 805.

.. list-table::
   :header-rows: 1

   * - item
     - cts-5 trial (no trim)
     - this trial
   * - ``core_clk`` skew, slow
     - 0.490 ns (3.890 to 4.380 ns)
     - 0.335 ns (3.885 to 4.220 ns, mean 4.059 ns), passes
   * - ``core_clk`` skew, fast
     - 0.335 ns
     - 0.228 ns, passes
   * - ``core_clk`` skew after the repair round, slow
     - not read
     - 0.330 ns
   * - macro leads, slow
     - 0.519 to 0.901 ns
     - 0.515 to 0.901 ns, all 16 inside 0.5 to 1.1 ns
   * - macro leads, fast
     - 0.151 to 0.419 ns, none inside
     - 0.149 to 0.423 ns, none inside
   * - clock pin slew, slow
     - 0.117 ns
     - 0.118 ns
   * - ``clock_report`` verdicts
     - slow 1 failed (skew), fast 17 failed
     - slow 0 failed, fast 16 failed (the leads alone)
   * - func setup at slow (sign-off ``slack``)
     - +0.152 ns
     - +0.307 ns
   * - hold, worst of every mode and corner
     - +0.024 ns
     - +0.024 ns
   * - test-mode port skew (sign-off ``clocks``)
     - 1.028 ns
     - 1.024 ns
   * - sign-off ``slack``, ``clocks``, ``electrical``
     - 57, 24 and 28 items passed (two copied pending rows aside)
     - 57 of 57, 24 of 24, 28 of 28
   * - core utilization (routed)
     - 55.43%
     - 55.45%

What this decided
-----------------

The trim goes into the flow's routed repair round (commit after 2a4c0f4,
with the floorplan check's stage change). It met the 0.4 ns skew target at
both corners on a routed trial for the first time; no full run has it yet.
The leads at the fast corner stay outside their window, as in every run.

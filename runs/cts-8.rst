cts-8: the trim with the macro-pin registers in its band, and a second pass
===========================================================================

Run cts-7's trial met the ``core_clk`` skew at slow with 11 ps to spare
(0.389 ns). Its earliest registers were window B tag flops and its latest
window B's ``rd_data`` and ``dout_q`` flops at the macro pins, which the
trim left out of its band. A reading of cts-7's chips at the slow corner
(``read_spef`` of each chip's own extraction, ``arrival_max_rise`` at
every ``core_clk`` clock pin) showed why the trim's figure and the
chip's differed:

::

  after the routed repair round, its own extraction
    macro-pin registers  1298  4.054 to 4.375 ns  (0.322 ns)
    other registers      5227  3.969 to 4.374 ns  (0.405 ns)
  trim's own view in the round (extraction of the chip before it, edited
  nets estimated): other registers 4.186 to 4.522 ns (0.336 ns)

The macro-pin registers alone took 0.322 ns of the 0.4 ns, and the trim's
view of the nets that it edits was an estimate.

Change
------

``flow/clock_trim.tcl``: the registers at macro data pins count in the
mean and the band; they are raised where they are early, and no delay
buffer is removed above any of them, so that no macro lead falls below the
tree stage's. ``flow/last_repair.tcl`` runs the trim a second time in the
base chip's first last round (``route_pass``, from ``route_repair``), on the
repaired chip's own extraction; the ECO rounds do not trim.

Trial
-----

From route-10's base chip, at four threads, as in run cts-7: the routed
repair round, the last round twice, then ``scripts/clock_report.tcl``,
``scripts/check_floorplan.tcl`` with ``PLACED_ODB``,
``scripts/clock_spread.tcl`` and ``signoff run --only
slack,clocks,electrical`` (``signoff`` 1.6d, two jobs) on ``route_last``.
21:13 to 23:09.

::

  route_repair  [INFO FLW-0851] clock trim: 6525 core_clk registers (1298 at macro pins, raised only), 4.105 to 4.690 ns, mean 4.306 ns, band 4.156 to 4.456 ns
  route_repair  [INFO FLW-0855] clock trim: 35 removals and 6 insertions, 6 inserted buffers in place, 4.186 to 4.515 ns (0.329 ns), mean 4.361 ns, in 110 steps
  route_pass    [INFO FLW-0851] clock trim: 6525 core_clk registers (1298 at macro pins, raised only), 4.048 to 4.438 ns, mean 4.289 ns, band 4.139 to 4.439 ns
  route_pass    [INFO FLW-0855] clock trim: 0 removals and 4 insertions, 10 inserted buffers in place, 4.163 to 4.497 ns (0.334 ns), mean 4.338 ns, in 77 steps

The trim's figures are in its own session (the extraction at sign-off's
capacitance factor 1.12 at slow); the clock report reads the chip's
extraction as written.

.. list-table::
   :header-rows: 1

   * - item
     - cts-7 trial
     - this trial
   * - ``core_clk`` skew, slow / fast (``scripts/clock_report.tcl``)
     - 0.389 / 0.238 ns
     - 0.365 / 0.195 ns, both met (3.829 to 4.195 ns at slow)
   * - macro leads, slow / fast
     - 0.520 to 0.901 / 0.151 to 0.428 ns
     - 0.519 to 0.901 / 0.151 to 0.426 ns (fast: none inside)
   * - receive strip placed, ``scripts/check_floorplan.tcl``
     - 49.2%, FLOORPLAN PASS
     - 49.2%, FLOORPLAN PASS
   * - func setup at slow (``slack``)
     - +0.307 ns
     - +0.293 ns
   * - hold, worst of every mode and corner
     - +0.0016 ns at fast
     - +0.0042 ns at fast (shift and capture; func +0.024 ns)
   * - test-mode port skew
     - 0.832 ns
     - 0.816 ns
   * - clock slew at typical
     - 70 ps
     - 70 ps
   * - ``slack``, ``clocks``, ``electrical``
     - 57, 24 and 28 of as many
     - 57, 24 and 28 of as many

The earliest registers are still a window B tag group
(``clkgroup_net_102``, 3.829 ns), which the second pass saw 9 ps under its
band; the latest are depacketizer groups at 4.192 to 4.195 ns. The margin
to 0.4 ns is 35 ps at slow.

DRC, LVS and the other checks did not run on the trial's chip.

What this decided
-----------------

The trim counts every register and runs twice. The full run route-11 was
started before this change, at commit 3ddd261, so it has the first version;
the next full run has both passes.

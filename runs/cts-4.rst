cts-4: core_clk skew and the pixel mux buffer at the tree stage
===============================================================

Run cts-3's trial chip met every tree-stage item of sign-off but left two
open: the test-mode ``vid_clk`` output (-0.012 ns) and the clock report's
``core_clk`` skew, which that run did not measure. This record reads both
on that trial's placement (route-6's ``3_6_place_repair_timing.odb``) and
tries changes to the tree stage. Replays of the tree builder alone took 35 s
(``clock_tree_synthesis`` after ``flow/cts_pre.tcl`` in an OpenROAD session
of the flow's environment); the tree stage in full took 13 to 25 minutes at
four threads. Arrivals are read at the slow corner without OCV, the way
``scripts/clock_report.tcl`` reads them, on every ``core_clk`` register
(6,525), from a scratch script that is not in the repository; "estimate"
means placement parasitics with the flow's layer figures
(``flow/layer_rc.tcl``), "routed" means the SPEF of the routed chip.

The pixel mux buffer
--------------------

The replay showed where the buffer went: put on the free row beside the
mux at (2383.2, 2147.04) um, it stood at (1939.6, 2162.2) um after
``clock_tree_synthesis``, on the edge of a line-buffer macro, and at
(1669.0, 2154.6) um after the legalization that follows, west of the
macros. The tree builder moves the driver of each net that it builds to the
root of its tree. Marked FIRM, the buffer stayed on its row through both
(commit b663b93). The same replay showed the builder moving 64 of the 66
clock gates and test clock muxes, by 24 to 991 um; the 16 tag gates by 825
to 991 um.

Skew on the cts-3 chip
----------------------

``scripts/clock_report.tcl`` on the routed chip of cts-3's last reading:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - ``core_clk`` registers
     - 3.635 to 4.654 ns, skew 1.019 ns
     - 1.657 to 2.230 ns, skew 0.573 ns
   * - clock pin slew
     - 0.092 ns at worst (passes)
     - passes
   * - macro leads
     - 0.622 to 0.946 ns, 16 of 16 inside 0.5 to 1.1
     - 0.226 to 0.419 ns, none inside

Registers grouped by the tap or clock gate above them:

- the 88 registers of tap ``centre_6`` came 0.4 ns after the rest (4.49 to
  4.51 ns);
- the 75 flops of each of the 16 tag gates spread over up to 0.46 ns within
  one gate (window A ``g_tag[2]``: 4.192 to 4.654 ns);
- the depacketizer's gate spread its 265 flops over 3.635 to 4.115 ns.

Every other group lay within 3.82 to 4.13 ns. Against the estimate that the
balancing works from, the routed arrivals were 0.405 ns earlier on average
(standard deviation 0.108 ns); per group the difference ran from -0.61 ns
to -0.06 ns, and the tag gates, whose leaf wires were long, made up the
whole late end.

Causes
------

- ``centre_6``: two window A macro taps (``flow/cts_post.tcl``) joined
  the net of one ``sg13g2_buf_2`` delay cell on that tap's branch, and
  their wires to the macros slowed it by 0.52 ns (0.65 ns of slew) after
  the balance. Seven of the 16 taps had joined delay-cell nets.
- Tag gates: their flops stand in two columns about 800 um apart (east of
  the window column and at the west ends of its channels), each 700 to
  1,500 um long. The builder's leaf buffers of these nets stood up to
  1,395 um from their flops: 211 leaf nets over 300 um (mean of the
  farthest pin per leaf net 154 um). Without the builder's obstruction
  avoidance (``-no_obstruction_aware``) that fell to 80 nets (99 um), the
  rest still tag nets.
- The balance (``flow/clock_balance.tcl``) reads its groups with the delay
  buffers of one round stacked on the pin that they delay; legalized apart,
  a chain of seven read 0.18 ns later. The latest branch, the target, moves
  as the others take buffers.
- The fanout split after the balance adds one buffer ahead of the loads of
  the nets it splits (25 nets, mostly the tree builder's roots below one
  gate) and none ahead of the others.

Changes
-------

- ``flow/cts_post.tcl``: a macro tap joins its net through an
  ``sg13g2_buf_8`` feed buffer beside that net's driver, so the net takes
  one input pin and no wire.
- ``flow/clock_groups.tcl`` (new, from ``flow/clock_trunk.tcl``): every
  net of a clock gate or a ``core_clk`` tap whose pins spread over more
  than 400 um on a side is parted at its widest gaps into groups that fit
  300 um, each behind an ``sg13g2_buf_16`` at its centre, with a root
  buffer beside the driver, middle buffers where a root would drive more
  than 8, and ``sg13g2_buf_16`` repeaters at most 400 um apart on longer
  wires. The builder builds the group nets. 45 nets went into 290 groups,
  with 27 middle buffers and 175 repeaters; 2 leaf nets stayed over 300 um
  (the pixel tree, which is left out), mean 59 um.
- ``flow/config_route.mk``: ``-no_obstruction_aware``.
- ``flow/clock_balance.tcl``: each balance round begins with a
  legalization, and each level of the trees is balanced twice, with the
  targets taken again.
- ``flow/cts_post.tcl``: after the fanout split (25 nets, 62 buffers in the
  trial), the trees, taps and gates are balanced once more.

Estimated ``core_clk`` arrivals at the end of the tree stage:

.. list-table::
   :header-rows: 1

   * - tree stage
     - min to max (ns)
     - skew
     - 1st to 99th percentile
   * - cts-3 (with the FIRM buffer)
     - 4.147 to 5.046
     - 0.899
     - 0.770
   * - with tap feed buffers
     - 4.147 to 4.650
     - 0.503
     - 0.312
   * - and groups without repeaters, no obstruction avoidance
     - 3.800 to 4.689
     - 0.889
     - 0.399
   * - and repeaters
     - 4.073 to 4.610
     - 0.537
     - 0.379
   * - and legalized balance rounds, two passes
     - 4.368 to 4.944
     - 0.576
     - 0.342
   * - and the balance again after the split
     - 4.987 to 5.263
     - 0.276
     - 0.187

The mean estimated arrival rose from 4.416 ns (cts-3's tree) to 5.131 ns:
every balance delays the earlier groups to the latest one. The insertion
delay is not a target, but it is what the test modes' input hold repair
must make up for against the tester's 0 ns.

Routed trial
------------

A trial with all of the changes above ran from the same placement through
the tree stage, the test-mode hold sessions and routing (the commands of
``make route`` in a build folder of its own, four threads).
``scripts/clock_report.tcl`` on its routed base chip, with that chip's
extraction:

.. list-table::
   :header-rows: 1

   * - item
     - route-8 (frozen chip, tree of cts-3 with the FIRM buffer)
     - trial, routed base chip
   * - ``core_clk`` at slow
     - 3.673 to 4.720 ns, skew 1.047 ns
     - 4.457 to 4.930 ns, skew 0.473 ns
   * - ``core_clk`` at fast
     - 1.667 to 2.319 ns, skew 0.652 ns
     - 1.982 to 2.262 ns, skew 0.279 ns: met
   * - clock pin slew
     - met at both corners (0.102 ns at slow)
     - met at both corners (0.124 ns at slow)
   * - macro leads at slow
     - 0.623 to 1.000 ns, 16 of 16 inside 0.5 to 1.1
     - 11 outside: 1.124 to 1.324 ns, and -0.049 ns at window B's
       ``u_sram3``
   * - core utilization (routed)
     - 55.29%
     - 55.59%

The skew at slow fell by more than half, and the fast corner meets the
0.4 ns. The macro leads broke because the taps were placed before the
balance that follows the split, which then delayed the registers behind
them (and, for one tap, the net that the tap had joined). The taps now come
after that balance, on nets of fewer than eight loads (``flow/cts_post.tcl``);
this order has not been through routing yet.

The same trial then went through the routed repair round and one last
round (the flow of route-8's commit, one round), and sign-off's ``slack``,
``clocks`` and ``electrical`` read it (its copy of ``signoff/pending``
still held the four test-mode ``vid_clk`` rows, which sign-off asked to
remove since that output met timing):

- ``electrical``: 28 of 28 items passed;
- ``slack``: func setup -0.096 ns at one endpoint (``u_merge/now[0]`` to
  ``now[23]``), which a second last round is there for; hold met at every
  corner and mode (+0.032 ns at worst);
- ``clocks``: test-mode port skew 1.487 ns against 1.2 (route-8: 0.955 ns).
  The receive A port registers came at 2.851 ns against a mean of 4.338 ns:
  the balances after the split raised the ``core_clk`` registers by about
  0.5 ns, and the test clock feeds (step 6) had been balanced before them,
  to the latest of the three muxes' domains and not to the core's port
  registers. This is a fault of the changes above, open at their commit:
  step 6 must come after the last balance and take the core's port
  registers into its target, against the scan-in links' func bound that
  kept the feeds from going later (run route-6).

With the taps last, the tree stage alone ran once more from the same
placement: the taps' estimated leads at slow came out at 0.653 to 1.013 ns,
all 16 inside 0.5 to 1.1 ns, and the split after the taps had nothing to
split. The estimated ``core_clk`` arrivals were 4.962 to 5.267 ns (skew
0.305 ns, 1st to 99th percentile 0.239 ns, mean 5.089 ns).

What stays open
---------------

- The routed skew at slow (0.473 ns in the trial) is still over 0.4 ns,
  and the tree stage works from placement estimates whose error differs
  from group to group (by 0.15 ns on cts-3's chip). No run has measured
  the final order through routing.
- The macro leads at the fast corner: a lead built of cells shrinks with
  them, to 0.45 of its slow figure or less, so no lead can lie inside 0.5
  to 1.1 ns at both corners (1.1 ns at slow gives under 0.5 ns at fast).
  Every run so far (route-3 to route-8, and this trial) shows it.
- The insertion delay grew by about 0.7 ns, which the test modes' input
  hold repair makes up for against the tester's 0 ns, and which broke the
  test-mode port skew (1.487 ns in the routed trial, above).

Withdrawn from the flow
-----------------------

Read against route-8's sign-off, the fix named above does not fit. The
receive and SPI port registers must come within 1.2 ns of the mean of all
registers in the test modes, and the mean rose by about 0.5 ns; a test
clock feed delayed by that much makes the hold cells on the receive pins'
scan-in links and input paths longer by about as much at slow, and those
paths meet their func bound by 0.277 ns (receive B's scan-in link to
``u_fifo_b/store[4][34]``) and 0.474 ns (receive A's) in route-8's func
setup report. The tree-stage scripts are therefore route-8's again (commit
db7bb34's ``flow/clock_balance.tcl``, ``flow/clock_trunk.tcl``,
``flow/config_route.mk`` and ``flow/cts_post.tcl``; ``flow/clock_groups.tcl``
removed; the counting of tree cells in ``scripts/cell_growth.tcl`` kept),
and this stage stays in commit 1817e8f until a structure keeps the core's
insertion down, for instance by splitting the trunk before the balance so
that no second balance is needed.

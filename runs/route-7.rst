route-7: the last round on the frozen chip (trial)
===================================================

Run route-6's frozen chip (flow variant ``route_repair``) missed func setup
by 0.155 ns at ``u_merge/next_seq[15]`` and func hold by 0.049 ns at slow at
window A tag flops, both left by the routed repair round, whose two-corner
session reads the forwarded video outputs at -4 ns that sign-off does not
see. The ECO chip's last stage, which reads func alone at slow, had met
both on the ECO chip (run eco-5), and the ECO chip still missed test-mode
hold at one window A scan link (-0.071 ns), since that stage repaired func
only.

Change
------

The stage became the last round of every routed chip (``flow/last.mk``):

- ``flow/last_repair.tcl`` (was ``eco/eco_last.tcl``): func alone at slow on
  the extraction of the chip that the round starts from; slew and
  capacitance repair; a buffer beside the driver of each net whose
  extracted load reaches 90% of its Liberty limit or whose slew is over
  its limit; setup repair with 0.4 ns of margin; func hold at slow.
- ``flow/last_hold.tcl``: hold in func at both corners (video outputs left to
  the video delay), and in shift and in capture on every path but the
  flops' D inputs, each in a session of its own.
- ``flow/route_reroute.tcl`` reroutes the changed nets, repairs antennas and
  fills, as in the routed repair round.

The frozen chip is now flow variant ``route_last`` (``make route-last``),
and the ECO starts from it; the ECO's three rounds (``eco_pass``,
``eco_pass2``, ``eco_last``) run the same round.

Trial
-----

The round was run on route-6's ``route_repair`` chip in the working build
(commands of ``make route-last`` at ``NUM_CORES=8``, about 15 minutes to the
sealed GDS), and read by ``signoff run signoff/oystercatcher.toml --only
slack,clocks,electrical -j 4 --out build/signoff/route-last``. This is not a
full sign-off (no DRC, LVS, power or function checks ran).

The first trial found one new capacitance miss,
``u_depacketizer/wr_data[24]`` at 302.5 fF against 300: the load check took
its nets from ``report_check_types -violators``, which lists only the nets
over their limit, so its 10% margin never acted (in run eco-5 as well). The
check now reads every net's extracted load against its driver's
``max_capacitance`` in the slow Liberty; on the signed-off extraction of
the first trial it finds 10 nets at 90% or more, ``lb_wr_data[24]`` among
them. The second trial, with that check, buffered 12 nets for their
extracted load (``FLW-0843``), inserted 14 setup buffers and resized 28
cells, added 3 + 1 + 3 hold buffers (func at slow, shift, capture) and
rerouted 134 nets.

.. list-table::
   :header-rows: 1

   * - item (sign-off's)
     - route-6 (``route_repair``)
     - route-7, first trial
     - route-7, second trial
   * - func setup at slow
     - -0.155 ns
     - +0.130 ns
     - +0.130 ns
   * - func hold, slow / typical / fast
     - -0.049 / -0.005 / -0.004 ns
     - +0.084 / +0.060 / +0.052 ns
     - +0.084 / +0.061 / +0.052 ns
   * - shift hold, slow / typical / fast
     - -0.049 / -0.005 / -0.004 ns
     - +0.051 / +0.020 / +0.002 ns
     - +0.049 / +0.018 / +0.002 ns
   * - capture hold, slow / typical / fast
     - -0.049 / -0.005 ns
     - +0.051 / +0.020 / +0.002 ns
     - +0.049 / +0.018 / +0.002 ns
   * - slew and capacitance pins
     - 1 slew pin (line-buffer ``A_DIN[17]``)
     - 1 capacitance pin (302.5 fF against 300)
     - none
   * - clock nets over fanout 8
     - 6
     - 6
     - 6
   * - test-mode ``vid_clk`` output at slow
     - -0.413 ns
     - -0.413 ns
     - -0.413 ns
   * - test-mode port skew at slow, clock slew at typical
     - 1.622 / 1.63 ns; 167 ps at 5 pins
     - 1.623 / 1.629 ns; 167 ps
     - 1.623 / 1.630 ns; 167 ps

The test modes' worst hold at fast (+0.002 ns) is a crossing from receive
A's FIFO store to its read register (``u_fifo_a/store[1][60]`` to
``rd_data[60]`` D), which the test clock times as one domain; the round
leaves D inputs to the earlier rounds' repair in each mode.

In both trials ``slack`` failed only on the four rows of
``signoff/pending`` under which nothing failed any more (func setup, and
hold in func, shift and capture); those rows are removed. What is left for
the frozen chip is the tree stage's: the test-mode ``vid_clk`` output, port
skew, clock slew and the six clock nets over the fanout limit.

Not done: the ECO chip was not built on this chip, and no full sign-off of
either chip ran with the round.

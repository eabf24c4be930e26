cts-5: the fanout split ahead of the balance
============================================

Run cts-4's tree stage took a routed trial's ``core_clk`` skew from 1.047 to
0.473 ns at slow, but its second balance, after the fanout split, raised
every register by about 0.5 ns, and the receive port registers then came
1.487 ns ahead of the mean in the test modes, against sign-off's 1.2 ns.
Raising their test clock feeds instead would lengthen the hold cells of the
receive pins' scan-in links, which meet their func bound by 0.277 ns (run
route-8), so commit 42f66e5 put route-8's tree stage back. This run finds
why the second balance was needed and removes the need.

Trial: cts-4's tree stage (commit 1817e8f) with two changes, from the
placement of runs cts-3 and cts-4 (route-6's ``3_6_place_repair_timing.odb``),
at four threads, then the flow's hold, routing, repair round and a single
last round as in run cts-4, and sign-off's ``slack``, ``clocks`` and
``electrical`` on the result (``signoff`` 1.6d).

Cause
-----

In cts-4 the gate feeds (step 3 of the balance) joined trunk nets wherever
their arrival fitted, and the tree builder's roots kept up to 16 loads, so
the split after the balance found 25 nets over the fanout limit of eight and
gave them 62 buffers. Each split puts one more buffer and a wire to the
part's centre ahead of some loads only: the latest group rose from 4.829 to
5.24 ns at placement estimate, and the second balance took every group up to
about 5.35 ns.

Changes
-------

- The split runs ahead of the balance (``flow/cts_post.tcl``), where it
  found 23 nets and gave them 58 buffers, so the balance works on the split
  tree.
- A gate feed joins only a net of fewer than eight loads, and otherwise the
  next net up that has room (``room_on`` in ``flow/clock_balance.tcl``).

The split after the balance then found no net (``FLW-0605 after the
balance: 0 clock nets over 8 loads``), and no second balance ran. The
balance's target was 4.642 ns at estimate (route-8: 4.499 ns; cts-4 before
its split: 4.829 ns), and the test clock feeds came at 3.518 ns.

At the tree stage
-----------------

``scripts/tree_estimate.tcl`` (added with this run; a report with no
verdict) on the tree stage's database, at the slow corner with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - route-8 (``4_cts.odb``)
     - cts-5 trial
   * - ``core_clk`` registers, func: min to max
     - 4.147 to 5.038 ns (0.891)
     - 4.288 to 4.689 ns (0.401)
   * - 1st to 99th percentile
     - 0.762 ns
     - 0.269 ns
   * - mean
     - 4.416 ns
     - 4.487 ns
   * - port skew estimate, capture mode
     - 0.856 ns
     - 0.913 ns

Route-8's estimate of 0.856 ns became 0.955 ns at sign-off on the routed chip.

Routed trial
------------

Sign-off on the trial's chip after one last round:

.. list-table::
   :header-rows: 1

   * - item
     - route-8, frozen chip
     - cts-5 trial
   * - func setup at slow
     - -0.166 ns (one endpoint)
     - +0.152 ns
   * - hold, worst of every mode and corner
     - +0.004 ns
     - +0.024 ns
   * - test-mode port skew at slow (shift and capture)
     - 0.955 ns, receive A at 2.869 ns, mean 3.824 ns
     - 1.028 ns, receive A at 2.806 ns, mean 3.834 ns
   * - clock pin slew (typical)
     - 70 ps
     - 70 ps
   * - ``electrical``
     - 28 of 28
     - 28 of 28

``slack`` listed two more failures on the trial: two pending rows of the
copied tree, which commit db7bb34 had removed before (nothing fails under
them). Every other item of the three checks passed.

``scripts/clock_report.tcl`` on the trial's chip:

.. list-table::
   :header-rows: 1

   * - item
     - route-8, frozen chip
     - cts-5 trial
   * - ``core_clk`` skew, slow
     - 1.047 ns
     - 0.490 ns (3.890 to 4.380 ns, mean 4.066 ns)
   * - ``core_clk`` skew, fast
     - 0.652 ns
     - 0.335 ns (passes)
   * - macro leads, slow
     - 0.623 to 1.000 ns, all inside 0.5 to 1.1 ns
     - 0.519 to 0.901 ns, all inside
   * - macro leads, fast
     - 0.283 to 0.416 ns, none inside
     - 0.151 to 0.419 ns, none inside
   * - clock pin slew, slow
     - 0.102 ns
     - 0.117 ns
   * - core utilization
     - 55.29%
     - 55.43%

What this decided
-----------------

The tree stage of commit 1817e8f goes back into the flow with both changes.
Its skew at slow is still over 0.4 ns (0.490 ns), and the leads at the fast
corner stay outside the window, as in every run; the test-mode port skew
keeps 0.172 ns to its limit. No full run has this tree stage yet.

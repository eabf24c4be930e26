cts-9: macro clock taps for a lead of 1.05 ns at slow
======================================================

The clock report asks every macro clock lead to lie inside 0.5 to 1.1 ns at
the slow and at the fast corner. Route-11's leads were 0.520 to 0.901 ns at
slow and 0.151 to 0.428 ns at fast, from taps chosen for 0.8 ns at slow
(``flow/cts_post.tcl``, runs cts-2 to route-11), the specification's lead. A
lead kept 0.29 to 0.52 of its slow value at fast there, so this trial asked
the taps for 1.05 ns at slow, near the top of the band, to see whether the
fast leads then reach 0.5 ns.

Trial
-----

Route-11's placed database (``3_6_place_repair_timing.odb``, commit
3ddd261), ``make do-cts`` at three threads with ``set lead_target 1.05`` in
a scratch copy of ``flow/cts_post.tcl`` (nothing committed), 03:54 to
04:21, then ``scripts/clock_report.tcl`` on ``4_1_cts.odb`` with placement
parasitics (the script estimates them when no SPEF is given). The same
report on route-11's own ``4_1_cts.odb`` gives the baseline at the same
stage.

.. list-table::
   :header-rows: 1

   * - item (tree stage, placement parasitics)
     - route-11, target 0.8 ns
     - this trial, target 1.05 ns
   * - leads at slow
     - 0.619 to 0.879 ns, all 16 inside
     - 0.868 to 1.112 ns, two above 1.1 (window A ``u_sram1`` 1.108,
       ``u_sram3`` 1.112)
   * - leads at fast
     - 0.084 to 0.509 ns, 15 of 16 below 0.5
     - 0.314 to 0.577 ns, 12 of 16 below 0.5
   * - fast lead over slow lead
     - 0.13 to 0.58
     - 0.33 to 0.56
   * - ``core_clk`` skew at slow / fast (before the trim)
     - 0.470 / 0.462 ns
     - 0.468 / 0.462 ns

Per pin, this trial (the macro's and its registers' insertion at fast over
that at slow, and the lead's):

.. list-table::
   :header-rows: 1

   * - macro pin
     - lead slow / fast (ns)
     - macro insertion kept
     - registers' insertion kept
     - lead kept
   * - line buffer, four ``A_CLK``
     - 0.905 to 0.992 / 0.375 to 0.443
     - 0.520 to 0.523
     - 0.500 to 0.504
     - 0.41 to 0.45
   * - line buffer, four ``B_CLK``
     - 0.941 to 1.023 / 0.507 to 0.577
     - 0.508 to 0.517
     - 0.526 to 0.531
     - 0.54 to 0.56
   * - window A, four ``A_CLK``
     - 1.010 to 1.112 / 0.448 to 0.491
     - 0.523 to 0.525
     - 0.503 to 0.505
     - 0.44
   * - window B, four ``A_CLK``
     - 0.868 to 1.054 / 0.314 to 0.468
     - 0.526 to 0.558
     - 0.507 to 0.508
     - 0.33 to 0.44

Reading
-------

A lead is the difference of two insertion delays of about 4.4 ns at slow
(``A_CLK``; 2.5 ns for ``B_CLK``), which share the trunk down to the tap's
junction. Below it, the macro's branch is a feed buffer, a wire of up to a
few hundred micrometres and the tap buffer; the register branch is the rest
of the tree. At the ``A_CLK`` pins the macro's insertion keeps 0.52 of its
slow delay at fast and the registers' 0.50, so the lead at fast is about
0.50 x 4.4 - 0.52 x (4.4 - L) = 0.52 L - 0.09 ns for a slow lead L: 0.48 ns
at L = 1.1. No slow lead inside the band gives a fast lead inside it on
these pins. The ``B_CLK`` pins, whose macro branch keeps less than its
registers, pass at fast from a slow lead of about 0.94 ns.

This is the third attempt at the fast-corner band, after the tree builder's
own leads (run cts-1) and taps for 0.8 ns at slow (runs cts-2 to route-11).
The item stays open in the pending table with route-11's figures. A lead
inside the band at both corners would need a macro branch whose delay
scales with the corner as the register branch does, such as a tap on a
register-branch net next to the macro without feed and tap buffers, at the
cost of the registers' balance on that net; that is not tried. The
specification's lead of about 0.8 ns at slow serves a hold need of about
1.0 ns at slow and 0.4 ns at fast, which falls with the corner as the lead
does, and sign-off's hold at the macro pins passes at both corners.

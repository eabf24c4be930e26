cts-1: first clock trees
========================

Five trials took the placed chip through the clock tree stage
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), at RTL commits 3caa96d to
67ce353, before the tree was repeated in the release checkout (run
route-1).

Macro clock taps
----------------

The first trial searched every net of the tree for a tap and took the root
net, ``core_clk_in``, for most macros. A tap on the root drives a long wire
back to the pad, and the leads came out between -1.41 and 2.48 ns. The tap
now joins the branch that clocks the registers at the macro port and moves
along that branch one level at a time, which gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tap rule
     - Macro clock lead at the slow corner (ns)
   * - cts-2
     - nearest arrival anywhere in the tree
     - -1.413 to 2.481
   * - cts-5
     - levels of the port registers' own branch, above the last clock gate
     - 0.274 to 0.932 (0.679 to 0.932 on the core clock pins)

``OpenROAD`` has no ``all_fanin``, so the registers at a macro port are
found in the database, through buffers and delay cells.

Legalization
------------

Two trials stopped in the tree stage's own detailed placement::

  [INFO DPL-0035]  clkbuf_leaf_1_u_core\/rxa_clock
  [ERROR DPL-0036] Detailed placement failed.

The leaf buffer was placed among receive-A flops beside a window macro. The
legalizer keeps every cell of no group out of a region, and the nearest free
row outside the strip was beyond its reach. Making the regions inclusive did
not help, so the regions are removed before the tree is built. A second
failure came from hold buffers that repair had put at the pads' core pins,
outside the rows. They are now moved to the core's edge before legalization.

Figures
-------

From the flow's own report after the tree, with the flow constraints
(``test_mode`` free), placement parasitics and both corners in one session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold buffers
   * - cts-5, bands walked by column
     - -0.14
     - -0.17
     - -2.15
     - 592
   * - release checkout, chains ordered by domain
     - -0.12
     - -0.26
     - -1.51
     - not counted

The worst hold endpoints are the scan inputs of core flops fed from receive
flops and from the scan-in pads. ``scripts/clock_report.tcl`` read 3.12 to
5.23 ns of ``core_clk`` insertion at the slow corner on cts-5, against 1.7 to
2.1 ns for the receive clocks. That spread is why the chains are now ordered
by clock domain (``flow/scan_stitch.tcl``).

Not checked: the leads with extracted parasitics, clock slew against a limit
(the constraints set none) and the skew inside ``core_clk``, 2.11 ns at the
slow corner on cts-5, which is far above what a balanced tree gives and is
open.

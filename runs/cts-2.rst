cts-2: scripted core_clk trunk and balanced taps
=================================================

The placement of RTL commit 3935317 with ``SLOTS`` = 8 was taken through the
tree stage twice, each time by the stock flow's ``do-cts`` target in a build
folder of its own, at eight threads: once with the tree scripts as they stood
at 7854c13 (the stock tree), and once with the scripts of this record. Every
figure below comes from ``scripts/clock_report.tcl`` on ``4_cts.odb`` with
placement parasitics, since no SPEF exists at this stage, so the figures are
estimates before routing.

Cause
-----

The stock tree builder made one tree from the pad for 3,310 flops, 61 clock
gates and the twelve macros, and balanced the gated trees against the free
ones only coarsely. The spread came mostly from the gated trees of the window
tags: the 75 tag flops of one slot lie spread over half the window column,
and on a net of fewer than about 200 sinks the builder clusters nothing, so
these trees were deep and their leaf nets hundreds of microns long. With
buffers 100 um apart the builder reported for one of them::

  [INFO CTS-0098] Clock net "u_core\/u_window_a\/g_tag\[6\].tag_clk"
  [INFO CTS-0099]  Sinks 80
  [INFO CTS-0100]  Leaf buffers 0
  [INFO CTS-0101]  Average sink wire length 1601.16 um
  [INFO CTS-0102]  Path depth 9 - 9

The clock report on the stock tree failed, which also shows it failing on a
bad input::

  FAIL slow skew core_clk: 2.089 ns against 0.4 ns
  FAIL slow clock pin slew: worst 0.862 ns at u_core/u_depacketizer/wr_data[113]$_DFF_P_/CLK, 688 of 8311 pins over 0.150 ns
  CLOCK_REPORT FAIL

Fix
---

``flow/clock_trunk.tcl`` now builds the ``core_clk`` trunk as an H of
``sg13g2_buf_16`` from the pad up the centre column, with 21 taps in the
window and line-buffer channels, the centre column, the receive strip and
above the line buffer, and moves every sink to its nearest tap. The tree
builder is given the tap nets and the nets behind the gates and test clock
muxes, with buffers 200 um apart, which took the tag trees from nine levels
to six. ``flow/clock_leaves.tcl`` buffers the leaf nets whose clock pins were
over 150 ps. ``flow/clock_balance.tcl`` then evens each tree from its leaves
up, brings the taps to one arrival, feeds each clock gate from higher up the
trunk through a buffer chain, and delays whatever is early. The test clock
muxes are fed straight from the pad, since a first trial that hung them on
the balanced taps left the shift-mode scan inputs at -5.13 ns of hold in the
flow's report. The tree stage reported::

  [INFO FLW-0615] 117 trunk buffers, 5 on each branch, 21 taps
  [INFO FLW-0631] 389 leaf buffers on 126 clock nets with a slew over 0.15 ns
  [INFO FLW-0623] 994 delay buffers on 21 taps and 61 clock gates, target 4.545 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - stock tree, slow
     - trunk, slow
     - stock tree, fast
     - trunk, fast
   * - ``core_clk`` skew (ns)
     - 2.089
     - 0.663
     - 1.376
     - 0.546
   * - ``core_clk`` insertion (ns)
     - 2.890 to 4.979
     - 4.084 to 4.747
     - 1.510 to 2.886
     - 1.883 to 2.429
   * - ``pix_clk`` skew (ns)
     - 0.426
     - 0.366
     - 0.329
     - 0.316
   * - receive and SPI skew (ns)
     - 0.032 to 0.059
     - 0.039 to 0.065
     - 0.035 to 0.056
     - 0.042 to 0.066
   * - worst clock-pin slew (ns), pins over 150 ps
     - 0.862, 688
     - 0.180, 45
     - 0.858, 640
     - 0.161, 23
   * - macro leads, A_CLK (ns)
     - 0.625 to 0.808
     - 0.688 to 0.944
     - 0.131 to 0.409
     - 0.242 to 0.474
   * - macro leads, B_CLK (ns)
     - 0.287 to 1.003
     - 0.442 to 0.760
     - 0.037 to 0.601
     - 0.158 to 0.492

The flow's own report at the end of the stage, with both corners and the
flow constraints in one session, gave setup -0.10 ns and hold -1.74 ns
after 1,641 hold buffers on the stock tree, and setup -0.55 ns and hold
-1.24 ns after 1,940 hold buffers on the trunk. The standard-cell area grew
from 1,067,294 to 1,079,593 um2, and the tree holds 146 trunk, 21 tap, 389
leaf, 149 feed and 994 delay buffers besides the builder's 2,288.

What is still open
------------------

- ``core_clk`` skew is 0.663 ns at slow and 0.546 ns at fast, against 0.4 ns.
  The tails are tag flops of one slot at opposite ends of their gated tree,
  and one window A tag gate whose own tree is too slow to meet the taps even
  when fed from the pad. That gate set the balance target, 4.545 ns. A clock
  gate for each region of a slot's flops, or placing a slot's tag flops
  together, would remove both.
- 45 clock pins stay over 150 ps at slow (23 at fast), all tag flops that
  the repair after the taps moved away from their leaf buffers.
- The B_CLK leads of the even line-buffer pair are 0.442 and 0.447 ns at
  slow. The taps already hang on the ``pix_clk`` mux output, which is as
  early as the tree goes, and the tap's input wire there is long.
- At the fast corner only one lead of the stock tree and none of the
  trunk's reaches 0.5 ns. A lead built from cells shrinks with them, to
  about half its slow value, so a lead near the 0.8 ns aimed at slow lies
  near 0.4 ns at fast, which is the hold that the macros need there. Only
  leads near the top of the band at slow reach 0.5 ns at fast. The band is
  kept at both corners as a listed miss.
- Setup in the flow's report went from -0.10 to -0.55 ns, not read path by
  path.
- Not run: routing, extraction and sign-off on this tree, and the tree at
  ``SLOTS`` = 16. The Makefile's stamp for the tree stage does not list the
  new ``flow/clock_*.tcl`` files, so a change to them alone does not restart
  the stage.

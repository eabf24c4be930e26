eco-2: placing and repairing the ECO's new cells
================================================

The stale-packet ECO (``make eco``) was first run on run route-4's repaired
chip at commit ef5f24b, at four threads. Its netlist difference replaced
1,271 cells of the merge's and the registers' cones by 3,158 new ones
(structural matching keeps a cone only where synthesis rebuilt it gate for
gate, and the patched merge was rebuilt). ``eco/eco_apply.tcl`` then put each
new cell at the centre of its placed neighbours, legalized with every
frozen cell locked, repaired with sizing and buffering only, and routed the
5,473 changed nets: detailed routing ended with 0 violations after 22
iterations in 1 h 15 min. The antenna rounds of ``eco/eco_finish.tcl`` were
stopped by the end of that session, so that trial has no GDS and no
sign-off.

Its ECO endpoints were 2.45 ns short of setup in the flow's session (flow
constraints, both corners, extraction of the frozen chip for unchanged
nets). That session also reports ``vid_data`` 4.14 ns short, which sign-off
does not see: ``vid_clk`` is a generated clock, and with both corners loaded
its latency mixes them (the same figure stands in the frozen chip's routed
repair). The flow constraints also leave ``test_mode`` free, so paths from
``rst_n`` through the reset bypass muxes reach the merge there and not in
``func``.

Reading the paths
-----------------

``eco/eco_func_timing.tcl`` times ``func`` at the slow corner with the built
tree and every net estimated from its placement (flow/layer_rc.tcl). It reads
the frozen chip and an ECO placement alike; it is pessimistic against
extraction (the frozen chip reads -1.05 ns there, at the scan-in link that
sign-off puts at -0.742 ns, and -0.57 ns at register paths that sign-off
meets).

Two causes stood out in the ECO placement:

- New cells sat between far ends. ``eco_cell_1271`` lay 1 mm from the cell it
  drives, halfway between ``look_line_a[8]`` and ``found_line_a[8]``, and
  the centre rule stacks a cone's cells on one spot, which the legalizer
  then spreads along rows.
- New and changed nets kept slews of 1.3 to 2.3 ns, inside Liberty's limit of
  2.5 ns, which the repair at a 20% margin leaves alone: a ``sg13g2_nor4_1``
  driving 70 fF gave 1.86 ns, and the registers' read multiplexer for
  ``spi_rd_data[13]`` lost 3.4 ns in four cells.

Trials
------

Each trial ran ``eco/eco_apply.tcl`` with ``ECO_PLACE_ONLY=1`` on the same
frozen chip and plan, at four threads, two side by side. The ECO endpoints
come from the script's own report (FLW-0831, flow constraints); WNS and TNS
from ``eco/eco_func_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement of new cells
     - Repair
     - ECO endpoints (ns)
     - ``func`` WNS / TNS (ns)
     - Frozen cells moved
   * - frozen chip
     - (route-4)
     -
     -
     - -1.05 / -10.85
     -
   * - t1
     - centre of neighbours, legalized
     - slew margin 20%, 50 setup passes, TNS repair
     - -2.32
     - -2.24 / -130.58
     - 22
   * - t2
     - as t1, then the global placer with frozen cells locked, density 0.85
     - as t1
     - -1.56
     - -2.15 / -81.33
     - 14
   * - t3
     - as t2
     - slew margin 70% (0.75 ns), 50 setup passes, TNS repair
     - -1.47
     - -1.85 / -55.38
     - 82
   * - t4
     - as t2
     - slew margin 50%
     - -2.18
     - -2.15 / -62.46
     - 36

t3's settings are now the defaults of ``eco/eco.mk`` (ECO_DENSITY,
ECO_SLEW_MARGIN, ECO_SETUP_PASSES). Its worst paths left are the merge's
``next_seq`` increments (-1.85 ns), whose start register now drives its
frozen fanout and the new cones through a net that stays held, and the new
buffers that the repair put on long nets at the smallest size. The ECO chip
of the release run is built with these settings; its sign-off gives the
routed figures.

leg-1: the pixel test clock leg and the ECO's clock gates, on route-14's databases
===================================================================================

Route-14 (commit e63518a) missed sign-off's capture-mode port skew on both
chips: on the frozen chip ``u_raster/format_q[0]`` was clocked at
2.774 ns at slow against a mean of 3.984 ns over the 6,020 capture port
registers (1.2096 ns against 1.2), and on the ECO chip the two new
counters ``g_counter[29]`` and ``g_counter[30]`` were clocked at 5.138 to
5.324 ns against a mean of 4.006 ns (34 of 6,166 over). Sign-off's capture
view of route-14 (``timing/capture/slow_1p08V_125C``) gives the arrivals by
unit: the pixel domain's registers 2.77 to 3.10 ns (``u_raster``), the SPI
and receive domains 3.15 to 3.35 ns, the core's 3.93 to 4.60 ns, the frozen
counters 4.10 to 4.25 ns. Every test clock mux hangs on the core_clk trunk
ahead of the core's tree, and each new ECO clock gate hung on a leaf of its
peers with a gate and a leaf buffer below it.

Two trials, in flow sessions on route-14's databases, changed no file of
the run:

- The capture session of ``flow/last_hold.tcl`` up to its hold repair, on
  route_pass's ``5_5_held.odb`` with its snapshot and extraction, with the
  step ``flow/last_test_leg.tcl`` of commit b01f667. It read 216 pixel
  registers (macros aside) at 2.942 to 3.279 ns at slow in the flow's
  two-corner view, a mean of 4.212 ns over every register, and vid_clk's
  test-mode output setup slack at 0.7585 ns, as sign-off read it. Each
  sg13g2_buf_2 in front of the pixel mux's A1 pin then moved the pixel
  registers and vid_clk's slack:

  .. list-table::
     :header-rows: 1

     * - Buffers
       - Pixel registers (ns)
       - vid_clk setup slack (ns)
     * - 0
       - 2.942 to 3.279
       - 0.7585
     * - 1
       - 3.108 to 3.444
       - 0.5841
     * - 2
       - 3.207 to 3.544
       - 0.4793
     * - 3
       - 3.306 to 3.643
       - 0.3750

  A first reading of the step counted the line buffer's macro clock pins
  (2.252 ns) among the pixel registers; sign-off's port registers did not
  include them, so the step counts standard cells only. The step keeps
  vid_clk at 0.2 ns or more; at 0.3 ns it would have stopped at two
  buffers.

- ``eco/eco_apply.tcl`` of commit f51f40a with ``ECO_PLACE_ONLY=1`` on
  route_last. Both new gates' clock pins moved from their leaf (4.461 and
  4.480 ns) to ``clkdelay_net_1300`` (3.892 and 3.901 ns), against a target
  of 3.917 ns (the peers' mean of 4.399 ns less the gates' insertion of
  0.483 ns), and their 64 registers read 4.405 ns at slow in the ECO
  session's view.

The ECO chip's extraction-name miss (STA-1650 on
``u_core/u_filter_a/u_decision_cut/in[3]`` and filter B's) was read on the
same run's ECO database: the nets are the ECO's own, named after the
patched netlist's wire, and the database has module instances
``u_core`` and ``u_core/u_filter_a`` but no ``u_decision_cut``, which only
the patched RTL has and no new cell names. Commit 784ef05 joins such levels
into the net's name.

Run route-15 lays out both chips with the three changes.

place-1: first placement of the whole chip
==========================================

The chip was synthesized from the first complete RTL, floorplanned with the
pad ring, macro columns and strip regions, scan-replaced, stitched and
placed to a legal placement with the flow's ``repair_design``, but without
setup repair. The timing figures were taken in ``func`` at the slow corner.

.. code-block:: text

   core_clk u_core/u_merge          -8.839   231  u_core/u_merge/next_seq[13]/D
   core_clk u_core/u_depacketizer   -6.523   215  u_core/u_depacketizer/wr_data[106]/D
   core_clk u_core/u_filter_a       -6.490    88  u_core/u_filter_a/bytes_needed[13]/D
   core_clk u_core/u_fifo_b         -5.666     7  u_core/u_fifo_b/rd_gray[1]/D
   core_clk u_core/u_window_b       -1.759    36  u_core/u_window_b/pin_addr[2][8]/D

Cause. The worst paths cross unit boundaries within one cycle. The FIFO's head
read mux fed the filter, the filter's write request fed the window's grant,
and the grant came back to pop the FIFO and step its pointers. The merge's
``next_seq`` fed the filter's keep decision at the tag write, whose
``tag_wr`` went straight into the merge's loss and ``next_seq`` logic and on
into the counter increments of the registers. At the slow corner each
``sg13g2_buf_1`` of the placed fanout trees added 0.5 to 1.2 ns.

A first look with the flow's own SDC also showed paths of -45 ns from
``spi_cs_n``. The SPI select enters a core synchronizer beside ``rst_n``, and
its crossing bound left out its 50 ns input delay. The bound now holds the
input delay plus one core period.

Fix. The FIFO registers its head word, the filter's write request, tag
write and counter events come from flops, the merge uses only registered
inputs, and the register block registers its counter events. The flow gained
setup repair after placement (place-2).

Not run: global routing in the flow (a trial global route by hand showed 3
overflows on Metal3), clock tree, DRC.

route-13: the mended RTL to the frozen chip
===========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4
SIGNOFF_ALONE_JOBS=8`` from a clean clone of e67b6fb, the first commit with
the mended RTL (b9fc590) and constraints that the flow's saved files keep,
started at 19:09. This record was written while the run was in its last
rounds; it cannot reach the ECO chip's sign-off within its session.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 42,838 cells (38,791 at 3ddd261), within the ceiling of 62,000
   * - floorplan
     - die 2,817 x 4,326 um (12,186,342 um2, limit 12,324,774), core
       2,141.28 x 3,647.7 um; the width follows the cell area at 52%
   * - tree stage
     - the flow's two-corner reading -4.12 ns at ``vid_data[2]`` (the
       forwarded clock's known reading, as in earlier runs), hold -1.12 ns
       before the test-mode sessions
   * - detailed routing
     - 0 violations after its passes (31 minutes)
   * - routed repair round
     - done; its two-corner session again reads the video outputs at -3 ns
   * - first last round, func at slow
     - -2.466 ns before and -1.569 ns after the repair (TNS -69.6 ns, 371
       endpoints), all on ``rst_n``

The last round's misses are paths from ``rst_n`` through the SPI slave's
flops, which ``rst_n`` clears directly and not through a synchronizer, to
their own registers and to ``spi_miso``'s bond pad. With the clear arcs timed
they fell under ``rst_n``'s bound of 9.708 ns, lengthened by the hold cells
that ``rst_n`` carries for its removal in the test modes::

  Startpoint: rst_n (input port)
  Endpoint: u_core/u_spi/wr_data[28]$_DFFE_PN0P_
     6.930 v u_core/u_spi/count[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    11.384   data arrival time
    -2.033   slack (VIOLATED)

The form of F14 at e67b6fb, through the synchronizers' output muxes, left
those paths out. Commit 5afba48 puts F14 back in its general form (``rst_n``
through every register output) in the func file and carries it into the
flow's file without flops (L9). A session of its own on the routed repair
round's chip and extraction with the constraints of 5afba48 read func setup
at slow at +0.01 ns (a scan link into ``u_spi/wr_addr[1]``) and
``core_clk`` at +0.21 ns (``u_merge/copy_stamp_a[12]``, the skew lookup),
before the last rounds.

Open
----

The frozen chip of this run is built with the constraints of e67b6fb, whose
sign-off fails ``rst_n``'s paths above, and the run cannot reach the ECO
chip's sign-off in its session. Both chips need a full run from 5afba48 or
later.

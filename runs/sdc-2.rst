sdc-2: synchronous path resets and the flow's saved constraints
===============================================================

A full ``make signoff`` from a clean clone of b9fc590, the first commit
with the synchronous path resets, stopped at the floorplan's macro step::

  [ERROR STA-0562] get_clocks -through is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 170 STA-0562

The bound of F16 named the ``CONTROL`` flops by
``get_cells u_core/u_regs/control*``. Synthesis saved that list, and the
floorplan's scan insertion destroys every flop and creates its scan twin
under the same name, so the exception lost its objects and the floorplan
saved it with an empty ``-from``, which the next stage could not read. The
exceptions that went through every register output (F14, L6 and C3) lost
all their replaced flops in the same way, silently. From commit ef5d31f no
exception names a flop: the bounds from the path reset bits start at
``core_clk`` (the bits are its only registers before the receive and pixel
synchronizers), F14, L6 and C3 go through the reset synchronizers' output
muxes, and F15 is a false path from each synchronizer's own clock through
the fall at its mux's ``A0``, for the synchronizers whose outputs clear
asynchronously.

Tree stage
----------

``make cts`` at ten threads on the RTL of b9fc590 with those constraints
(the floorplan read its saved constraints without error), then sessions of
their own on ``4_cts.odb``, one corner a session, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow / fast (ns)
     - Hold, slow / fast (ns)
   * - path resets into the core (366 endpoints; 2,311 as asynchronous
       clears in sdc-1)
     - +0.332 / +5.953
     - +2.294 / +0.848
   * - of which the merge and the register block (88)
     - +0.718 / +6.176
     - +3.077 / +1.077
   * - path resets into the receive and pixel domains (F16)
     - +3.045 / +7.043
     - +3.033 / +1.212
   * - ``spi_cs_n`` through the framing flag's clear
     - +5.297 / +8.057
     - +1.453 / +0.328
   * - ``spi_mosi``
     - +3.616 / +5.811
     - +1.313 / +0.293

The one failing path through a clear was ``rst_n`` to ``spi_miso`` at
-43.42 ns: ``rst_n`` clears the SPI framing flag directly, not through a
synchronizer, so F14 in its new form left it under ``rst_n``'s 9.708 ns
bound, against the pin's 45 ns output delay. The tree stage's repair found
2,170 failing endpoints, spent its passes on that one and ended at
-43.39 ns (TNS -110.11), with core paths at -0.27 ns. Commit 069c965 makes
``rst_n`` to ``spi_miso`` a setup false path under F14, since a transfer
that overlaps ``rst_n`` reads 0.

Not run: the tree stage again with 069c965; the full run from it is the
test.

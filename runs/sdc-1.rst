sdc-1: paths through the asynchronous clears
============================================

OpenSTA times no clear-to-output or preset-to-output arc unless
``sta_preset_clear_arcs_enabled`` is set, and no mode file set it, so two
promises of the interface went untimed: the rise of ``spi_cs_n`` at the last
rising edge of ``spi_sclk``, which clears the SPI framing flag while the 40th
edge loads the write toggle, address and data, and the path resets, whose
``CONTROL`` bits clear the receive path's filter, FIFO read side and tag
flops through the core-domain synchronizers while the merge and the register
block, cleared by ``rst_n`` alone, sample them at the next core edge.
``spi_mosi`` was timed from the rising edge only, so a mode-0 master that
changes it on the falling edge was outside the budget.

Set-up
------

A flow run of commit 087e1f9 to the tree stage (``make cts``, eight
threads, 25 minutes), then sessions of their own on its database, one corner
a session, placement parasitics from ``flow/layer_rc.tcl``, propagated
clocks, and the mode files with the setting and the new exceptions; the
tree stage run again with them. Sign-off's ``--early`` run on the placed
database read the files as they stand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints (setup / hold)
     - Setup, slow / fast (ns)
     - Hold, slow / fast (ns)
   * - ``spi_cs_n`` through the framing flag's clear
     - 88 / 88 (none before)
     - +5.98 / +8.14
     - +1.094 / +0.327
   * - of which the 40 write registers
     - 40 / 40
     - +41.4 / +45.0
     - +1.916 / +0.615
   * - path resets in the core domain
     - 2,311 / 1,999 (none before)
     - -6.589 (1,422 failing) / +3.41
     - +3.17 / +1.30
   * - of which the merge and the register block
     - 193 / 160
     - -5.403 (98 failing) / +3.84
     - +3.18 / +1.30
   * - path resets into the receive and pixel domains (F16)
     - 1,836 / 37
     - +1.22 / +6.30
     - +4.25 / +1.61
   * - ``spi_mosi``
     - 3 / 3
     - +3.57 / +5.77 (+53.57 / +55.77 from the rising edge alone)
     - +1.62 / +0.48

The tree stage's repair with the new files found 1,607 setup endpoints
failing (108 before), added 621 buffers, resized 766 cells and ended at
-4.285 ns (the merge and the register block at -1.730 ns). It also built a
chain of 35 buffers behind ``u_reset_rxa_core/stage2``, which left a scan
link into ``u_merge/rd_word_a[8]`` at -7.8 ns, and shift-mode hold repair
took 916 buffers against 293. The path resets' clears reach the flops
through the synchronizer's clear arc, the bypass mux and a reset tree of
three to four levels, 6 to 7 ns before logic that was sized to start from a
clock-to-output delay. Sign-off's ``--early`` run passed ``sdc``,
``constrained`` and ``exceptions`` (38 exceptions, all matching paths);
with the setting at 0 ``exceptions`` fails on three that only the arcs
reach, which shows that sign-off's session reads it.

Capture mode without C3 left its hold repair at -3.726 ns on the removal of
``rst_n``: the delay that the removal needs on ``rst_n`` pushes its clears
to the scan outputs past the tester's output budget (-5.23 ns at 14
``vid_data`` endpoints at slow). C3 makes a rule of it, that no output is
strobed in a capture cycle that asserts ``rst_n``, and the repair then ends
at +0.05 ns.

Decision
--------

The ``spi_cs_n`` race and the falling-edge budget are met as constrained
and need no repair. The path resets cannot be met as asynchronous clears,
and an exception would hide a real race with the merge, so the core-domain
consumers take the path resets as a synchronous clear at a core edge and
keep only ``rst_n`` on their clear pins. The receive and pixel domains keep
their asynchronous clears, bounded by F16.

Not run: the typical corner, and any corner with extracted parasitics.

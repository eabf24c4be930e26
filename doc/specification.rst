Specification
=============

Oystercatcher-IPG is a full chip that receives one ST 2110-20 HD stream over
two redundant networks, plays each packet from whichever network delivered it
first, and drives 20-bit parallel video to an SDI serializer. It is built in
IHP SG13G2 with a 103 MHz core clock, twelve SRAM macros and 92 pads. The
behaviour at the pins and in the registers is given in the chapter Interface.
This chapter gives the units, their clocks and the rules between them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_capture_a``, ``u_capture_b``
     - ``oc_rx_capture``
     - ``rx?_clk``
     - registers the receive bus at the pads and packs four beats into a word
   * - ``u_fifo_a``, ``u_fifo_b``
     - ``oc_async_fifo``
     - both
     - eight words in flops with Gray pointers, receive clock to core clock
   * - ``u_filter_a``, ``u_filter_b``
     - ``oc_rx_filter``
     - core
     - checks and classifies each packet, writes accepted ones and their tags
   * - ``u_window_a``, ``u_window_b``
     - ``oc_window``
     - core
     - four 1024x64 SRAMs, the slot tags, read and write arbitration
   * - ``u_merge``
     - ``oc_merge``
     - core
     - plays sequence numbers in order, strips headers and aligns payload
   * - ``u_depacketizer``
     - ``oc_depacketizer``
     - core
     - unpacks pixel groups into three-pixel words
   * - ``u_line_buffer``
     - ``oc_line_buffer``
     - core, pixel
     - four 1024x32 two-port SRAMs as 2,048x64, three row slots
   * - ``u_raster``
     - ``oc_raster``
     - pixel
     - video timing, row release, timing reference codes, output registers
   * - ``u_spi``
     - ``oc_spi_slave``
     - ``spi_sclk``
     - SPI mode 0 framing
   * - ``u_regs``
     - ``oc_regs``
     - core
     - registers, counters and the interrupt

``oc_core`` holds the units, the test clock muxes and the reset synchronizers.
The chip top ``oystercatcher`` holds the pads, ``oc_core`` and the scan-out
muxes. Special cells sit only in wrappers: ``oc_sram_sp`` and ``oc_sram_2p``
(BIST pins tied off, ``A_DLY`` and ``B_DLY`` tied to 1), ``oc_clock_gate``
(``sg13g2_slgcp_1`` with its test enable on ``scan_en``), ``oc_clock_mux`` and
``oc_clock_buf`` (kit cells on clock paths), ``oc_scan_mux`` (a kit mux with a
tie-low scan input that scan stitching reconnects), ``oc_sync`` and
``oc_reset_sync``. The macro instance inside each SRAM wrapper is
``u_macro``. The window wrappers are ``u_sram0`` to ``u_sram3`` and the line
buffer's are ``u_sram_even_lo``, ``u_sram_even_hi``, ``u_sram_odd_lo`` and
``u_sram_odd_hi``.

The package ``oc_pkg`` holds ``SLOTS``, the derived sizes and the types that
cross unit boundaries (``rx_word_t``, ``tag_t``, ``play_head_t``,
``play_word_t``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock in functional mode
     - Reset
   * - core
     - ``core_clk``, 9.708 ns
     - ``rst_n``, and ``rx?_reset`` for a path's filter and tags, ``video_reset``
       for the depacketizer and the line buffer's write side
   * - receive A, B
     - ``rxa_clk``, ``rxb_clk``, 10.0 ns
     - ``rst_n`` or the path's reset bit
   * - pixel
     - ``pix_clk``, 13.468 ns
     - ``rst_n`` or ``video_reset``
   * - SPI
     - ``spi_sclk``, 100 ns
     - ``rst_n`` low or ``spi_cs_n`` high for framing, ``rst_n`` alone for a
       completed write

Each domain's clock passes an ``oc_clock_mux`` that selects ``core_clk`` while
``test_mode`` is 1, so that scan needs no lockup latches. Every reset is
asserted at once and released by an ``oc_reset_sync`` in the domain that it
clears. The input of each synchronizer is ``rst_n`` combined with the register
bit where one applies. The register bits are core flops, so the synchronizer
also times their release. In test mode the synchronizers pass ``rst_n``
straight through.

The SPI framing reset has no synchronizer, because ``spi_sclk`` runs only
during a transfer. A transfer that began while ``rst_n`` was low has at most
39 bits left when the reset ends, so it cannot complete a write. A read in it
has no side effect.

``FORMAT`` and ``LINE_OFFSET`` are read by the pixel domain without a
synchronizer. They must be changed only while ``video_reset`` is 1.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - receive
     - core
     - FIFO write pointer
     - Gray code, two-flop ``oc_sync``
   * - core
     - receive
     - FIFO read pointer
     - Gray code, two-flop ``oc_sync``
   * - receive
     - core
     - FIFO words
     - held in flops, read after the write pointer is seen
   * - core
     - pixel
     - completed-row count
     - three-bit Johnson count modulo 6, two-flop ``oc_sync``
   * - pixel
     - core
     - released-row count
     - three-bit Johnson count modulo 6, two-flop ``oc_sync``
   * - core
     - pixel
     - row slot contents and line indices
     - held in SRAM and flops, read after the completed count is seen
   * - pixel
     - core
     - raster events
     - one toggle for each event, two-flop ``oc_sync``, edge detect
   * - pixel
     - core
     - raster running
     - level, two-flop ``oc_sync``
   * - SPI
     - core
     - write and read requests
     - toggles, two-flop ``oc_sync``; address and data held
   * - core
     - SPI
     - read data
     - held, loaded after the done toggle passes a two-flop ``oc_sync``
   * - pad
     - pixel
     - ``frame_pulse``
     - two-flop ``oc_sync``
   * - pad
     - every domain
     - ``rst_n``
     - ``oc_reset_sync``
   * - core
     - pixel
     - ``FORMAT``, ``LINE_OFFSET``
     - static while the pixel domain runs

Read and write pipeline
-----------------------

Window read to line-buffer write takes six core cycles, one less than the
limit, so one stage is spare for a repeater if the floorplan needs it. Edge 0
is the core clock edge at which a window macro samples the read address, and
edge 6 the one at which a line-buffer macro samples the write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
     - Place
   * - 0
     - window macro address, ``A_MEN``, ``A_REN`` (loaded one cycle earlier
       into registers at the macro pins)
     - ``oc_window``
     - window channel
   * - 1
     - ``A_DOUT`` capture, no logic before it, one register for each macro
     - ``oc_window``
     - window channel, under the pins
   * - 2
     - 4:1 macro select of one path, ``rd_data``
     - ``oc_window``
     - east mouth of the window channel
   * - 3
     - A/B path select, header strip, byte alignment, ``play_word`` and
       ``play_head``
     - ``oc_merge``
     - centre
   * - 4
     - pixel-group unpack to three-pixel words
     - ``oc_depacketizer``
     - centre
   * - 5
     - line-buffer address, data, mask, enable
     - ``oc_line_buffer``
     - line-buffer channel, at port A
   * - 6
     - the write
     - line-buffer macro
     -

The merge drives ``rd_req``, ``rd_slot`` and ``rd_word`` of a window from its
own registers in cycle t. The window loads them into the macro's pin
registers at the end of cycle t (edge -1) unless the macro is idle, the macro
samples them at edge 0, and ``rd_valid`` and ``rd_data`` come out of the
edge-2 register. Word *w* of slot *s* lies in macro *w* mod 4 at row
*s* x (1024 / ``SLOTS``) + *w* / 4.

A window write request from the filter is granted in the cycle in which the
merge does not read the same macro. The write then uses the same pin
registers, so the read always goes first. The filter holds its request until
it is granted, and pops its FIFO only for a granted word.

Unit interfaces
---------------

Signals are named from the unit that drives them. Pulses last one core cycle.
Event outputs named ``ev_*`` are one-cycle pulses into ``oc_regs``, except
those of the raster, which are toggles in the pixel domain.

``oc_rx_capture`` (receive clock): ``clk``, ``rst_n``, ``rx_data[15:0]``,
``rx_valid``, ``rx_start``, ``rx_end`` in; ``word_valid`` and ``word``
(``rx_word_t``) out. Every packet leaves as words with ``first`` on the first
and ``last`` on the final word, and ``beats`` (valid beats less one) on each.
The capture holds one word back where it needs to, so that a ``start`` inside
a packet can still mark the old packet's last word. After reset it waits for
a ``start``.

``oc_async_fifo`` (``WIDTH``, ``DEPTH`` = 8): ``wr_clk``, ``wr_rst_n``,
``wr_valid``, ``wr_data``, ``wr_full``; ``rd_clk``, ``rd_rst_n``,
``rd_valid`` (not empty), ``rd_data`` (head word), ``rd_pop``.

``oc_rx_filter`` (core):

.. list-table::
   :header-rows: 1

   * - Signals
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, path reset
   * - ``in_valid``, ``in_word``, ``in_pop``
     - in, in, out
     - FIFO read side
   * - ``payload_type[6:0]``, ``ssrc[31:0]``, ``ssrc_check``, ``format[1:0]``
     - in
     - registers
   * - ``next_seq``, ``synced``, ``history[SLOTS-1:0]``, ``flush``, ``now``
     - in
     - merge state: ``history[s mod SLOTS]`` is 1 when the number s behind
       ``next_seq`` was played and 0 when it was declared lost; ``flush`` frees
       every tag and drops packets being written
   * - ``other_active``, ``active``, ``restart``
     - in, out, out
     - activity of the other path and of this one; ``restart`` pulses with the
       packet that restarts the merge
   * - ``wr_req``, ``wr_slot``, ``wr_word``, ``wr_data[63:0]``, ``wr_grant``
     - out, out, out, out, in
     - window write port
   * - ``tag_wr``, ``tag_slot``, ``tag``
     - out
     - tag write at the end of an accepted packet
   * - ``tags[SLOTS]``, ``slot_free[SLOTS-1:0]``
     - in
     - the window's tags, and which slots are free
   * - ``ev_packet``, ``ev_pt_error``, ``ev_ssrc_error``, ``ev_header_error``,
       ``ev_oversize``, ``ev_overwrite``, ``ev_duplicate``, ``ev_late``
     - out
     - counter events

``oc_window`` (core): ``clk``, ``rst_n`` (chip reset, read pipeline),
``path_rst_n`` (tags and write side); the filter's write port and tag write;
``tags``, ``slot_free`` and ``aged[SLOTS-1:0]`` out; ``loss_timeout[23:0]``
and ``now`` in; ``rd_req``, ``rd_slot``, ``rd_word`` in and ``rd_valid``,
``rd_data[63:0]`` out; ``free``, ``free_slot`` and ``flush`` in from the
merge. A tag is aged once it has been valid for ``loss_timeout`` cycles past
its stamp, and stays aged until freed. A path reset never disturbs a read in
progress.

``oc_merge`` (core): ``clk``, ``rst_n``; for each path ``tags_?``,
``aged_?``, ``slot_free_?``, the filter's ``tag_wr_?`` and ``tag_?`` in,
``rd_req_?``, ``rd_slot_?``, ``rd_word_?``, ``free_?``, ``free_slot_?`` out
and ``rd_valid_?``, ``rd_data_?`` in; ``restart_a``, ``restart_b`` in;
``flush``, ``next_seq``, ``synced``, ``history``, ``now`` out;
``video_reset`` in; ``lb_query_line``, ``lb_query_two``, ``lb_alloc`` out and
``lb_room`` in; ``play_head`` and ``play_word`` out (edge-3 registers);
``ev_lost``, ``ev_discontinuity``, ``ev_played_a``, ``ev_played_b``,
``ev_duplicate_a``, ``ev_duplicate_b``, ``ev_drain_cycle``,
``ev_drain_word``, ``skew[23:0]`` and ``skew_valid`` out. ``lb_room`` is 1
when the line buffer can take a packet whose first row has index
``lb_query_line`` and that has a second row when ``lb_query_two`` is 1. The
merge pulses ``lb_alloc`` in the cycle in which it commits to that packet. A
packet that starts while ``video_reset`` is 1 is played with
``play_head.discard`` set and allocates nothing.

``oc_depacketizer`` and ``oc_line_buffer`` take ``play_head`` and
``play_word`` and the allocation signals, and ``oc_raster`` reads the line
buffer in the pixel domain. The interfaces among these three are their own.
The raster's event toggles are ``ev_pulse_early``, ``ev_pulse_late``,
``ev_pulse_missing``, ``ev_line_blank`` and ``ev_line_discarded``, and its
level ``running``.

``oc_spi_slave`` (SPI clock): ``sclk``, ``rst_n``, ``cs_n``, ``mosi``,
``miso``; ``wr_toggle``, ``wr_addr[6:0]``, ``wr_data[31:0]``, ``rd_toggle``,
``rd_addr[6:0]`` out; ``rd_data[31:0]`` and ``rd_done_toggle`` in.

``oc_regs`` (core) synchronizes the SPI toggles and the raster's events, holds
the registers and counters and drives ``irq``.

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
The chip top ``oystercatcher`` holds the pads, ``oc_core``, the scan-out muxes
and the video output delay ``u_video_delay``. Special cells sit only in
wrappers: ``oc_sram_sp`` and ``oc_sram_2p`` (BIST pins tied off, ``A_DLY`` and
``B_DLY`` tied to 1), ``oc_clock_gate`` (``sg13g2_slgcp_1`` with its test
enable on ``scan_en``), ``oc_clock_mux`` and ``oc_clock_buf`` (kit cells on
clock paths), ``oc_scan_mux`` (a kit mux with a tie-low scan input that scan
stitching reconnects), ``oc_video_delay`` (kit delay cells on the video data),
``oc_sync`` and ``oc_reset_sync``. The macro instance inside each SRAM wrapper
is ``u_macro``. The window wrappers are ``u_sram0`` to ``u_sram3`` and the
line buffer's are ``u_sram_even_lo``, ``u_sram_even_hi``, ``u_sram_odd_lo``
and ``u_sram_odd_hi``.

The package ``oc_pkg`` holds ``SLOTS``, the derived sizes and the types that
cross unit boundaries (``rx_word_t``, ``tag_t``, ``play_head_t``,
``play_word_t``). ``SLOTS`` may be 8 to 16 and moves the size most, since
the tags sit in flops. At 16 the synthesized netlist had 43,412 cells in run
route-1, against the estimate of about 31,000, so the chip uses 8. At 8 it
has 38,791 cells (``make synth`` on the RTL of commit 49b9f91, counted by
sign-off's size check), which is the planned size.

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
     - ``rst_n`` low or ``spi_cs_n`` high for the framing flag, ``rst_n``
       alone for the rest

Each domain's clock passes an ``oc_clock_mux`` that selects ``core_clk`` while
``test_mode`` is 1, so that scan needs no lockup latches. Every reset is
asserted at once and released by an ``oc_reset_sync`` in the domain that it
clears. The input of each synchronizer is ``rst_n`` combined with the register
bit where one applies. The register bits are core flops, so the synchronizer
also times their release. In test mode the synchronizers pass ``rst_n``
straight through.

In the core domain the output of a path's synchronizer is a synchronous clear.
Each flop that a path reset clears keeps ``rst_n`` (through the core's own
synchronizer) as its asynchronous clear and takes the path reset at a
``core_clk`` edge, so it is cleared one core cycle after the reset bit is set.
The merge and the register block, which only ``rst_n`` clears, then read the
cleared state through ordinary single-cycle paths rather than through clear
arcs. The core-side synchronizers of the FIFO write pointer, the raster's
released count and the raster's events are cleared by ``rst_n`` alone, since
their sources return to 0 in the path's receive or pixel reset, and the
register block ignores the raster's events while ``video_reset`` is applied.

The SPI slave has no reset synchronizer, because ``spi_sclk`` runs only
during a transfer. A single framing flag is cleared asynchronously while
``rst_n`` is low or ``spi_cs_n`` is high, and its release is timed as a
recovery check. Its clear by ``spi_cs_n`` is timed as hold against the last
rising edge, through the flop's clear arc.
The bit count, shift register and MISO flop are reset by
``rst_n`` and restart at the first ``spi_sclk`` edge of each transfer, and
``spi_miso`` is the MISO flop gated by the framing flag, so it is low as soon
as ``spi_cs_n`` rises. A transfer that overlaps a reset is ignored by the
register block: ``spi_cs_n`` and the raw ``rst_n`` pass one two-flop
synchronizer together into the core, so their order is kept, and such a
transfer writes nothing and reads 0. The block holds its mark of such a
transfer until the next transfer begins, because the write request passes a
synchronizer of its own and can arrive cycles after ``spi_cs_n`` has risen.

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
   * - pad
     - core
     - ``spi_cs_n`` with ``rst_n``
     - one two-flop ``oc_sync``, so that a transfer overlapping a reset is
       seen as such
   * - core
     - pixel
     - ``FORMAT``, ``LINE_OFFSET``
     - static while the pixel domain runs

Read and write pipeline
-----------------------

Window read to line-buffer write takes six core cycles for every payload
byte except the tail of a packet, which takes seven, within the limit of
seven. Header strip and byte alignment take each aligned word from two
window words, so the bytes of a packet's last window word that lie past the
alignment boundary leave the merge one cycle after that word. The plan's
spare stage is therefore used by the tail, and the floorplan must close
without a repeater stage. Edge 0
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
registers, so the read always goes first. The filter pops its FIFO into a
two-word write queue, whose head requests the window until it is granted, and
pops only while the queue has room. Its write request, slot, word and data
come from flops.

Unit interfaces
---------------

Signals are named from the unit that drives them. Pulses last one core cycle.
Event outputs named ``ev_*`` are one-cycle pulses into ``oc_regs``, except
those of the raster, which are toggles in the pixel domain.

``oc_rx_capture`` (receive clock): ``clk``, ``rst_n``, ``rx_data[15:0]``,
``rx_valid``, ``rx_start``, ``rx_end``, ``fifo_full``, ``fifo_almost_full``
in; ``word_valid`` and ``word`` (``rx_word_t``) out. Every packet leaves as
words with ``first`` on the first and ``last`` on the final word, and
``beats`` (valid beats less one) on each. The capture holds one word back
where it needs to, so that a ``start`` inside a packet can still mark the old
packet's last word. After reset it waits for a ``start``.

The capture cannot hold the MAC back, so it drops a packet whole when
``fifo_almost_full`` is 1 at the packet's first beat. Two free words are
enough for a packet that is let in, because at most one word of the previous
packet can still be written in that cycle and its own first word comes no
earlier than the next cycle. The first word of the next packet that is written
carries ``dropped``, the number of packets dropped since the last first word
(saturating at 255), and the filter adds it to ``OVERFLOW``. Should a later
word still meet ``wr_full``, the capture drops the rest of that packet,
counts it in ``dropped`` and sets ``cut`` on the next first word. The filter
then finds that first word inside the cut packet and closes it without an
event, so the packet is counted once, in ``OVERFLOW``.

A cut is not expected in practice. A word carries four beats (40 ns at the
receive clock), and inside a packet the filter pops one word per core cycle
once the header is decided, so a packet of three words or more gains on the
FIFO. Short packets back to back are the exception. A packet of one word
takes the filter three core cycles (29 ns) and one of two words four, so
packets of one or two beats back to back overflow the FIFO, while packets
of three beats or more keep up. A
packet let in behind a FIFO of such short packets can still find it full if
the filter also waits for window grants, and the cut covers that case.

``oc_async_fifo`` (``WIDTH``, ``DEPTH`` = 8): ``wr_clk``, ``wr_rst_n``,
``wr_valid``, ``wr_data``, ``wr_full``, ``wr_almost_full``; ``rd_clk``,
``rd_rst_n``, ``rd_path_rst_n`` (synchronous clear of the read side),
``rd_valid`` (not empty), ``rd_data`` (head word), ``rd_pop``.
The head word sits in a register that ``rd_pop`` loads from the store, so
``rd_valid`` and ``rd_data`` come from flops and the FIFO holds up to nine
words. ``wr_almost_full`` is 1 while the write side counts ``DEPTH`` - 1 or
more words in the store. The count uses the synchronized read pointer, which
lags, so it never shows fewer words than the store holds.

``oc_rx_filter`` (core):

.. list-table::
   :header-rows: 1

   * - Signals
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``path_rst_n``
     - in
     - core clock, chip reset, path reset (synchronous)
   * - ``in_valid``, ``in_word``, ``in_pop``
     - in, in, out
     - FIFO read side
   * - ``payload_type[6:0]``, ``ssrc[31:0]``, ``ssrc_check``, ``format[1:0]``
     - in
     - registers
   * - ``next_seq``, ``synced``, ``history[SLOTS-1:0]``, ``flush``, ``now``,
       ``tag_hold``
     - in
     - merge state: ``history[s mod SLOTS]`` is 1 when the number s behind
       ``next_seq`` was played and 0 when it was declared lost; ``flush`` frees
       every tag and drops packets being written; ``tag_hold`` announces that
       ``next_seq`` or ``synced`` may change at the end of the cycle, and no
       tag is written while it is 1
   * - ``other_active``, ``active``, ``restart``
     - in, out, out
     - activity of the other path and of this one; ``restart`` pulses with the
       packet that restarts the merge
   * - ``wr_req``, ``wr_slot``, ``wr_word``, ``wr_data[63:0]``, ``wr_grant``
     - out, out, out, out, in
     - window write port
   * - ``tag_wr``, ``tag_slot``, ``tag``
     - out
     - tag write, at least three cycles after the grant of the packet's last
       word, after the range check against ``next_seq`` of a cycle without
       ``tag_hold``
   * - ``tags[SLOTS]``, ``slot_free[SLOTS-1:0]``
     - in
     - the window's tags, and which slots are free
   * - ``ev_packet``, ``ev_pt_error``, ``ev_ssrc_error``, ``ev_header_error``,
       ``ev_oversize``, ``ev_overwrite``, ``ev_duplicate``, ``ev_late``
     - out
     - counter events, from flops
   * - ``ev_overflow[7:0]``
     - out
     - packets dropped by the capture, from flops, for one cycle with the pop
       of the next first word

A packet that restarts the merge and finds its slot held writes nothing until
the restart has freed the windows. The filter holds words 0 to 3, waits in
``RESTART_WAIT`` for the flush, and then writes them and the rest when the
slot is free, or counts the packet in ``OVERWRITE`` when the slot still holds
the packet in play. A packet accepted in range but not kept at its tag write
is counted in ``DUPLICATE`` when it lies 1 to ``SLOTS`` behind and
``history`` of the cycle of its report shows its number played, and in
``LATE`` otherwise.

``oc_window`` (core): ``clk``, ``rst_n`` (chip reset, read pipeline),
``path_rst_n`` (synchronous clear of the tags and age scan); the filter's write port and tag write;
``tags``, ``slot_free`` and ``aged[SLOTS-1:0]`` out; ``loss_timeout[23:0]``
and ``now`` in; ``rd_req``, ``rd_slot``, ``rd_word`` in and ``rd_valid``,
``rd_data[63:0]`` out; the mask ``free[SLOTS-1:0]`` in from the merge;
``scan_en`` for its clock gates. The unplayed copy is freed in the cycle after
the commit and the played slot in the cycle after its last read, and both can
fall on one path in one cycle, hence the mask. A restart frees tags through
the mask too, so that the slot in play is spared. A tag is aged once it has
been valid for ``loss_timeout`` cycles past its stamp, and stays aged until
freed. Each slot is checked once every ``SLOTS`` cycles, so aging lags the
timeout by up to ``SLOTS`` + 3 cycles. A path reset never disturbs a read in
progress.

``oc_merge`` (core): ``clk``, ``rst_n``; for each path ``tags_?``,
``aged_?``, ``slot_free_?``, the filter's ``tag_wr_?`` and ``tag_?`` in,
``rd_req_?``, ``rd_slot_?``, ``rd_word_?``, ``free_?`` (a mask) out
and ``rd_valid_?``, ``rd_data_?`` in; ``restart_a``, ``restart_b`` and
``copy_a``, ``copy_b`` (the filters' ``ev_duplicate``) in;
``flush``, ``next_seq``, ``synced``, ``history``, ``now``, ``tag_hold``
out;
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

The merge looks up the tags of ``NEXT_SEQ`` in two stages, decides in the
third and commits in the next cycle, from registered inputs only. A loss
costs four cycles a number. A copy whose tag is written in the last four
cycles before a commit or loss of its number is counted as a duplicate and
freed, or cancels the loss, and takes no part in the choice by arrival stamp.
``SKEW`` is loaded on every route by which a second copy is counted in
``DUPLICATE``: in the commit cycle when the lookup saw both copies; in the
cycle after the commit when one copy was found and the other was tagged in
the last cycles before it, from the two tags of the committed slot, which the
lookup's first stage holds in the commit cycle, since no tag is written then;
and two cycles after a filter counts a copy in ``DUPLICATE`` when the other
window's tag in that slot, which the window keeps after the slot is freed,
holds the same number. When the last two routes fall in the same cycle, the
filter's is loaded.
A path reset frees the slot of the packet in play while its reads go on, and
the filter can then write a new packet into that slot, so ``play_mask_a`` and
``play_mask_b`` keep the slot out of the lookup only until ``play_gone`` is
set, that is while the packet in play still owns it. The merge
compares bit ``SLOT_BITS`` of a tag's sequence number with ``NEXT_SEQ``,
since every usable tag lies less than 2 x ``SLOTS`` ahead, and an assertion
checks the full number in simulation.

``oc_depacketizer`` and ``oc_line_buffer`` take ``play_head`` and
``play_word`` and the allocation signals, and ``oc_raster`` reads the line
buffer in the pixel domain.

- Allocation. For each committed packet the line buffer queues a record
  (``alloc_line``, ``alloc_two``, ``alloc_new``, ``alloc_slot``,
  ``alloc_slot2``) in a two-entry FIFO, and the depacketizer pops it
  (``alloc_pop``) with the packet's first word. A packet that arrives with no
  matching record, such as one committed before ``video_reset`` and played
  after it, is dropped whole. ``lb_room`` is 0 while the line buffer is in
  reset and for one cycle after it, so no allocation is lost at the release.
- A packet continues a row when its line matches the newest allocated row and
  that row has not been released. Otherwise it opens a slot, and the second
  row of a packet always opens one.
- Writes leave the depacketizer at edge 4 for each pair: a pixel mask of three
  bits, 60 data bits, and the slot and pair row of the low and high macro.
  ``wr_done`` gives the number of rows completed by the write (0 to 2).
- Pair row r of slot s is at macro address r + 320 s. In 1080 formats even
  words are in pair 0 and odd words in pair 1. A 720p row has 427 words, so
  its last word and the next row's first can both be even. In 720p odd line
  indices therefore swap the pairs, and the low and high macros of a pair
  take separate addresses.
- ``completed`` (core) and ``released`` (pixel) are Johnson counts, each
  synchronized in the receiving unit. ``slot_line`` holds the three line
  indices in core flops and is read by the raster only for rows that the
  completed count shows.
- The raster drives ``rd_en``, ``rd_pair``, ``rd_slot`` and ``rd_row`` from
  its registers into the port B pin registers and captures ``rd_data`` one
  cycle after the macro samples.
- At the decision point the raster discards rows that are behind, one every
  two cycles. With no decision by three samples before the active start the
  line is shown blank. A shown row is released at sample 4 of the following
  line. A pulse that is on time still realigns the raster by up to two
  samples. ``PULSE_MISSING`` is judged at sample 2 of the raster's own line 1,
  so a late pulse counts in both ``PULSE_MISSING`` and ``PULSE_LATE``. The
  first pulse after reset is not counted.

The raster's event toggles are ``ev_pulse_early``, ``ev_pulse_late``,
``ev_pulse_missing``, ``ev_line_blank`` and ``ev_line_discarded``, and its
level ``running``.

``oc_spi_slave`` (SPI clock): ``sclk``, ``rst_n``, ``cs_n``, ``mosi``,
``miso``; ``wr_toggle``, ``wr_addr[6:0]``, ``wr_data[31:0]``, ``rd_toggle``,
``rd_addr[6:0]`` out; ``rd_data[31:0]`` and ``rd_done_toggle`` in.

``oc_regs`` (core) synchronizes the SPI toggles and the raster's events, holds
the registers and counters and drives ``irq``.

Stale-packet filter
-------------------

The stale-packet filter of Interface, Stale packets, is an ECO on the
signed-off database. The frozen RTL, testbench and cases stay as they are,
and ``make eco-rtl`` copies them to ``build/eco`` and applies
``eco/stale_filter.patch``, which changes ``oc_rx_filter``, ``oc_merge``,
``oc_regs`` and ``oc_core``, and the testbench's register names, case
folder (``build/eco/tests/cases``) and the stale-packet inputs of the
register block that the run ``spi_overlap`` drives. The model writes the
run ``stale`` for the patched copy
(``python3 model/oc_model.py --out DIR stale``), and
``signoff/oystercatcher_eco.toml`` names the patched copy's ``design.json``.

``make eco-formal`` runs the merge's bounded proof on the patched copy (run
record eco-1).

Each filter gets a 32-bit frame register, its valid flag and a 32-bit compare
in the receive strip, beside the window macros. The merge sends the frame to
both filters:

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by
     - Meaning
   * - ``frame_load``
     - ``oc_merge``, a flop
     - ``frame_timestamp`` is the frame of the packet being delivered
   * - ``frame_timestamp[31:0]``
     - ``oc_merge``, bits 31:0 of ``prev``
     - bytes 4 to 7 of the packet's first window word
   * - ``frame_clear``
     - ``oc_merge``, a flop
     - the merge was not synchronized or ``video_reset`` was 1 in the cycle
       before
   * - ``ev_stale``
     - ``oc_rx_filter``, a flop
     - one stale packet, to ``STALE_A`` (0x1A) or ``STALE_B`` (0x2A)

The merge commits to a packet in cycle c and issues its first read in c + 1.
The first word arrives at the header strip in c + 5, where ``prev`` takes it
at the end of the cycle while ``frame_load`` is set, so the filter loads the
register at the end of c + 6 and holds the new frame from c + 7. The load
reuses ``prev``, and ``frame_load`` is 1 only when the packet's record has
``discard`` at 0. ``frame_clear`` wins over ``frame_load`` in the filter.

A packet committed before a restart can deliver its first word after it. The
last such commit falls in the cycle r of ``restart_in`` at the latest, so its
load comes by r + 6. The new stream's first tag is that of the restart packet
or of a packet accepted after the flush, which is written no earlier than
r + 5, so ``synced`` rises at r + 7 at the earliest and ``frame_clear`` holds
until r + 7. The old frame is therefore always emptied again, and no mark
for old packets is needed. The margin is one cycle: a first tag written at
r + 3 would let the load of a commit in cycle r land. It rests on the
filters, since the merge takes a tag in any cycle after the flush, so the
check sits in ``oc_core``, where a load from r + 2 to r + 6 must meet
``frame_clear``. A load at r + 1 lands and is emptied again at r + 2. Each
filter also asserts that its register is empty in the cycle in which
``synced`` rises. ``+test=stale`` sweeps a restart across a burst of commits
one receive cycle at a time, and four of its twelve trials commit in the
cycle of ``restart_in`` (run record eco-1).

The filters see ``synced`` one cycle late, as for the range rules, and
``frame_clear`` is a flop, so the registers are empty from the second cycle
after the merge loses synchronization or sees ``video_reset``. A packet
checked in between is judged against the old frame, which the interface
allows.

The filter subtracts the frame from bits 31:0 of ``held_word0`` and registers
the sign, qualified by the valid flag, in ``SNAPSHOT`` with the other
snapshots. In ``DECIDE`` a stale packet that does not restart the merge gets
no write and none of the classes accept, duplicate and overwrite, and its
class is carried to ``CLOSE`` and reported with the other counter events. The
run count, the restart and the activity timer take the packet as before, and
an assertion checks that no tag is written for a stale packet.

A stale packet therefore never advances ``NEXT_SEQ``. When the sender's
timestamps step back, the merge waits until the arrivals have left the range,
formed runs of four and let the activity timers lapse, and the restart then
ends the outage within the bound that the interface gives. The alternative of
counting a stale packet at or ahead of ``NEXT_SEQ`` as out of range for the
run and the activity timer would shorten that outage only by 2 x ``SLOTS`` - 4
packet times (93 us at 1080p29.97), at the cost of a second run rule, so the
filter keeps the rule above.

Latency is unchanged. The check lies ahead of the window write, and the
merge's additions sit beside the read pipeline and feed nothing into it, so
window read to line-buffer write stays at six cycles, and seven for a
packet's tail, under the assertion in ``oc_core``.

The frame crosses the window column to both filters in one cycle, from flops
in the merge to the register in the filter, as ``next_seq`` does. The compare
runs from flops to a flop inside the filter. The two counters are placed with
the other counters in ``oc_regs``, outside the receive strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Frozen RTL
     - Patched copy
     - Added
   * - ``u_filter_a``
     - 3,769
     - 3,960
     - 191
   * - ``u_filter_b``
     - 3,789
     - 3,966
     - 177
   * - ``u_merge``
     - 3,967
     - 4,049
     - 82
   * - ``u_regs``
     - 7,060
     - 7,403
     - 343
   * - chip
     - 38,719
     - 39,570
     - 851

The cells are those of ``flow/cells.tcl`` after synthesis with
``flow/config.mk`` of the frozen RTL and of the patched copy, merge fix and
assertions included (run record eco-1). Synthesis drops the assertions'
flops. The filters' 368 cells fit the room of about 600 cells that the
receive strip keeps. The counters' 343 cells land in ``oc_regs``, where no
room was planned. Units that the patch does not touch grew by a net 58 cells
between the two runs, so the physical ECO copies only the changed registers'
fan-in cones into the database and leaves the other units as they are. A
register, macro or output input counts as changed when its cone in the new
netlist has another function than in the frozen one. Cones of the same
structure are equal. Cones that random words tell apart are changed, and
the rest must be proved equal by ABC's ``cec``, or they count as changed.
The same rule checks the final netlist against the new one.

The patch is written so that the difference keeps the frozen logic where it
can. In ``oc_regs`` the read value of the registers and of the counters
before the stale ones, and in each filter the next values of the decision
flags, the late class and the next state as the frozen RTL computes them,
pass through ``oc_eco_cut``, a pass-through module that synthesis keeps as a
boundary as it keeps every module; the stale terms are applied after it. The
patch gives ``oc_rx_filter`` and ``oc_regs`` the same function as
``eco/stale_filter_reference.patch``, the reviewed patch of commit 27266ce
rebased by hand onto the frozen RTL with its mends and kept without
``oc_eco_cut``. ``eco/patch_equiv.sh`` proves this module by module with
Yosys's equivalence passes (``make eco-equiv``, part of ``make ci``). The
proof fails on a patch whose stale read term or stale decision is altered,
and on a reference whose duplicate class or ``STALE_B`` count is altered.
Beside the structural match, a new net whose 8,192 random words equal those
of a frozen net is taken from the frozen netlist once ABC's ``cec`` proves the two cones equal; a refused pair tries the next candidate.
On the synthesis of run release-1 the plan then adds 1,301 cells and removes
309 (148 of the added are flops and clock gates), against 2,730 and 1,417
with the earlier patch and matching (run eco-4).

The placement bound of the requirements is checked by
``scripts/eco_check.tcl`` as the share of the frozen database's standard
cells (taps, ties and diodes included, fill and decap left out) that keep
their name, place and orientation. With S such cells and M of them moved or
removed by the ECO, the bound is (S - M) / S >= 0.97, that is M <= 0.03 S.
Added cells do not enter the share, and a cell resized in place keeps its
place. The frozen netlist has 38,719 standard cells, and the placed database
holds more (buffers from repair, the clock trees, taps and diodes), so at
least 1,161 frozen cells may move or go. Read with the added cells in the
denominator, (S - M) / (S + N) >= 0.97 gives M <= 0.03 S - 0.97 N, and with
the 793 cells that the touched units gain this leaves at least 392 cells.
Each further 1,000 cells of the placed database raise both figures by 30.
The cells that the ECO removes are those of the frozen fan-in cones that the
new netlist replaces, among them the read multiplexer of ``oc_regs`` for the
bits of 0x1A and 0x2A. They and the cells that legalization moves are known
only from the netlist difference and the placed result, and the check on the
ECO database is the measure.

The physical ECO keeps the new flops as the non-scan ``sg13g2_dfrbpq_1`` of
synthesis and links none of them into a chain, since stitching them in would
move and reroute the frozen chains. The synthesized patched copy has 146
more flops and two more clock gates: 37 flops in each filter (the 32 frame
bits, the valid flag, and the stale snapshot, class, final class and event),
``frame_load`` and ``frame_clear`` in the merge, and in ``oc_regs`` the two
32-bit counters with their clear, first-event and read-hit bits and a clock
gate each. These flops are outside the eight chains, so the scan test does
not reach the stale logic, and the chain lengths are unchanged.

The new cells are first placed at the centre of their placed neighbours and
then spread by the global placer with every frozen cell locked, and new and
changed nets are buffered to 0.75 ns of slew at the slow corner. A new
register's clock pin joins the nearest leaf of its peers with room under the
fanout limit, and the rest hang in groups of eight on new leaf buffers at
their peers' depth. A new clock gate's clock pin then moves up the cells
above its leaf to the net whose arrival at slow best matches its peers'
mean less the gate's own insertion, since hung on a leaf the gate and its
leaf buffer put its registers about 1 ns behind the frozen counters
(run route-14, where sign-off's capture port skew failed on them; run
leg-1). A new cell goes into the database's module hierarchy at the place
that its name gives, and a new net whose name crosses a module instance
that the database lacks takes the levels below the deepest existing one
into its own name, since the extraction reader resolves a name through the
module instances that it crosses. Once the
ECO chip is routed, it gets the frozen chip's routed repair round with its
own extraction (flow variant ``eco_fix``): func repair, hold in each test
mode, and a reroute of the changed nets. That round leaves the clock tree
and the scan-in links' delay cells as they are. The last round of a routed
chip (``flow/last.mk``) then follows three times, as flow variants
``eco_pass``, ``eco_pass2`` and ``eco_last``, each on the extraction of the
round before (run eco-5); the chip of the third round is signed off and
handed on.

The last round is the frozen chip's too, twice (flow variant ``route_pass``
after ``route_repair``, then ``route_last``, which is signed off): in run
route-8 a single round ended at +0.27 ns in its own view, and the reroute of
the nets that it changed left one window A read-data path at -0.166 ns at
sign-off. Its first session (``flow/last_repair.tcl``) reads func
alone at the slow corner with the extraction of the chip that it starts
from, repairs slew and capacitance, gives every net whose extracted load
reaches 90% of its driver's limit, whose slew is over its limit, or whose
extracted load is at least 150 fF and more than twice its placement
estimate a buffer beside its driver (the resizer plans buffering and setup
repair on the placement's tree, which misses a route that runs around the
macros; run cts-3), repairs setup with
0.4 ns of margin (the error of the resizer's placement estimate on the nets
that it changes, run eco-4), the scan-in links included, with every delay
cell and hold buffer held so that the links' hold cells stay, and without
pin swaps, since a swapped net's extraction no longer matches its pins and
the repair then reads it without its wire delay (run route-9), and
repairs func hold at the slow corner. Sessions of their own (``flow/last_hold.tcl``) then repair
hold in func at both corners, with the video outputs left to the video
delay, and in capture and then shift on every path but the scan-in links; a link
below 0.02 ns of test-mode hold gets an ``sg13g2_buf_1`` beside its flop
instead of a delay cell, since the reroute moves the links' hold by a few
picoseconds (run route-9). After the hold sessions, two steps of their own
(``flow/last_links.tcl``) list the scan-in links below 0.15 ns of their
func bound at slow, in func at the slow corner, and give up delay on each of
them in shift until it reads 0.3 ns (the hold sessions change the links
too, run link-2): where the link leaves
a chain of delay cells that other loads share, its branch moves up the chain
by one cell, so that the other loads keep their delay, and on cells that only
the link drives a delay cell becomes a smaller one; a step stands only while
every path from an input keeps 0.07 ns of hold at both corners, or what it had
(run link-1; the floor was 0.1 ns until run link-3). Every session of a round after its first (the test-mode
sessions of the routed repair round and the hold sessions of the last round)
reads the extraction
of the chip that the round starts from with the placement estimate of each
net that the round created or whose pins it changed (``flow/read_extraction.tcl``,
``flow/spef_merge.py``): read alone, the extraction leaves a new net without
any wire, and a net whose pins changed with a network that no longer matches
them (run link-1). Each hold session reads its parasitics again after its
repair, since the repair leaves the nets whose buffers it tried and took
back with another reading than their extraction, and gives an endpoint still
below 0.03 ns an ``sg13g2_buf_2`` or an ``sg13g2_dlygate4sd1_1`` on its pin
where setup allows (run hold-1). A D
input's setup binds in func, which a test-mode session, timed against the
tester's 40 ns, cannot judge; sign-off's func setup shows whether such a
repair cost any. The changed nets are rerouted at the end
(``flow/route_reroute.tcl``). The round exists because the routed repair
round repairs in the flow's two-corner session, whose forwarded video
outputs read -4 ns that sign-off does not see, so it stopped before
``u_merge/next_seq[15]`` (-0.155 ns at slow) and left hold at window A tag
flops (-0.049 ns at slow) in run route-6.

Timing budgets
--------------

Every budget below is at the slow corner (1.08 V, 125 C) with 5% derating on
cells and nets, and with the setup uncertainty of 3% of the period.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - window ``A_DOUT`` to its capture flop
     - about 1.7 ns
     - 9.708 ns less the 7.3 ns clock-to-output, 0.29 ns uncertainty and 5% of
       the macro delay, plus the 0.8 ns by which the macro clock leads
   * - receive data to capture flop, setup
     - about 5.5 ns
     - 10.0 ns less the 4.0 ns input delay and 0.3 ns uncertainty, with the
       capture clock's insertion close to the data's pad and wire delay
   * - receive data to capture flop, hold
     - about 0.9 ns
     - the 1.0 ns minimum input delay less the 50 ps hold uncertainty
   * - video data at the pins after ``vid_clk``
     - 1.55 ns to 7.06 ns
     - 1.5 ns plus 50 ps hold uncertainty, and 13.468 ns less the 6.0 ns
       output delay and 0.405 ns uncertainty
   * - ``spi_sclk`` to ``spi_miso``
     - 52 ns
     - 100 ns less the 45 ns output delay and 3 ns uncertainty, since the
       data is launched on the rising edge before the master's sample
   * - ``spi_mosi`` to the shift register
     - 7 ns
     - 50 ns from the falling edge to the sampling edge, less the 40 ns input
       delay and 3 ns uncertainty, since a mode-0 master launches on the
       falling edge

Both SRAM types need about 1.0 ns of hold on ``DIN``, ``BM`` and ``ADDR`` at
the slow corner and 0.4 ns at the fast one. The clock tree therefore makes
every macro clock pin lead the registers at its pins by about 0.8 ns at the
slow corner, and hold repair covers the rest.

Video output timing
~~~~~~~~~~~~~~~~~~~

``vid_clk`` is ``pix_clk`` forwarded through an ``sg13g2_IOPadOut30mA``, and
the video data are launched by the same edge and leave through the same pad
type. Without a delay the data would change at the pins about when
``vid_clk`` rises, while the board needs them from 1.55 ns after that edge.
Sign-off in run route-1 missed video output hold by 0.940, 1.372 and
1.576 ns at the slow, typical and fast corners. Launching on the falling
edge instead would place the data 6.73 ns after the clock and leave about
0.33 ns for on-chip variation, which is too little.

Every bit therefore passes ``oc_video_delay`` between its last register
(the scan-out mux on ``vid_data[7:0]``) and the pad's ``c2p`` input. The
element is a fixed part of the design, and the flow keeps its cells
unchanged. Each bit holds the following cells, in order from the register:

.. list-table::
   :header-rows: 1

   * - Instance in ``u_video_delay``
     - Cell
     - Purpose
   * - ``g_bit[k].g_stage[0..7].u_delay``
     - ``sg13g2_dlygate4sd3_1``
     - main delay
   * - ``g_bit[k].u_tail``
     - ``sg13g2_dlygate4sd2_1``
     - shorter last stage, which balances hold at the fast corner against
       setup at the slow one
   * - ``g_bit[k].g_trim.u_trim`` (bits 19:8 only)
     - ``sg13g2_dlygate4sd1_1``
     - stands in for the scan-out mux of bits 7:0
   * - ``g_bit[k].u_driver``
     - ``sg13g2_buf_4``
     - drives the wire and the pad input (about 37 fF)

Both paths start at the same ``pix_clk`` edge. The data path runs from the
clock pin of an output flop (``sg13g2_sdfrbpq_1`` after scan insertion)
through the element and its pad, and the clock path from the ``c2p`` pin of
the ``vid_clk`` pad through that pad. The pad delays largely cancel, but the
pad falls faster than it rises, and the 5% derate of the timing mode, early
on one path and late on the other, acts on 4 ns of pad delay at the slow
corner. The derivation assumes the following:

- the clock reaches every video output flop and the ``c2p`` pin of the
  ``vid_clk`` pad within 0.10 ns of each other, in sign-off's hold and setup
  analysis with its derates, at every corner
- 80 ps clock slew at both, measured between 20% and 80%
- wire loads of 0 for hold, and for setup up to 10 fF on the flop output,
  5 fF after each delay cell and 60 fF from the driver to the pad, so each
  element must lie close to its pad as a compact chain
- 8 pF on each pin, and a scan input of the next flop in the chain on each
  output flop

The table gives the earliest change of data after ``vid_clk`` at the pins
(hold case, data path early and clock path late) and the latest (setup
case) for the worse bit group at each corner. The element column gives the
delay of the delay cells and the driver in the hold and the setup case.
The figures come from ``scripts/video_delay.py`` at commit 65d90d0, which
reads the kit's Liberty views and times the path stage by stage. With
``--sta`` it times the same path in a small netlist with OpenSTA, one corner
a session, and the two agree within 3 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Element (ns)
     - Earliest (ns)
     - Latest (ns)
     - Hold margin (ns)
     - Setup margin (ns)
   * - slow, 1.08 V, 125 C
     - 4.66 to 6.21
     - 4.63
     - 6.92
     - 3.08
     - 0.15
   * - typical, 1.20 V, 25 C
     - 3.08 to 3.75
     - 2.75
     - 4.37
     - 1.20
     - 2.69
   * - fast, 1.32 V, -40 C
     - 2.07 to 2.54
     - 1.67
     - 3.00
     - 0.12
     - 4.07

The margins are against the window of 1.55 to 7.06 ns and include the
0.10 ns allowed between the clock arrivals. With the arrivals aligned they
grow to 0.22 ns of hold at the fast corner and 0.25 ns of setup at the slow
one, while a ninth long stage in place of the shorter one would leave setup
at the slow corner 0.06 ns short and eight long stages alone would leave
only 0.10 ns of hold at the fast corner. The bits that pass the scan-out mux
differ from the others by less than 30 ps.

The pixel tree reaches the output flops 1.5 to 1.7 ns after the two buffers
in front of the ``vid_clk`` pad. After the tree, ``flow/clock_video.tcl``
puts delay cells in front of the pad until its ``c2p`` pin leads the flops'
mean arrival by 0.15 ns at the slow corner, which splits the margins
between hold at fast and setup at slow. Routing moves the pin by about
0.2 ns, and the routed repair makes the cells smaller where it came late
(``flow/route_video_clock.tcl``). Integration, Video output gives
sign-off's result on the routed chip. The same cells lie on
``vid_clk`` in the test modes, where it is forwarded from ``core_clk``.

The flow times both corners in one session, in which the forwarded clock's
pad delay is mixed between corners. Video output hold is therefore left out
of the flow's repair, and both checks are judged by sign-off one corner at a
time.

Floorplan
---------

The west pad row sets the die height. It holds 46 pads of 80 um, with two
180 um corners and 140 um of bond pad and seal-ring offset at each end, so the
die is 46 x 80 + 2 x 180 + 2 x 140 = 4,320 um tall, plus the I/O fillers that
the supply pads need. With the pad depth of 180 um and the 17.5 um core
margin, the core is about 3,645 um tall.

Core utilization is the area of standard cells and macros over the core area
as OpenROAD's floorplan counts it, after scan insertion. The 52% is measured
on the placed chip with its scan flops, after placement repair
(``3_6_place_repair_timing.odb``), the stage for which the floorplan sizes
the core. The clock tree, the hold and late repairs and the antenna diodes
add cells after it. ``scripts/check_floorplan.tcl`` gives its verdict on
that stage, also when it checks the routed chip, and prints the routed
figure beside it; ``scripts/cell_growth.tcl`` gives the cells and the
utilization of any stage by the step that added them. The eight window
macros (784.48 x 336.46 um) take 2.11 mm2 and the four line-buffer macros
(685.49 x 385.37 um) 1.06 mm2. With about 0.66 mm2 of standard cells, 52%
gives a core of about 7.36 mm2, so about 2.02 mm wide, and a die near 2.7 by
4.32 mm. The flow derives the outline from these figures.

From west to east the core holds four columns. The receive strip was
planned at 110 um. The synthesized capture, FIFO and filter of one path took
about 7,900 cells, which filled a 110 um strip to 61%, above the 50% kept for
the ECO. At 170 um the pipelined filter brought it to 50.2%, so the strip is
200 um wide.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - receive strip
     - 200 um
     - both capture blocks, FIFOs and filters, each path beside its pads, kept
       below 50% placement density for the ECO
   * - window column
     - 784 um
     - path A's four macros in the north half and path B's in the south half,
       in facing pairs around channels about 200 um tall
   * - centre
     - about 370 um
     - tags, merge and depacketizer, the merge at mid-height
   * - line buffer
     - 685 um
     - two facing pairs of two-port macros centred on the video pads
   * - east strip
     - 70 um
     - raster and the video output registers

The window macros' pins all lie on one long edge. In each pair the lower
macro is mirrored about the x axis (MX), so both pin edges face the shared
channel, and pairs stand back to back. Eight macros and four channels take
8 x 336.46 + 4 x 200 = 3,492 um of the 3,645 um. Write data enters each
channel from the west, ``A_DOUT`` is captured in the channel under its pins,
and the selected words leave at the east mouth. The line buffer's port B
clock, address and enables sit 310 to 340 um from the macro's west end,
beside port A's, so port A data enters at the channel's west mouth and port B
data leaves at its east mouth. The space above and below the line-buffer
column holds the registers and the SPI slave.

Signals use Metal2 to Metal5, and only Metal5 crosses the macros. The grid and
the ring are on TopMetal1 and TopMetal2. Each macro's Metal4 supply pins are
crossed by Metal5 stripes of a macro grid that is tied up to TopMetal1. The
supply pads are the only sources of the grid.

Clock trees
-----------

``core_clk`` enters at the south pad row under the window column. Its tree
has three parts: a trunk and taps that a script places
(``flow/clock_trunk.tcl``, sourced from ``flow/cts_pre.tcl``), leaf trees
below the taps and below every clock gate, which the tree builder makes, and
delay buffers that bring all of them to one arrival
(``flow/clock_balance.tcl``). Every object is found by query: the root is the
output of the pad on the ``core_clk`` port, and the channels are the gaps
between the pin edges of facing macro pairs.

The trunk is an H of ``sg13g2_buf_16`` at most 400 um apart. The root runs
from the pad along the core's south edge to the centre column and up it to
the centre node. The north and south nodes lie on the centre column midway
between the two window channels of their half, and the centre node midway
between them, so both halves of the H are equal. From its node a branch runs
to each tap of that half, along the centre column, then across in a channel
or a free row and never over a macro. Every branch has the stage count of the
longest one.

.. list-table::
   :header-rows: 1

   * - Tap region
     - Taps
     - Place
   * - window channel
     - one in each of the four
     - on the channel's centre line, at the centroid of its sinks
   * - line-buffer channel
     - one in each of the two
     - on the channel's centre line
   * - receive strip
     - up to eight bands
     - centroid of the band's core flops (filters, FIFO read sides)
   * - centre column
     - up to eight bands
     - centroid of the band's sinks (tags, merge, depacketizer, registers)
   * - above and below the line buffer
     - one each
     - centroid of the register and SPI flops

The bands are bounded by the trunk's nodes and the points midway between
them. A region with fewer than eight sinks gets no tap. Each sink of the root
net, whether flop, clock gate or the ``core_clk`` input of a test clock mux,
is moved to its nearest tap. The tree builder is then given the tap nets and
every net behind a clock gate or a test clock mux (``-clk_nets``), so that it
leaves the trunk as it is and builds only below. Its leaves drive at most
eight sinks within 60 um, within the cells' fanout limit, with buffers at
most 200 um apart. It places its buffers without regard to the macros
(``-no_obstruction_aware``), and the legalizer moves those that land on a
macro to its edge: with the builder's avoidance of the macros, its leaf
buffers below the tag gates had stood up to 1,395 um from their flops (run
cts-4).

Before the builder runs, every net of a clock gate or a tap whose sinks
spread over more than 400 um on a side is parted into groups
(``flow/clock_groups.tcl``): the sinks are split at the widest gap along
either axis until each group fits in 300 um on both sides, each group gets
an ``sg13g2_buf_16`` at its centre, and one ``sg13g2_buf_16`` beside the
net's driver drives the groups, through middle buffers where it would
drive more than eight and through ``sg13g2_buf_16`` repeaters at most
400 um apart on wires longer than 450 um. The builder then builds the group
nets. The tag flops of one slot stand in two columns about 800 um apart,
each up to 1,500 um long, with the window macros between; in run cts-4 the
45 spread nets went into 290 groups.

The tree builder clusters no sinks on a net of fewer than about 200, and the
tag flops of one slot lie spread over half the window column. Each register
clock pin whose slew at the slow corner exceeds 150 ps after the builder, or
that stands more than 300 um from its leaf net's driver, gets an
``sg13g2_buf_4`` among its neighbours, one to each 100 um square of its
leaf net (``flow/clock_leaves.tcl``). The distance rule came after run
route-6, where a window A tag leaf placed 290 to 370 um from its flops read
167 ps at typical at sign-off while its estimate stayed under the limit.

The feeds of the test clock muxes run from the root along the south edge and
up the mux's column or the centre column, with the trunk's stage pitch; the
pixel mux's feed has its stages 800 um apart, since a stage's delay is
mostly the buffer's own, and an ``sg13g2_buf_16`` on the nearest free row
beside the pixel mux drives the pixel tree. Both shorten the forwarded
``vid_clk`` in the test modes, whose path runs from the ``core_clk`` pad
through the feed, the mux and the alignment delay to the pad (run cts-3).
The tree builder moves the driver of each net that it builds, and in run
cts-3 the legalizer then took that buffer 714 um west of the line-buffer
macros, where the mux drove 256 fF to it. The buffer is therefore FIRM from
its placement until the tree stage's last legalization and PLACED after it.

Balancing uses ``sg13g2_buf_2`` delay buffers of about 0.1 ns at the slow
corner and mean register arrivals from placement parasitics. Each round of
it begins with a legalization, since a chain of delay buffers that stands
on one pin reads earlier than the same chain legalized apart (0.18 ns for
seven in run cts-4). Ahead of the balance, every clock net with more than
eight loads (the cells' fanout limit) has them split in halves by location
until no part holds more than eight, each part behind an ``sg13g2_buf_16`` at
its centre (``flow/cts_post.tcl``), so that the balance sees the buffers that
the split adds. The order is then:

1. In every tree below a tap or a gate, at each branching from the leaves
   up, the earlier branches are delayed to the latest, in two passes, the
   second with the latest taken again.
2. Each tap is delayed to the latest tap.
3. Each clock gate, whose own delay and tree come on top of its tap's, is fed
   from a net higher up the trunk through a chain of ``sg13g2_buf_8`` at most
   400 um apart, and delayed ahead of the gate to the taps' arrival. A gate
   that still arrives late is fed from one net further up. A feed joins only
   a net of fewer than eight loads, and otherwise the next one up that has
   room, so that no net goes over the fanout limit after the split.
4. Taps and gates are delayed once more to the latest of them.
5. Below each test clock mux, the first branches of the domain's tree are
   delayed to the latest, with ``test_mode`` at 0.
6. With ``test_mode`` at 1, the feeds of the receive A, receive B and SPI
   muxes are delayed ahead of the muxes' test inputs until each domain's
   port registers come with the latest of them, since sign-off holds the
   registers on port paths in the test modes within 1.2 ns of their mean.
   func does not pass these buffers. The pixel mux's feed is left as it is
   here: the forwarded ``vid_clk`` shares it, and the routed chip's first
   last round gives it its delay (below).

After the balance the split runs again, and where it finds a net to split,
steps 1, 2 and 4 run once more, since it puts one more buffer ahead of the
loads of the nets that it splits only. With the split ahead of the balance
and the feeds on nets with room, it found none in run cts-5; in run cts-4,
which split only after the balance, it split 25 nets, and the second balance
raised every register by about 0.5 ns, which put the receive port registers
1.487 ns ahead of the mean in the test modes. The macro taps come last, on
nets of fewer than eight loads, so that no later balance moves the registers
that they lead.

Each group's arrival before and after is written to ``clock_balance.rpt`` in
the flow's reports.

The balance works from placement parasitics, and the routed wires of a few
gated groups come out longer or shorter than their estimate: in run cts-5
98% of the 6,525 ``core_clk`` registers of the routed chip lay within
0.29 ns, but window tag groups reached 0.31 ns over the mean and single
early groups 0.18 ns under it, so the skew at slow was 0.490 ns. The routed
repair round of the base chip therefore trims the tree first
(``flow/clock_trim.tcl``), in its own session with the chip's extraction at
the slow corner. It takes the mean of all ``core_clk`` registers and moves
those outside 0.15 ns of that mean toward it, the farthest first. The
registers at the macros' data pins count in the mean and the band, since the
skew is taken over every register, but they are only raised, so that no
macro lead falls below what the tree stage set:

- a late register loses one balance delay buffer (``clkdelay_*``) on its
  path, the highest one whose loads are all such registers and none at a
  macro pin, provided that no register below it falls under the band;
- an early register gets one ``sg13g2_buf_2`` ahead of the highest buffer on
  its path whose loads are all such registers, beside that buffer, and the
  buffer is taken out again if a register below it rises over the band.

Ahead of the trim, each ``sg13g2_buf_16`` in the receive strip whose output
carries ``core_clk`` alone is made ``sg13g2_buf_4``, or else
``sg13g2_buf_8``, where the slew at its output and at the pins it drives
stays within 0.110 ns in that session (``flow/clock_strip.tcl``), since the
tree stage drives every leaf, group and repeater with ``sg13g2_buf_16`` and
the strip is to keep its placement under 50% for the ECO (50.7% in run
route-10, 49.2% with the sizing on run cts-7's trial and on run route-11's
chip, 53.7% on run route-14's chip with the mended RTL, open). The
receive clocks' trees keep their cells.

Loads of the tree builder's own load cells (``clkload*``, whose outputs are
open) count as neither. A register that neither edit can move is left and
logged. The resizer makes the edits and estimates the changed nets, and the
round's reroute routes them. The trim runs a second time in the base chip's
first last round, on the repaired chip's own extraction: in run cts-7 the
first pass left the registers it moved within 0.336 ns in its own view, with
the edited nets estimated, while the repaired chip's extraction read
0.405 ns over them. With both passes and the macro-pin registers in the band,
run cts-8's trial read 0.365 ns at slow and 0.195 ns at fast. The ECO chip
keeps the frozen chip's tree, so its rounds make no trim.

The same round's capture session delays the pixel domain's test-mode leg
(``flow/last_test_leg.tcl``), ahead of its hold repair and of the shift
session, which follows it. With the clear arcs timed, ``rst_n`` reaches in
capture every register that samples a register it clears, and on run
route-14's frozen chip the pixel register ``u_raster/format_q[0]`` was
clocked 1.21 ns ahead of the mean of the 6,020 capture port registers at
slow, against sign-off's 1.2 ns. The step puts ``sg13g2_buf_2`` in front of
the pixel mux's test input, which func does not pass, one at a time on a new
reading of the parasitics, until the earliest pixel register (macros aside)
lies within 0.85 ns below the mean of every register's clock arrival at
slow, and takes a buffer out again if the forwarded ``vid_clk``, which
shares the leg in the test modes, would keep less than 0.2 ns of its
test-mode output setup slack (0.759 ns at slow in run route-14; each buffer
cost it 0.10 to 0.17 ns and moved the pixel registers as much in run
leg-1). The receive and SPI legs are not delayed: their registers head the
scan chains at the receive pins, whose shift hold counts from the tester's
ideal edge, and a later clock there costs the scan-in links hold delay that
their func bound cannot spare.

The macro clock pins are taken off their nets before the trees are built
(``flow/cts_pre.tcl``). Each pin then gets a tap buffer beside it
(``flow/cts_post.tcl``), driven from the branch that clocks the registers at
that macro port, at the level whose arrival lies closest to 0.8 ns plus the
delay of its feed and tap buffers ahead of those registers. The tap buffer is driven by an
``sg13g2_buf_8`` feed beside the driver of the net that it joins, so that
net takes one input pin and not the wire to the macro: joined directly, two
taps on the net of one delay buffer had made that tap's 88 registers 0.5 ns
late after the balance (run cts-4). The tap moves one level up or down,
at most eight times, until the lead at the slow corner is within 0.15 ns of
0.8 ns or no level is left. Only levels above the last clock gate are
candidates, since a macro takes the free-running clock, and only nets of
fewer than eight loads. The leads are
written to ``macro_clock_lead.rpt``. After the taps the constraints are read
again with propagated clocks, and setup and hold are repaired once before
global routing.

Each receive clock has a local tree in the receive strip, so that its
insertion delay is close to the data's pad and wire delay. ``pix_clk`` serves the east strip and has a branch
into each line-buffer channel to the port B clock pins, where the port B
address and enable registers sit, balanced to the raster flops. ``vid_clk``
leaves from the east strip through ``oc_clock_buf``, whose pad input must
meet the video output flops' clock within the alignment that the video
output timing assumes.

``scripts/clock_report.tcl`` measures the trees on a database at the slow and
the fast corner, each in a session of its own, with extracted parasitics
where a SPEF lies beside the database and placement parasitics otherwise. It
fails on any of these:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - register skew within each domain, macro clock pins aside
     - under 0.4 ns
   * - lead of every macro clock pin over the registers at its port
     - 0.5 to 1.1 ns
   * - slew at every register and macro clock pin
     - at most 150 ps
   * - registers without a clock, macro clock pins found
     - none, and 16

The slew limit is sign-off's clock-pin limit at the typical corner, held here
at both corners. The report also gives each domain's insertion delay.

Test
----

There is full scan with eight chains. Chains enter on ``rxa_data[3:0]`` and
``rxb_data[3:0]`` and leave on ``vid_data[7:0]`` through ``oc_scan_mux``,
selected by ``test_mode``. With ``test_mode`` at 1 every domain runs on
``core_clk`` through its ``oc_clock_mux``, so the chains need no lockup
latches. Clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. Chains are stitched by location after global placement,
balanced within 1%, and none ends on a synchronizer's first stage.

Each domain keeps its own tree in test mode, and the receive and SPI trees
are far shorter than the core tree (about 1.5 ns against 4.5 ns of insertion
at the slow corner on the first tree). A chain that changes from a short tree
to a long one needs hold delay at that point, so the chains are stitched in
eight bands of equal count from north to south, and within each band the
receive flops come first, next to the scan-in pads, followed by the SPI, core
and pixel flops, each walked in 40 um columns. A chain then changes domain at
most three times. Every chain starts on a receive or SPI flop, so that the
link from its scan-in pin ends on a short tree: its hold delay at the fast
corner then still fits the ``func`` bound of the link at the slow corner. A
band that holds no such flop takes, as its head, the receive or SPI flop
nearest to its scan-in pad from another band whose own head stays a receive
or SPI flop; the two chains then differ by up to two flops.

Three timing modes are signed off. ``func`` has the functional clocks with
``test_mode`` and ``scan_en`` at 0. ``shift`` has ``test_mode`` and
``scan_en`` at 1 and only ``core_clk`` at 40 ns. ``capture`` has
``test_mode`` at 1, ``scan_en`` at 0 and ``core_clk`` at 40 ns in every
domain, with no asynchronous exceptions, so that the paths between the
functional domains, the Gray pointers among them, are timed for setup and hold
as the capture edge sees them.

The chains are checked by a shift simulation of the netlist
(``scripts/scan_shift.sh NETLIST``). Each chain is traced in the netlist from
its ``vid_data`` pad back through ``oc_scan_mux``, the flops and any buffers
to its scan-in pad, and the trace gives the chain's length. Icarus then runs
the netlist on the PDK's cell models with ``test_mode`` and ``scan_en`` at 1
and ``core_clk`` at 40 ns, while the other clock pins stay low. After
``rst_n`` is released, each chain receives its own pattern for the longest
chain's length plus 256 cycles: a 0011 flush, single ones at growing spacing
and a pseudo-random tail. Every chain must deliver exactly its pattern, with no
unknown bit, after exactly its traced length in cycles, and every scan flop
must lie in one chain.

The outputs after reset are checked by a four-state simulation in Icarus
(``scripts/four_state.sh [NETLIST]``, the synthesized netlist by default), in
which every flop and SRAM word starts unknown. ``rst_n`` is held low for its
minimum length, 4 cycles of ``pix_clk``, with ``core_clk``, both receive
clocks and ``pix_clk`` running and the SPI port idle. Every output counts as a
control output, because each has a defined value from reset on: ``vid_data``
is zero in reset and blanking afterwards, ``spi_miso`` is low outside a read,
``irq`` comes from cleared registers and ``vid_clk`` follows ``pix_clk``. The
outputs are sampled every 0.5 ns for 40 us from the rise of ``rst_n``, when
the minimum length has passed. This covers the release of every domain's
synchronizer, a read of ``ID`` and a frame pulse. An X or Z on any output
fails, as does a wrong ``ID`` or a raster that does not start.

Interface
=========

Oystercatcher-IPG receives one ST 2110-20 video stream twice, on two receive
ports fed by external MACs, merges the two copies by sequence number as
ST 2022-7 describes and drives 20-bit parallel video for an SDI serializer.
This chapter gives everything that is seen at the pins and in the registers.
The parameter ``SLOTS`` (packets held per path, 8 in this chip) appears in
several rules.

Ports
-----

Every signal passes through an IHP SG13G2 I/O cell. Inputs use
``sg13g2_IOPadIn``, the video outputs and ``vid_clk`` use
``sg13g2_IOPadOut30mA`` and the other outputs use ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     - own
     - core clock, 103 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable, held low in functional use
   * - ``test_mode``
     - in
     - static
     - test mode, held low in functional use
   * - ``rxa_clk``, ``rxb_clk``
     - in
     - own
     - forwarded receive clocks, 100 MHz
   * - ``rxa_data[15:0]``, ``rxb_data[15:0]``
     - in
     - ``rx?_clk``
     - receive data, first byte of a beat in bits 15:8
   * - ``rxa_valid``, ``rxb_valid``
     - in
     - ``rx?_clk``
     - the beat is part of a packet
   * - ``rxa_start``, ``rxb_start``
     - in
     - ``rx?_clk``
     - first beat of a packet, with valid
   * - ``rxa_end``, ``rxb_end``
     - in
     - ``rx?_clk``
     - last beat of a packet, with valid
   * - ``pix_clk``
     - in
     - own
     - pixel clock, 74.25 MHz or 74.25/1.001 MHz, genlocked off chip
   * - ``frame_pulse``
     - in
     - async
     - frame start from the PTP servo, active high
   * - ``vid_data[19:0]``
     - out
     - ``vid_clk``
     - video, Y in bits 19:10, C in bits 9:0
   * - ``vid_clk``
     - out
     - own
     - ``pix_clk`` forwarded, same polarity
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, up to 10 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, low outside a read's data bytes
   * - ``irq``
     - out
     - ``core_clk``
     - interrupt, active high level

In test mode (``test_mode`` = 1) the scan chains use shared pins. Chain *n*
(0 to 3) enters on ``rxa_data[n]`` and chain 4 + *n* on ``rxb_data[n]``.
Chain *k* leaves on ``vid_data[k]``, which shows the chain in place of video
while ``test_mode`` is 1.

Pads in ball-side order
-----------------------

West and east rows are listed from south to north, north and south rows from
west to east. The pad instance of a signal is ``u_pad_<port>``, with a bus
bit written as ``<port>_<bit>`` (``u_pad_rxa_data_3``).

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - West (46)
     - ``vss_w0``, ``vdd_w0``, ``rxb_end``, ``rxb_start``, ``rxb_valid``,
       ``rxb_data[0]`` to ``rxb_data[5]``, ``rxb_clk``, ``rxb_data[6]`` to
       ``rxb_data[15]``, ``iovdd_w0``, ``iovss_w0``, ``rxa_data[0]`` to
       ``rxa_data[9]``, ``rxa_clk``, ``rxa_data[10]`` to ``rxa_data[15]``,
       ``rxa_valid``, ``rxa_start``, ``rxa_end``, ``vdd_w1``, ``vss_w1``
   * - East (28)
     - ``iovss_e0``, ``iovdd_e0``, ``vid_data[0]`` to ``vid_data[9]``,
       ``vss_e0``, ``pix_clk``, ``vid_clk``, ``vdd_e0``, ``vid_data[10]`` to
       ``vid_data[19]``, ``iovdd_e1``, ``iovss_e1``
   * - North (10)
     - ``vss_n0``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``vdd_n0``,
       ``iovdd_n0``, ``spi_miso``, ``irq``, ``frame_pulse``, ``iovss_n0``
   * - South (8)
     - ``iovss_s0``, ``rst_n``, ``vss_s0``, ``core_clk``, ``vdd_s0``,
       ``scan_en``, ``test_mode``, ``iovdd_s0``

The supply pads are ``sg13g2_IOPadVdd`` (``vdd_*``), ``sg13g2_IOPadVss``
(``vss_*``), ``sg13g2_IOPadIOVdd`` (``iovdd_*``) and ``sg13g2_IOPadIOVss``
(``iovss_*``), five of each.

Receive ports
-------------

Each receive port carries RTP packets, starting at the first byte of the RTP
header, as 16-bit beats on the rising edge of its forwarded clock. A beat is
taken when ``valid`` is 1. ``start`` marks the first beat of a packet and
``end`` the last; both are 1 on a one-beat packet. The MAC may leave gaps
(``valid`` = 0) anywhere, between and inside packets. A packet always has an
even number of bytes, so the last beat is full. A beat with ``valid`` = 1
that is not inside a packet (no ``start`` since the last ``end``) is
ignored. A ``start`` inside a packet ends the old packet, which is then
treated as truncated at its last beat and dropped as a header error if it is
too short, and begins a new one.

Data is valid 1.0 ns to 4.0 ns after the rising edge of the forwarded clock at
the pin.

Packet format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - V (2 bits), P, X, CC (4 bits)
     - V = 2, P = 0, X = 0, CC = 0
   * - 1
     - M, PT (7 bits)
     - PT equal to ``PAYLOAD_TYPE``; M marks the last packet of a field or frame
   * - 2 to 3
     - sequence number, low 16 bits
     -
   * - 4 to 7
     - RTP timestamp
     -
   * - 8 to 11
     - SSRC
     - equal to ``SSRC_A`` or ``SSRC_B`` where the check is enabled
   * - 12 to 13
     - extended sequence number, high 16 bits
     -
   * - 14 to 19
     - first sample row data header: length (16 bits), F and row (1 + 15 bits),
       C and offset (1 + 15 bits)
     - length a nonzero multiple of 5 bytes, offset even
   * - 20 to 25
     - second sample row data header, present when the first has C = 1
     - C = 0
   * - 20 or 26 on
     - pixel groups of the first header, then of the second
     -

The extended sequence number is the 32-bit value {bytes 12 to 13, bytes 2 to
3}. Sequence arithmetic is modulo 2^32, and "a is ahead of b by d" means
(a - b) mod 2^32 = d with d read as a signed number.

A pixel group is 5 bytes and holds two pixels as C'B, Y'0, C'R, Y'1, each
10 bits, most significant bit first. Pixel 2k of the group's pair has Y'0 and
C'B, pixel 2k + 1 has Y'1 and C'R.

A header is well formed when the rules in the table hold and also:

- F = 0 in the progressive formats, and the row is below the format's active
  rows per field or frame (540 in 1080i, 1080 in 1080p, 720 in 720p)
- offset + length x 2 / 5 is at most the active width (1920 or 1280 pixels)
- with two headers, the first one ends exactly at the end of its row, and
  the second has the same F, the next row number and offset 0
- the packet holds at least 20 (or 26) bytes plus the header lengths; bytes
  after the last pixel group are ignored

A packet is longer than a slot when it has more than 4096 / ``SLOTS`` 64-bit
words (4,096 bytes at 8 slots).

Receive-path rules
~~~~~~~~~~~~~~~~~~

Each path judges every packet that its receive FIFO takes (see Overflow
below) in this order, counts it once in the first counter that applies, and
writes only an accepted packet into its window.

#. The packet is counted in ``PACKETS``.
#. A wrong V, P, X, CC or PT is counted in ``PT_ERRORS`` and dropped.
#. With the path's SSRC check enabled, a wrong SSRC is counted in
   ``SSRC_ERRORS`` and dropped. A packet too short to hold the SSRC is left
   to rule 4.
#. A malformed header or a packet of fewer than 20 bytes is counted in
   ``HEADER_ERRORS`` and dropped.
#. A packet longer than a slot is counted in ``OVERSIZE`` and dropped.
#. A stale packet (see Stale packets below) is counted in ``STALE`` and
   dropped, unless it restarts the merge.
#. While the merge is not synchronized, the packet is accepted when the
   path's slot s mod ``SLOTS`` is free, and otherwise dropped and counted in
   ``OVERWRITE``.
#. Let d be how far the packet's sequence number s is ahead of ``NEXT_SEQ``.
   With 0 <= d < 2 x ``SLOTS`` the packet is in range. It is accepted when the
   path's slot s mod ``SLOTS`` is free. Otherwise, if that slot holds s, it is
   counted in ``DUPLICATE``, and if it holds another number, in ``OVERWRITE``,
   and it is dropped.
#. With -``SLOTS`` <= d < 0 the packet is behind and is dropped. It is counted
   in ``DUPLICATE`` when s was played and in ``LATE`` otherwise.
#. Any other packet is out of range and is dropped and counted in ``LATE``,
   unless it restarts the merge (see below).

Overflow. The receive bus has no back-pressure, and each path buffers its
packets on their way to the filter in a FIFO of eight 64-bit words and a head
register. A packet whose first beat finds seven or more of the eight words in
use is dropped whole. The capture counts them with a read pointer that lags
the filter by a few cycles. No word
of it reaches the filter, and it is counted in ``OVERFLOW`` and in no other
counter, so ``PACKETS`` + ``OVERFLOW`` is the number of packets that arrived.
Should a packet that was let in still find the FIFO full before its last word,
its remaining words are dropped, the filter discards the part that it has
taken, and the packet is likewise counted only in ``OVERFLOW``. The filter
spends three core cycles on a packet of one word, so packets of one or two
beats that come back to back overflow the FIFO, while packets of three beats
or more keep up.

The drops reach ``OVERFLOW`` when the next packet that enters the FIFO leaves
it, at most 255 at a time, and further drops before that packet saturate at
255. Drops not yet reported are lost when the path is reset.

A slot is free when it holds no packet, or when the merge has issued the read
of the last word of the packet in it. A packet that is accepted but is no
longer in range of ``NEXT_SEQ`` (0 <= d < 2 x ``SLOTS``) in the cycle of its
tag write, a few cycles after its last word, is not kept, and is counted as
rule 9 counts a packet behind when -``SLOTS`` <= d < 0, and in ``LATE``
otherwise.

The merge
~~~~~~~~~

The merge keeps ``NEXT_SEQ``, the next sequence number to play. After reset,
and after a restart, it is not synchronized, and the first packet that either
path accepts sets ``NEXT_SEQ`` to its sequence number. After a restart
``NEXT_SEQ`` keeps its last value until the first packet of the new sequence
sets it.

- When a window holds ``NEXT_SEQ``, the merge plays it. When both do, it plays
  the copy with the earlier arrival stamp (path A on a tie), counts the other
  copy in its path's ``DUPLICATE``, frees its slot and records the skew.
  ``PLAYED`` of the path whose copy is played counts one.
- When neither window holds ``NEXT_SEQ``, it is declared lost, counted in
  ``LOST`` and passed, as soon as either a packet ahead of it by ``SLOTS``
  or more has been accepted by either path, or a packet ahead of it has waited
  in a window for ``LOSS_TIMEOUT`` core cycles since its arrival stamp.
- Each played or lost number frees the slots that hold it and advances
  ``NEXT_SEQ`` by one.
- The arrival stamp is the core cycle in which the packet's first word leaves
  the receive FIFO. The skew is the stamp of path B's copy less that of path
  A's, in core cycles, and ``SKEW`` holds the latest value. It is recorded
  whenever both copies of a number have arrived: when the merge finds both,
  and when a path counts its copy in ``DUPLICATE`` while the other path's
  latest accepted packet in that slot is the same number.
- A packet is played only when the line buffer has free slots for the rows it
  writes (see the video path), so a played packet is never held up inside.
- The merge commits to a packet, and ``NEXT_SEQ`` advances, in the cycle in
  which it asks the line buffer for the packet's rows. From then on the
  packet's tag no longer holds its number.
- A filter writes no tag in a cycle in which the merge may commit or declare
  a loss, so a tag write and a loss never meet in one cycle. A packet counts
  as accepted for the loss rule once its tag has been written.

Restart. A path's run of out-of-range packets counts packets of that path that
are out of range and each one ahead of the previous by exactly one. Any packet
of that path that is not out of range ends the run. A packet that makes a run
of four restarts the merge when the other path has accepted no packet in range
or behind for 2 ms (206,000 core cycles): every tag of both windows is freed,
except that the slot of a packet in play stays busy until the merge has issued
the read of its last word, packets that are being written are dropped, ``DISCONTINUITY`` counts one, the
merge becomes unsynchronized and this packet is accepted as the first of the
new sequence. It is judged against its slot as the restart left it, so only
the slot of the packet in play refuses it, and it is then counted in
``OVERWRITE``. Otherwise the packet is counted in ``LATE`` (``STALE`` if it is
stale), and so is every further packet of the run while the other path keeps
delivering. A single
stray packet is therefore counted in ``LATE`` and the stream goes on.

A path that has accepted no packet in range or behind for 2 ms is inactive
(``STATUS``). Both paths are inactive after reset. A packet counts from its
last word, when the filter gives its verdict, so a packet that is still
arriving leaves its path inactive.

Skew tolerance. A copy is played from the path that delivered it first, so the
output has no gap while the late path trails by less than the window. A
number that one path lacks waits for the other path's copy until the first
path has accepted the packet ``SLOTS`` ahead. With the sender's spacing of
about 7.4 us a packet in 1080i (7.7 us for a linear sender), 8 slots
therefore tolerate about 59 us of skew. Packets of a path that trails
by more are behind or out of range and are counted in ``DUPLICATE`` or
``LATE``.

The window also holds the packets that wait for a row slot. A row can be
opened once the row three before it has been released, which happens at the
end of the line three lines before its own (see Line buffer and row release).
Rows that arrive two lines or less before their line therefore do not wait.
Each further line of lead keeps one row's packets in the window (four in
1080 with 1,200-byte payloads). The loss rule counts from ``NEXT_SEQ`` and
not from the slots in use, so the waiting packets bring no loss forward, and
at 8 slots a lead of three lines keeps the tolerance of about 59 us in 1080i.
With a lead of four lines the waiting packets fill the window, so the first
packet of the next row can find its slot still held, and it is then dropped
and counted in ``OVERWRITE``. The lead follows from the frame pulse against
the sender, both of which are set outside the chip.

Stale packets
~~~~~~~~~~~~~

The stale-packet filter is added to the signed-off chip as an ECO. The frozen
database does not have it and reads 0 at 0x1A and 0x2A.

Each path holds the frame being assembled in a frame register. It is the RTP
timestamp of the packet that the merge most recently played into the line
buffer. Every packet of a frame, or of a field in 1080i, carries the same
timestamp, so the register changes with the first packet of each frame. It
takes a packet's timestamp from the seventh core cycle after the cycle in
which the merge commits to that packet. A packet played while ``video_reset``
is 1, whose words are discarded, loads nothing, and neither does a packet that
the merge committed to before a restart.

A timestamp T precedes the frame F when (F - T) mod 2^32 lies between 1 and
2^31, which is when T - F read as a signed 32-bit number is negative. A
timestamp equal to F or up to 2^31 - 1 ahead of it does not precede F, and one
exactly 2^31 away does.

A packet is stale when the merge is synchronized, the frame register of its
path holds a frame and the packet's timestamp precedes it. The filter makes
this check once, one core cycle after it takes the packet's second word, and
a later change of the register leaves the verdict as it is. None of a stale
packet's words is written into the window and its tag is never written. It is
counted in ``STALE`` and in no other counter, except for an out-of-range
packet that completes a run of four and restarts the merge. That packet is
accepted as the first of the new sequence like any other restarting packet
and is not counted in ``STALE``. A stale packet counts in a run of
out-of-range packets like any other, and a stale packet in range or behind
ends the run and keeps its path active.

The merge plays in sequence order, so the register passes the timestamp of a
number only after that number has been played or declared lost. In a stream
whose timestamps follow its sequence numbers a stale copy is therefore behind
``NEXT_SEQ`` or out of range, and without the filter it would have been
counted in ``DUPLICATE`` or ``LATE``. The filter then costs no number. A stale
copy holds no slot, so the other path's copy of the same number is judged as
if the stale copy had never arrived.

The trailing path's copies of the last packets of a frame become stale once
the leading path's first packet of the next frame has been played. Take a skew
s inside the window, a packet spacing p, and the wait W of that first packet
in the leading window before it is played. A linear sender then has about
(s - W) / p trailing copies counted in ``STALE`` in place of ``DUPLICATE`` at
every frame boundary, and none when s is at most W. A gapped sender leaves an
empty gap between frames (1.335 ms in 1080p29.97, 0.667 ms in 1080i and
720p), longer than any skew inside the window, so its trailing copies are
never stale. A path that trails by a whole frame is stale for all its packets
except the first few of each frame, those that arrive before the leading
path's first packet of the next frame has been played.

Both registers are emptied by ``rst_n``, while the merge is not synchronized
(after reset and after a restart) and while ``video_reset`` is 1. A path reset
empties the register of that path only. ``FORMAT`` is changed under
``video_reset``, so a new format always starts with empty registers. An empty
register makes no packet stale, and the next packet played sets it whatever
its timestamp. The registers are empty from the second core cycle after the
merge loses synchronization or ``video_reset`` reaches the core. The filters
see the merge's synchronization one cycle late, as for the range rules, so
after a restart only a packet checked in the first of these cycles is judged
as synchronized, and after ``video_reset`` is set a packet checked in either
cycle is judged against the old frame (see the order table).

When the sender's timestamps step back by a frame period or more while its
sequence numbers continue, as they do when the sender's PTP time is stepped
back, the packets that follow are stale on both paths until the timestamps
pass the frame again, at least a frame period later. A played packet whose
timestamp lies far ahead of the stream has the same effect. No stale packet
is accepted, and the loss rule
passes a number only after a later one has been accepted, so ``NEXT_SEQ``
stops at the first stale number. The arrivals leave the range after 2 x
``SLOTS`` numbers, form runs of four from then on, and no longer keep their
paths active. The first of them that arrives after the other path has become
inactive restarts the merge, which empties both registers, and the stream is
played again from that packet. The merge therefore plays nothing for 2 x
``SLOTS`` packet times, plus the 2 ms of the activity rule, plus at most one
packet time, whatever the size of the step. For a linear 1080p29.97 sender
(7.724 us a packet) this is 2.13 ms. The numbers in between are neither
played nor counted in ``LOST``, and each of their copies is counted in
``STALE``. With the other path already inactive, the restart comes with the
fourth out-of-range packet, 2 x ``SLOTS`` + 4 packet times after the step.

Video path
----------

The depacketizer unpacks the played packets' pixel groups into a line buffer
of three row slots. The raster generator produces the selected format at
``pix_clk``, shows each row at its own line and inserts the timing reference
codes.

Formats
~~~~~~~

Lines are numbered from 1, and a line starts with its EAV. Sample h counts
pixel clocks from the first word of the EAV.

.. list-table::
   :header-rows: 1

   * - ``FORMAT``
     - Format
     - Samples a line
     - Lines
     - Active samples h
     - Active lines
   * - 0
     - 1080i59.94
     - 2200
     - 1125
     - 280 to 2199
     - 21 to 560 (F = 0), 584 to 1123 (F = 1)
   * - 1
     - 1080p29.97
     - 2200
     - 1125
     - 280 to 2199
     - 42 to 1121
   * - 2
     - 720p59.94
     - 1650
     - 750
     - 370 to 1649
     - 26 to 745

``FORMAT`` 3 acts as 0. In every format the EAV is at h = 0 to 3 and the SAV
four samples before the first active sample. In 1080i, F is 1 on lines 563 to
1125, and V is 1 on lines 1 to 20, 561 to 583 and 1124 to 1125. In 1080p V is
1 on lines 1 to 41 and 1122 to 1125, in 720p on lines 1 to 25 and 746 to 750.

The EAV and SAV are 3FF, 000, 000, XY on both Y and C, where XY has bits
9 to 0 = 1, F, V, H, V^H, F^H, F^V, F^V^H, 0, 0 and H is 1 in the EAV.
Blanking samples are Y = 040 and C = 200. An active sample carries the Y and
C of its pixel, so C alternates C'B and C'R. The chip inserts no line numbers
or CRC words.

Row *r* of field F (1080i) is shown on active line 21 + *r* (F = 0) or
584 + *r* (F = 1). Row *r* of 1080p is on line 42 + *r* and of 720p on line
26 + *r*. The line index of a row is F x 540 + *r* in 1080i and *r* in the
progressive formats.

Line buffer and row release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot holds one row with its line index. A row is opened in a free slot by
the first packet that writes it, and is complete once the write of its last
pixel (offset + pixels = width) has been made, or once a later packet has
begun writing another row. A packet can open at most two rows, and is played
only when enough free slots exist. A row's pixels that no packet wrote show
whatever the slot held before.

At h = 280 - ``LINE_OFFSET`` (1080) or 370 - ``LINE_OFFSET`` (720) of each
active line, the raster takes its decision for that line:

- while the oldest complete row is behind the line (its index is below the
  line's, modulo the rows of a frame, by 1 to half a frame), it is released
  and counted in ``LINES_DISCARDED``
- when the oldest complete row has the line's index, it is shown on this line
  and released after the line's last active sample
- otherwise the line is shown at blanking level (Y = 040, C = 200) in its
  active samples, and ``LINES_BLANK`` counts one

A row written within 7 core cycles of the decision, plus the clock crossing,
is not yet seen as complete, so ``LINE_OFFSET`` must leave at least 16 pixel
clocks. The default of 128 leaves room for the tail of a row that arrives
shortly before its line.

Frame pulse
~~~~~~~~~~~

After reset the raster drives the blanking levels with no timing codes until
the first rising edge of ``frame_pulse``. The EAV of line 1 then appears on
``vid_data`` exactly 6 pixel clocks after the first rising edge of
``pix_clk`` at which ``frame_pulse`` is high, and the raster runs freely from
there. ``frame_pulse`` must stay high for at least 2 pixel clocks. The
first pulse after ``rst_n`` or ``video_reset`` is not counted.

Later rising edges are judged by the sample at which they would start line 1.
One within two samples of the frame start that the raster produces itself is
on time, and the raster is aligned to it. One that would start line 1 earlier
in the frame's second half is counted in ``PULSE_EARLY``, and one in the
frame's first half in ``PULSE_LATE``. Both realign the raster, so one frame is
shortened or lengthened. When a frame starts with no pulse within two samples,
``PULSE_MISSING`` counts one and the raster goes on by itself.

Video timing
~~~~~~~~~~~~

``vid_data`` is launched on the rising edge of ``pix_clk`` and ``vid_clk`` is
``pix_clk`` forwarded, not inverted. The board needs data from 1.5 ns after
to 6.0 ns before the next rising edge of ``vid_clk`` at the pins, with 8 pF on
each pin. With the setup and hold uncertainty this leaves a window of 1.55 to
7.06 ns after the rising edge of ``vid_clk`` in which ``vid_data`` may change.
A delay inside the chip on every data bit places the change in that window:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest change after ``vid_clk`` (ns)
     - Latest change after ``vid_clk`` (ns)
   * - slow, 1.08 V, 125 C
     - 4.63
     - 6.92
   * - typical, 1.20 V, 25 C
     - 2.75
     - 4.37
   * - fast, 1.32 V, -40 C
     - 1.67
     - 3.00

The figures are derived from the kit's Liberty views with 5% on-chip
variation, as the chapter Specification describes under video output
timing, and Integration, Video output gives sign-off's result on the routed
chip. The data are
stable from the latest change of one cycle to the earliest change of the
next, so the board samples on the rising edge of ``vid_clk`` with at least
1.5 ns of hold and 6.0 ns of setup. In test mode ``vid_data[7:0]`` carry the
scan chains through the same delay.

SPI
---

The port is an SPI slave in mode 0: ``spi_sclk`` is low when idle, and both
sides sample on the rising edge. Each transfer is one register access, most
significant bit first. The first byte is the command: bit 7 is 1 for a read
and 0 for a write, and bits 6 to 0 are the register address.

- A write sends four data bytes. The register is written once the 40th bit has
  been sampled, even if ``spi_cs_n`` rises at once after that edge. A transfer
  that ends earlier writes nothing, and bits after the 40th are ignored.
- A read sends one dummy byte and then reads four data bytes. The register is
  sampled in the core after the 8th bit, and the data is driven on
  ``spi_miso`` from the rising edge of bit 16, each bit changing on the rising
  edge after the master has sampled the one before. The master samples bit 31
  of the data at the 17th rising edge.

``spi_cs_n`` must fall at least 50 ns before the first rising edge of
``spi_sclk`` and may rise 0 ns or more after the last one. Between transfers it
stays high for at least 200 ns. A transfer that began while ``rst_n`` was low
is ignored. The rise of ``spi_cs_n`` clears the framing asynchronously, and
that clear is timed as hold against the last rising edge, so a rise at 0 ns
keeps the write of the 40th bit.

``spi_mosi`` may change up to 40 ns after either edge of ``spi_sclk`` and must
stay stable until the rising edge that samples it. A mode-0 master that
changes ``spi_mosi`` on the falling edge with up to 40 ns of output delay is
therefore inside the budget. Output delay is 45 ns.

Interrupt
---------

``irq`` is 1 while any bit of ``IRQ_STATUS`` is 1 together with the same bit
of ``IRQ_ENABLE``. It is driven from a core-clock flop.

Registers
---------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes. An unused
address reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4F430001
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``rxa_reset``, bit 1 ``rxb_reset``, bit 2 ``video_reset``,
       bits 5:4 ``FORMAT``, bit 8 SSRC check on path A, bit 9 on path B
   * - 0x02
     - ``PAYLOAD_TYPE``
     - RW
     - 96
     - bits 6:0, the accepted payload type
   * - 0x03
     - ``SSRC_A``
     - RW
     - 0
     - path A's source
   * - 0x04
     - ``SSRC_B``
     - RW
     - 0
     - path B's source
   * - 0x05
     - ``LOSS_TIMEOUT``
     - RW
     - 6,144
     - bits 23:0, core cycles (default ``SLOTS`` x 768, 60 us)
   * - 0x06
     - ``LINE_OFFSET``
     - RW
     - 128
     - bits 8:0, pixel clocks, 16 to 270
   * - 0x07
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit for each bit of ``IRQ_STATUS``
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 a loss, 1 a discontinuity, 2 an overwrite on either path,
       3 a pulse early, late or missing, 4 a blank line, 5 path A became
       inactive (by the 2 ms rule or by its reset), 6 path B became inactive
       (by the 2 ms rule or by its reset)
   * - 0x09
     - ``STATUS``
     - RO
     -
     - bit 0 merge synchronized, bit 1 path A active, bit 2 path B active,
       bit 3 raster running
   * - 0x0A
     - ``NEXT_SEQ``
     - RO
     - 0
     - the merge's next sequence number
   * - 0x0B
     - ``SKEW``
     - RO
     - 0
     - latest skew, core cycles, signed 24 bits, sign-extended
   * - 0x0C
     - ``DRAIN_WORDS``
     - WC
     - 0
     - words read from the windows while draining
   * - 0x0D
     - ``DRAIN_CYCLES``
     - WC
     - 0
     - core cycles spent draining
   * - 0x10 to 0x17
     - path A counters
     - WC
     - 0
     - ``PACKETS``, ``PT_ERRORS``, ``SSRC_ERRORS``, ``HEADER_ERRORS``,
       ``OVERSIZE``, ``OVERWRITE``, ``DUPLICATE``, ``LATE``
   * - 0x18
     - ``PLAYED_A``
     - WC
     - 0
     - packets played from path A
   * - 0x19
     - ``OVERFLOW_A``
     - WC
     - 0
     - packets of path A dropped at a full receive FIFO
   * - 0x1A
     - ``STALE_A``
     - WC
     - 0
     - stale packets of path A (stale-packet ECO)
   * - 0x20 to 0x27
     - path B counters
     - WC
     - 0
     - as 0x10 to 0x17
   * - 0x28
     - ``PLAYED_B``
     - WC
     - 0
     - packets played from path B
   * - 0x29
     - ``OVERFLOW_B``
     - WC
     - 0
     - packets of path B dropped at a full receive FIFO
   * - 0x2A
     - ``STALE_B``
     - WC
     - 0
     - stale packets of path B (stale-packet ECO)
   * - 0x30
     - ``LOST``
     - WC
     - 0
     - sequence numbers declared lost
   * - 0x31
     - ``DISCONTINUITY``
     - WC
     - 0
     - restarts
   * - 0x32
     - ``PULSE_EARLY``
     - WC
     - 0
     - early frame pulses
   * - 0x33
     - ``PULSE_LATE``
     - WC
     - 0
     - late frame pulses
   * - 0x34
     - ``PULSE_MISSING``
     - WC
     - 0
     - frames started without a pulse
   * - 0x35
     - ``LINES_BLANK``
     - WC
     - 0
     - active lines shown blank
   * - 0x36
     - ``LINES_DISCARDED``
     - WC
     - 0
     - rows released unshown

Counters (access WC) are 32 bits and wrap. Writing any value to a counter
clears it, and a write to ``DRAIN_WORDS`` or ``DRAIN_CYCLES`` clears both. A
read leaves a counter unchanged. An event in the cycle of the clearing write
is lost, and for ``OVERFLOW_A`` and ``OVERFLOW_B`` that event can carry
several packets. A read returns the value of
one core cycle, taken in the cycle in which the read request reaches the core.

``DRAIN_CYCLES`` counts core cycles in which ``video_reset`` is 0 and the
merge is either reading a packet or holds ``NEXT_SEQ`` in a window with free
line-buffer slots for its rows. ``DRAIN_WORDS`` counts the words read from the
windows in those cycles. 1000 x ``DRAIN_WORDS`` / ``DRAIN_CYCLES`` is the
drain rate in words per thousand core cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - the whole chip, registers included
     - 4 cycles of ``pix_clk`` (54 ns), with every clock running
   * - ``rxa_reset`` (``rxb_reset``)
     - capture, FIFO, filter and window tags of path A (B), and the path's
       run and activity state and frame register
     - 8 cycles of ``rxa_clk`` (``rxb_clk``), which any SPI write exceeds
   * - ``video_reset``
     - depacketizer, line buffer state and raster
     - 8 cycles of ``pix_clk``, which any SPI write exceeds
   * - ``spi_cs_n`` high
     - the SPI bit counter and framing, not a completed write
     - 200 ns

``rst_n`` is applied at once and released by a synchronizer in each clock
domain, so the logic of each domain leaves reset within 3 cycles of its own
clock after ``rst_n`` rises. Register-controlled resets act likewise on the
receive and pixel domains. In the core they act synchronously, so the logic
that a reset bit clears there is cleared at the first core edge after the bit
is set, and is released as it would be by ``rst_n``. No port accepts a
transfer while the logic behind it is in reset:

- A packet whose first beat arrives while its path is in reset, or within 3
  receive clock cycles after ``rst_n`` rises or 40 core cycles after the write
  that clears ``rxa_reset``, is dropped whole or received whole, never cut;
  one that starts later is received. A packet in progress when its path's
  reset is applied is dropped.
- A path reset frees the path's tags. A packet that the merge is playing from
  that path is played to its end, so a reset of one path while the other
  carries the stream is hitless.
- During ``video_reset`` the merge goes on playing and lost-declaring, and the
  video side discards what it receives. Delivery into the line buffer resumes
  with the first packet that starts after the reset ends. The raster drives
  zero on ``vid_data`` while in reset and waits for the next frame pulse.
- An SPI transfer that begins while ``rst_n`` is low is ignored as a whole.

Order of simultaneous requests
------------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - window read and write to one macro in one cycle
     - the read goes first and the write waits, at most two cycles
   * - two packets for one slot of a path
     - the one accepted first holds the slot; the other is dropped
   * - tag write by the filter and tag read by the merge in one cycle
     - the merge sees the new tag from the next cycle
   * - slot freed by the merge and a new packet judged in one cycle
     - the packet sees the slot as it was before the cycle
   * - row release by the raster and a row write
     - a slot is reused only after the core has seen its release
   * - tag write of ``NEXT_SEQ`` and its loss in one cycle
     - cannot meet: no tag is written while the merge may commit or declare a
       loss, so the packet is judged again, and is counted in ``LATE`` if its
       number was declared lost
   * - first tag writes of both paths in one cycle while unsynchronized
     - path A's number sets ``NEXT_SEQ``, and path B's tag is freed before
       the merge's first lookup, and the packet counted only in
       ``PACKETS``, unless it is in range
   * - SPI counter clear and a counter event in one cycle
     - the clear wins and the event is not counted
   * - SPI clear of an ``IRQ_STATUS`` bit and an event of that bit in one
       cycle
     - the bit stays set
   * - SPI write to ``CONTROL`` and traffic
     - the new value acts from the core cycle after the write arrives, and a
       reset bit that is set clears the core logic of its path at the end of
       that cycle
   * - path reset and a packet in play from that path
     - the packet is played to its end
   * - frame register load and a packet's stale check in one cycle
     - the check sees the register as it was before the cycle
   * - frame register load and its emptying in one cycle
     - the register is emptied
   * - ``video_reset`` set and a packet's stale check within two core cycles
     - either order: the packet is judged against the old frame or against
       the empty register, and is counted in ``STALE`` or as it would be
       without the filter

Integration
===========

Oystercatcher-IPG sits between two network MACs and an SDI serializer. Each
MAC delivers its copy of the stream on a 16-bit receive port with its own
forwarded clock, the chip drives 20-bit video with ``pix_clk`` forwarded as
``vid_clk``, and a host reaches the registers over SPI. The die has 92 pads,
72 of them signals, in IHP SG13G2. Timing is given at the pins. The budgets
are those of the constraints (chapter Constraints), and figures name the run
that gave them. Every chip from run route-3 on has ``SLOTS`` = 8 and the
video delay, and release 1.0 is commit b41944f, built in run release-2. Run
route-1 was built at ``SLOTS`` = 16 without the delay.

Pads and loads
--------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Pad cell
     - Board load or drive in the timing
   * - every input
     - 49
     - ``sg13g2_IOPadIn``
     - driven as by an ``sg13g2_buf_4``
   * - ``vid_data[19:0]``, ``vid_clk``
     - 21
     - ``sg13g2_IOPadOut30mA``
     - 8 pF
   * - ``spi_miso``, ``irq``
     - 2
     - ``sg13g2_IOPadOut16mA``
     - 8 pF
   * - ``vdd_*``, ``vss_*``, ``iovdd_*``, ``iovss_*``
     - 5 each
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``,
       ``sg13g2_IOPadIOVss``
     -

The pad order on each side is given in Interface, Pads in ball-side order.
The west side holds both receive ports (46 pads), the east side the video
port with ``pix_clk`` and ``vid_clk`` (28), the north side SPI, ``irq`` and
``frame_pulse`` (10), and the south side ``rst_n``, ``core_clk``,
``scan_en`` and ``test_mode`` (8). At ``SLOTS`` = 8 the die is 2,789 x
4,326 um (run route-2).

No output pad of the kit meets 8 pF within its Liberty limits. The
``sg13g2_IOPadOut30mA`` has a capacitance limit of 2.63 pF and tables up to
30 pF, and the ``sg13g2_IOPadOut16mA`` 2.10 pF and tables up to 15 pF.
Sign-off holds these pins to their tables instead (``[[timing.macro_pin]]``
in the sign-off configuration). Every output figure below is for 8 pF on
the pin.

The chip is timed at three corners: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C), with the pads' views at 3.0 V, 3.3 V and
3.6 V on the I/O supply. Power was 70.9 mW with the pads in run route-1, and
static IR drop 0.43% on VDD and 0.38% on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Period timed (ns)
     - Notes
   * - ``core_clk``
     - 103 MHz
     - 9.708
     - also the scan clock, 25 MHz
   * - ``rxa_clk``, ``rxb_clk``
     - 100 MHz
     - 10.0
     - forwarded by each MAC with its data
   * - ``pix_clk``
     - 74.25 MHz or 74.25/1.001 MHz
     - 13.468
     - genlocked off chip
   * - ``spi_sclk``
     - up to 10 MHz
     - 100.0
     - low when idle, runs only during a transfer
   * - ``vid_clk`` (out)
     - as ``pix_clk``
     - 13.468
     - ``pix_clk`` forwarded, same polarity

The clocks are unrelated, and every crossing between them is synchronized
on chip, so the board needs no phase relation between any two of them.

Receive ports
-------------

Each port is sampled on the rising edge of its own clock. At the pins,
every data and control bit may change only between 1.0 and 4.0 ns after the
rising edge of ``rxa_clk`` (``rxb_clk``), so the MAC and the board together
must hold each bit from 4.0 ns after one edge to 1.0 ns after the next.
Inside the chip this leaves about 5.5 ns for setup and 0.9 ns for hold
(Specification, Timing budgets), with each receive clock on a local tree
whose insertion is close to the data's pad and wire delay.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Change after the rising edge (ns)
   * - ``rxa_data[15:0]``, ``rxa_valid``, ``rxa_start``, ``rxa_end``
     - ``rxa_clk``
     - 1.0 to 4.0
   * - ``rxb_data[15:0]``, ``rxb_valid``, ``rxb_start``, ``rxb_end``
     - ``rxb_clk``
     - 1.0 to 4.0

No receive input is among the slack misses of run route-1. In test mode
``rxa_data[3:0]`` and ``rxb_data[3:0]`` are the scan inputs.

Video output
------------

``vid_data`` is launched by the rising edge of ``pix_clk`` and ``vid_clk``
is ``pix_clk`` forwarded through the same pad type. The serializer samples
on the rising edge of ``vid_clk`` and needs 6.0 ns of setup and 1.5 ns of
hold at the pins with 8 pF on each. With the setup uncertainty of 0.405 ns
and the hold uncertainty of 0.05 ns, ``vid_data`` may therefore change only
from 1.5 + 0.05 = 1.55 ns to 13.468 - 6.0 - 0.405 = 7.06 ns after the rising
edge of ``vid_clk`` at the pins.

Every bit passes ``oc_video_delay`` on its way to the pad, which places the
change in that window. ``scripts/video_delay.py`` times the path from the
kit's Liberty views, stage by stage and with 5% on-chip variation, and with
``--sta`` it times the same path in OpenSTA. Both were run at commit
d32cbe8 (the script and the element are unchanged since 65d90d0) and agree
within 3 ps. The table gives the earliest and the latest change over all 20
bits, and the setup and hold that the serializer then sees.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest change (ns)
     - Latest change (ns)
     - Setup at the serializer (ns)
     - Hold at the serializer (ns)
     - Margin, hold / setup (ns)
   * - slow
     - 4.63
     - 6.92
     - 6.55
     - 4.63
     - 3.08 / 0.15
   * - typical
     - 2.75
     - 4.37
     - 9.10
     - 2.75
     - 1.20 / 2.69
   * - fast
     - 1.67
     - 3.00
     - 10.47
     - 1.67
     - 0.12 / 4.07

Setup at the serializer is the period less the latest change, and hold is
the earliest change. The margins are against the window of 1.55 to 7.06 ns
and include 0.10 ns between the clock arrivals at the output flops and at
the ``vid_clk`` pad input. The derivation assumes that alignment, 80 ps of
clock slew and short wires from each element to its pad (Specification,
Video output timing). With the arrivals aligned the margins grow to 0.22 ns
of hold at the fast corner and 0.25 ns of setup at the slow one. These are
derived figures. Sign-off of runs route-11 and route-14 times the routed
chip with the element, and the video outputs meet setup and hold at every
corner.

The tree stage puts delay cells in front of the ``vid_clk`` pad until its
input leads the output flops' mean clock arrival by 0.15 ns at the slow
corner (``flow/clock_video.tcl``). That is outside the 0.10 ns that the
derivation assumes. Routing moved the pin to 0.071 ns behind the flops in
run route-3, and the routed repair makes the delay cells smaller until it
leads again (0.110 ns in run route-4, ``flow/route_video_clock.tcl``).

In test mode ``vid_data[7:0]`` carry the scan chains through the same
delay, and ``vid_clk`` carries ``core_clk``, since the pixel domain's test
clock mux then selects it. The ``vid_clk`` delay cells lie on that path
too, and ``vid_clk`` meets the tester's window with 0.759 ns of slack at
slow in run route-14 (0.708 ns in run route-11).

SPI
---

The port is an SPI slave in mode 0, where both sides sample on the rising
edge of ``spi_sclk`` (Interface, SPI).

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement at the pin
     - Budget in the chip
   * - ``spi_mosi``
     - changes up to 40 ns after either edge, stable until the rising edge
     - 7 ns to the shift register after the falling edge, 57 ns after the
       rising edge
   * - ``spi_cs_n``
     - falls at least 50 ns before the first rising edge, rises 0 ns or
       more after the last, and stays high at least 200 ns between transfers
     - release of the framing flag timed as recovery against ``spi_sclk``,
       and its clear of the flag as hold against the last rising edge
   * - ``spi_miso``
     - the master samples each bit one rising edge after the chip launched
       it, with 45 ns of setup and 0 ns of hold
     - 52 ns from ``spi_sclk`` to the pin

The input delay of ``spi_mosi`` counts from both edges of ``spi_sclk``, so a
mode-0 master that changes ``spi_mosi`` on the falling edge with up to 40 ns
of output delay, 10 ns before the sampling edge at 10 MHz, is inside the
budget. The asynchronous clear of the framing flag by ``spi_cs_n`` is timed
too, so the write of the 40th bit holds when ``spi_cs_n`` rises at the last
edge.

The SPI inputs and output met their rising-edge budgets in run route-1, which
did not yet time the falling edge or the clear. A transfer that begins while
``rst_n`` is low is ignored as a whole.

Frame pulse and interrupt
-------------------------

``frame_pulse`` is asynchronous and active high, and is sampled by a
two-flop synchronizer at ``pix_clk``. It must stay high for at least 2
pixel clocks. The EAV of line 1 appears on ``vid_data`` 6 pixel clocks after
the first rising edge of ``pix_clk`` at which ``frame_pulse`` is high
(Interface, Frame pulse). The chip bounds the wire from the pin to the
synchronizer to one pixel period and sets no setup or hold against any
clock.

``irq`` is an active-high level from a ``core_clk`` flop, bounded to one
core period from that flop to the pin. Software reads it at no board clock.

``test_mode`` and ``scan_en`` must be held low in use. The functional timing
takes both as constant 0.

Reset and power-up
------------------

``rst_n`` is active low and asserted asynchronously. It is released in each
domain by a synchronizer, and the chip bounds its wire to the synchronizers
to one core period, so each domain leaves reset within 3 cycles of its own
clock after ``rst_n`` rises. The release needs no timing against any board
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` low
     - 4 cycles of ``pix_clk`` (54 ns), with every clock running
   * - ``rxa_reset``, ``rxb_reset`` (``CONTROL`` bits 0 and 1)
     - 8 cycles of the receive clock, which any SPI write exceeds
   * - ``video_reset`` (``CONTROL`` bit 2)
     - 8 cycles of ``pix_clk``, which any SPI write exceeds
   * - ``spi_cs_n`` high
     - 200 ns

The project specifies no order between the core and the I/O supplies. Once
both are stable, the chip is brought up as follows:

#. Hold ``test_mode`` and ``scan_en`` low, ``spi_cs_n`` high, ``spi_sclk``
   low and ``rst_n`` low.
#. Start ``core_clk``, both receive clocks and ``pix_clk``, and keep
   ``rst_n`` low for at least 4 cycles of ``pix_clk`` with every clock
   running.
#. Release ``rst_n``. A packet whose first beat arrives within 3 receive
   clock cycles after the release is dropped whole or received whole.
#. Read ``ID`` (0x4F430001).
#. Set ``video_reset``. With it still set, write ``FORMAT``, then
   ``LINE_OFFSET`` (16 to 270 pixel clocks), because the pixel domain reads
   both without a synchronizer. Write ``PAYLOAD_TYPE``, ``SSRC_A``,
   ``SSRC_B``, ``LOSS_TIMEOUT`` and ``IRQ_ENABLE`` as needed.
#. Clear ``video_reset``. The raster drives blanking with no timing codes
   until the first rising edge of ``frame_pulse``.

While ``rst_n`` is low ``vid_data`` is zero, ``spi_miso`` is low, ``irq``
is low and ``vid_clk`` follows ``pix_clk``. The four-state simulation of the
final netlist of run route-1 found no unknown output from the release of
``rst_n`` on (Specification, Test).

Scan test
---------

The chip has full scan in eight chains on shared pins. With ``test_mode`` at
1 every domain runs on ``core_clk`` through its test clock mux, the reset
synchronizers pass ``rst_n`` straight through, the ``CONTROL`` reset bits are
kept off the resets, and ``vid_data[7:0]`` show the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``core_clk``
   * - functional
     - 0
     - 0
     - reset as above
     - 103 MHz
   * - shift
     - 1
     - 1
     - held at 1
     - 25 MHz (40 ns)
   * - capture
     - 1
     - 0
     - driven and timed as data
     - 25 MHz (40 ns)

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
   * - 0 to 3
     - ``rxa_data[0]`` to ``rxa_data[3]``
     - ``vid_data[0]`` to ``vid_data[3]``
   * - 4 to 7
     - ``rxb_data[0]`` to ``rxb_data[3]``
     - ``vid_data[4]`` to ``vid_data[7]``

.. list-table::
   :header-rows: 1

   * - Run
     - ``SLOTS``
     - Scan flops
     - Chain length
     - Source
   * - route-1
     - 16
     - 9,504
     - 1,188 each
     - shift simulation of the final netlist
   * - route-2
     - 8
     - 8,295
     - 1,036 and 1,037
     - floorplan check on the placement
   * - route-6
     - 8
     - 8,295
     - 1,036 to 1,038 (``rxb_data[2]``'s chain 1,038)
     - floorplan check and shift simulation of the final netlist

A bit applied before edge *i* of ``core_clk`` leaves on the chain's output
after edge *i* + *L* - 1, where *L* is the chain's length. The tester drives
every input from 0 to 10 ns after each rising edge of ``core_clk`` at the
pins and strobes every output with 10 ns of setup and 0 ns of hold at the
next rising edge, in both test modes. The chip therefore drives each output
within 40 - 10 - 1.2 = 28.8 ns of the rising edge. ``rxa_clk``, ``rxb_clk``,
``pix_clk`` and ``spi_sclk`` are not used in test mode, and the shift
simulation holds them low with ``spi_cs_n`` high.

A test holds ``test_mode`` at 1 throughout and pulses ``rst_n`` low. Each
pattern is then shifted in with ``scan_en`` at 1 for the longest chain's
length, captured with ``scan_en`` at 0, and shifted out with ``scan_en`` at 1
while the next pattern goes in. ``scan_en`` is a constant in both test
modes, so its change between shift and capture is timed in no mode and no
figure is given for it.

``scripts/scan_shift.sh NETLIST`` traces every chain in the netlist from its
``vid_data`` pad back to its scan-in pad and simulates the shift on the kit's
cell models. The testbench (``tests/scan/scan_shift_tb.v``) holds ``rst_n``
low for 4 cycles, releases it, waits 2 cycles and shifts for the longest
chain plus 256 cycles, applying inputs and sampling outputs at the falling
edge. It is a functional simulation, in which flop outputs carry 0.1 ns so
that clock tree cells without delay cause no race. Every chain must deliver
its pattern after exactly its traced length. It passed on the final netlist
of run route-1 (1,445 shift cycles) and on that of run route-3 at
``SLOTS`` = 8 (eight chains of 1,036 and 1,037 flops, 8,295 scan flops, 1,293
shift cycles), and on that of run route-6 (1,036 to 1,038 flops, 1,294 shift
cycles). Since run route-6 every chain starts on a receive or SPI flop
(Specification, Test).
The project has no capture patterns and no simulation of a capture cycle.

Known limits
------------

- The switch of ``scan_en`` between shift and capture is not timed, and the
  capture mode is timed but not simulated.
- ``FORMAT`` and ``LINE_OFFSET`` may change only while ``video_reset`` is 1,
  and ``LINE_OFFSET`` must be at least 16.
- At 8 slots the chip tolerates about 59 us of skew between the paths in
  1080i, with rows that arrive at most three lines before their line
  (Interface, Skew tolerance).
- Packets of one or two beats back to back overflow the receive FIFO and
  are counted in ``OVERFLOW`` (Interface, Receive-path rules).
- The stale-packet filter is an ECO and is not in this chip, whose
  ``STALE_A`` and ``STALE_B`` read 0.

Open rows
---------

Each row of ``signoff/pending`` is listed with its figure, the run that gave
it and its cause. The tables below are generated from that file by
``scripts/open_rows.py``; the key prefix is left out, and a key without a
colon names one of the project's own scripts.

.. include:: open_rows.rst

The chip with the stale-packet ECO (flow variant ``eco_last``) has rows of
its own. It inherits the frozen chip's bond pads' ``tool:`` row, and its
sign-off equivalence, RTL and frozen checks pass.

The views from ``make handoff`` are those of this chip, with these
figures, so they serve integration trials and not sign-off.

Constraints
===========

Oystercatcher-IPG is timed in three modes. ``func`` is the chip in use, with
five clocks from pins and the forwarded video clock. ``shift`` and
``capture`` are the scan test, in which every domain runs on ``core_clk``
through its test clock mux. Sign-off reads one SDC file for each mode, and the
flow reads a file of its own that keeps ``test_mode`` and ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``oystercatcher_functional.sdc``
     - ``oystercatcher_func.sdc`` and ``oystercatcher_flow.sdc``
     - functional clocks, budgets and crossings
   * - ``oystercatcher_func.sdc``
     - sign-off, mode ``func``
     - ``test_mode`` and ``scan_en`` at 0, the functional file, scan links
   * - ``oystercatcher_shift.sdc``
     - sign-off, mode ``shift``, and the flow's hold repair of that mode
     - ``core_clk`` at 40 ns, ``test_mode``, ``scan_en`` and ``rst_n`` at 1
   * - ``oystercatcher_capture.sdc``
     - sign-off, mode ``capture``, and the flow's hold repair of that mode
     - ``core_clk`` at 40 ns, ``test_mode`` at 1 and ``scan_en`` at 0
   * - ``oystercatcher_flow.sdc``
     - synthesis, placement, tree, routing and their repairs
     - the functional file with both test pins free, and the exceptions that
       this needs

The specification's limits on periods, uncertainty and port budgets are those
of Specification, Timing budgets, and sign-off's ``sdc`` check holds every
file to them. Every mode derates cells and nets by 5%, early and late. Clocks
are ideal until the tree is built and propagated after it, when a session sets
``clock_tree_built``. Every mode also times the clear and preset arcs of the
registers, which OpenSTA skips unless ``sta_preset_clear_arcs_enabled`` is
set, so that a path through an asynchronous clear reaches the registers that
sample the cleared flop.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps in every
mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Defined at
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``func``, flow
     - ``core_clk``
     - port ``core_clk``
     - 9.708
     - 0.292
   * - ``func``, flow
     - ``rxa_clk``, ``rxb_clk``
     - their ports
     - 10.0
     - 0.3
   * - ``func``, flow
     - ``pix_clk``
     - port ``pix_clk``
     - 13.468
     - 0.405
   * - ``func``, flow
     - ``vid_clk``
     - port ``vid_clk``, generated from port ``pix_clk``, divided by 1
     - 13.468
     - 0.405
   * - ``func``, flow
     - ``spi_sclk``
     - port ``spi_sclk``
     - 100.0
     - 3.0
   * - ``shift``, ``capture``
     - ``core_clk``
     - port ``core_clk``
     - 40.0
     - 1.2

``vid_clk`` is ``pix_clk`` forwarded with the same polarity, so that the
video outputs are timed against that pin. ``pix_clk`` is timed at 74.25 MHz,
the faster of its two rates. The test modes have one clock, since every test
clock mux selects ``core_clk`` while ``test_mode`` is 1.

Port budgets
------------

Every budget counts from the clock at its pin. Every input is driven by an
``sg13g2_buf_4`` and every output carries 8.0 pF, in every mode.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Minimum (ns)
     - Maximum (ns)
   * - receive A
     - ``rxa_data[15:0]``, ``rxa_valid``, ``rxa_start``, ``rxa_end``
     - ``rxa_clk``
     - 1.0
     - 4.0
   * - receive B
     - ``rxb_data[15:0]``, ``rxb_valid``, ``rxb_start``, ``rxb_end``
     - ``rxb_clk``
     - 1.0
     - 4.0
   * - video output
     - ``vid_data[19:0]``
     - ``vid_clk``
     - -1.5
     - 6.0
   * - SPI input
     - ``spi_mosi``
     - ``spi_sclk``
     - 0.0
     - 40.0, from either edge
   * - SPI select
     - ``spi_cs_n``
     - ``spi_sclk``
     - 0.0
     - 50.0
   * - SPI output
     - ``spi_miso``
     - ``spi_sclk``
     - 0.0
     - 45.0

The maximum of ``spi_mosi`` counts from both edges of ``spi_sclk`` and its
minimum from the rising edge. A mode-0 master that changes ``spi_mosi`` up to
40 ns after the falling edge is therefore timed, and leaves 7 ns to the shift
register at 10 MHz (half the period less the 40 ns and the 3 ns uncertainty).

``spi_cs_n`` must fall at least 50 ns before the first rising edge of
``spi_sclk`` (Interface, SPI), so its input delay is 50 ns, above the
specification's 40 ns. Its minimum of 0 ns is a rise at the last rising edge,
which is timed as hold through the clear of the SPI framing flag (see
Functional mode). ``rst_n``, ``frame_pulse`` and ``irq`` have no clock and are
bounded by maximum delays (F3 to F5 below). ``test_mode`` and ``scan_en`` are
constants.

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Minimum (ns)
     - Maximum (ns)
   * - ``shift``
     - inputs ``rxa_*``, ``rxb_*``, ``pix_clk``, ``frame_pulse``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``core_clk``
     - 0.0
     - 10.0
   * - ``shift``
     - every output
     - ``core_clk``
     - 0.0
     - 10.0
   * - ``capture``
     - the inputs of ``shift`` and ``rst_n``
     - ``core_clk``
     - 0.0
     - 10.0
   * - ``capture``
     - every output
     - ``core_clk``
     - 0.0
     - 10.0

The scan inputs are ``rxa_data[3:0]`` and ``rxb_data[3:0]`` and the scan
outputs ``vid_data[7:0]``. The other pins are timed with the same budget.

Functional mode
---------------

The mode has case analysis, maximum delays, false paths for hold or for
setup alone, and full false paths (F15) on an edge that never occurs. It
has no multicycle path and no clock group. Each reason stands as a comment
directly above or below its command, in ``oystercatcher_func.sdc`` for F1,
F2, F11 and F13 to F16 and in ``oystercatcher_functional.sdc`` for the
rest, and the
table gives it in short. The crossings that F3, F4, F6 to F10 and F16 bound
are each listed with their scheme under ``[[crossing]]`` in the sign-off
configuration, whose reasons say the same, and they follow Specification,
Clock-domain crossings.

.. list-table::
   :header-rows: 1

   * - No.
     - Exception
     - Reason
     - Held by
   * - F1
     - ``set_case_analysis 0`` on ``test_mode``
     - low in functional use, so every test clock mux passes its own clock
     - ``[[inserted]]`` of the sign-off configuration, which holds
       ``test_mode`` at 0 for the ``equiv`` check
   * - F2
     - ``set_case_analysis 0`` on ``scan_en``
     - low in functional use, so every scan flop takes D
     - as F1, with ``scan_en`` at 0
   * - F3
     - ``set_max_delay 9.708`` from ``rst_n``, and ``set_false_path -hold``
       from it
     - asserted at once and released by a synchronizer in each domain, so a
       bound of one core period keeps the release skew below one cycle of the
       fastest domain, and the synchronizers take any arrival time
     - crossings check, scheme ``reset`` and the two ``rst_n`` entries for
       the SPI logic and the select synchronizer
   * - F4
     - ``set_max_delay 13.468`` from ``frame_pulse``, and
       ``set_false_path -hold`` from it
     - asynchronous, sampled by a two-flop synchronizer at ``pix_clk``, and
       the bound keeps the wire within one pixel period
     - crossings check, scheme ``synchroniser``
   * - F5
     - ``set_max_delay 9.708`` to ``irq``
     - a level that software reads at no board clock, so only the path from
       its core flop to the pin is bounded
     - needs no proof, since it adds a bound where none would be
   * - F6
     - ``set_max_delay 59.708`` from ``spi_cs_n`` to ``core_clk``
     - the select also enters a core synchronizer beside ``rst_n``, and its
       input delay counts from an ``spi_sclk`` edge, so the bound is those
       50 ns plus one core period
     - crossings check, scheme ``synchroniser`` for ``spi_cs_n`` with
       ``rst_n``
   * - F7
     - ``set_max_delay 9.708`` and ``set_false_path -hold``, ``rxa_clk`` to
       ``core_clk`` and ``rxb_clk`` to ``core_clk``
     - FIFO write pointers in Gray code and the words that they qualify, one
       core period keeping the pointer bits within one sample
     - crossings check, schemes ``synchroniser`` (pointers) and
       ``qualified`` (FIFO words)
   * - F8
     - as F7, ``core_clk`` to ``rxa_clk`` and to ``rxb_clk``
     - FIFO read pointers in Gray code and the path reset bits into the
       receive reset synchronizers
     - crossings check, schemes ``synchroniser`` and ``reset``
   * - F9
     - as F7, ``core_clk`` to ``pix_clk`` and ``pix_clk`` to ``core_clk``
     - the completed-row and released-row Johnson counts, the line indices
       that they qualify, ``video_reset``, the raster's event toggles and
       running level, and ``FORMAT`` and ``LINE_OFFSET``, which change only
       during ``video_reset``
     - crossings check, schemes ``synchroniser``, ``qualified``, ``reset``
       and ``static``
   * - F10
     - as F7, ``spi_sclk`` to ``core_clk`` and ``core_clk`` to ``spi_sclk``
     - the request and done toggles and the address and data that they
       qualify
     - crossings check, schemes ``synchroniser``, ``qualified`` and
       ``other`` (the read address, decoded every cycle)
   * - F11
     - ``set_max_delay 9.708 -to */SCD`` and ``set_false_path -hold -to
       */SCD``
     - the kit's scan flops check SCD with no condition on SCE, so the chain
       links are timed although ``scan_en`` holds every flop on D, and with
       ``scan_en`` at 0 no flop samples SCD, so the links need no hold
     - the ``equiv`` check with ``scan_en`` and ``test_mode`` held at 0
       (``[[inserted]]``), which proves the scan netlist equal to the
       synthesized one in functional mode
   * - F12
     - ``set_false_path -setup`` from ``spi_cs_n`` to ``spi_miso``
     - the master samples ``spi_miso`` only while ``spi_cs_n`` is low, and
       the rise of ``spi_cs_n`` drops ``spi_miso`` at once through the clear
       of the framing flag, a change that no master samples
     - the bench asserts that ``spi_sclk`` never rises while ``spi_cs_n`` is
       high and that ``spi_miso`` is low then; the pin keeps its hold check
   * - F13
     - ``set_max_delay 59.708`` from ``spi_cs_n`` to ``*/SCD``
     - the select reaches a chain link through its clear of the framing flag,
       and its input delay counts from an ``spi_sclk`` edge, so the link's
       bound is those 50 ns plus one core period, as in F6
     - as F11
   * - F14
     - ``set_false_path -setup`` from ``rst_n`` through every register output
     - ``rst_n`` low clears every domain at once and lasts at least 54 ns, so
       what its clears pass on is not used before the release, and a
       register without reset may load any value meanwhile, as at power-up
     - crossings check, scheme ``reset``, and the ``gatesim`` check, which
       runs the bench on the netlists from random starting states
   * - F15
     - ``set_false_path`` from the last stage of each reset synchronizer,
       through the fall of its output
     - the last stage falls only through its clear, never at a clock edge,
       because both stages share the clear and the first is set before the
       second
     - ``formal/reset_sync_fall.sby`` (``make reset-sync-proof``, in CI), a
       k-induction proof on ``oc_reset_sync`` that the output never falls at
       a clock edge while ``rst_n`` stays high, and the crossings check,
       scheme ``reset``, which holds the synchronizers' structure
   * - F16
     - ``set_max_delay 80.0`` from the path reset bits through the outputs
       of the receive synchronizers, and ``set_max_delay 107.744`` through
       that of the pixel synchronizer
     - a path reset bit clears its receive or pixel domain through the
       domain's own synchronizer, and the domain stays in reset for at least
       8 of its cycles (Interface, Resets), so what the clear passes on,
       ``vid_data`` included, need only settle within those cycles
     - crossings check, scheme ``reset`` for the three bits

Every maximum delay is set with ``-ignore_clock_latency``, so it bounds the
wire and logic between the two registers and not the trees.

The hold exception of F3 also covers the SPI flops that ``rst_n`` clears
with no synchronizer. There the reason is that of the crossing entry rather
than the SDC comment, which names only the synchronizers: a transfer that
overlaps ``rst_n`` is ignored as a whole (Specification, Clocks and resets),
so the removal of ``rst_n`` against ``spi_sclk`` needs no check. The release
of the SPI framing flag by ``spi_cs_n`` is timed as a recovery check against
``spi_sclk`` through the 50 ns input delay. The rise of ``spi_cs_n`` may come
0 ns after the last rising edge, and its clear of the framing flag then races
that edge to the registers that the edge loads, the write toggle, address and
data at the 40th edge among them. No exception covers that race, so it is
timed as hold from the 0 ns minimum through the clear arc.

In the core the path reset bits act as synchronous clears, so the path from a
bit through the core synchronizer's clear arc and the path's reset tree ends
at the D pins of the filter, FIFO read side, tag, depacketizer and line-buffer
flops, and the merge and the register block read those flops through
ordinary single-cycle ``core_clk`` paths. No exception covers these paths.

In run route-1 the ``sdc``, ``constrained``, ``exceptions`` and ``equiv``
checks passed with the ``func`` and ``shift`` files as they stand. The
``capture`` mode was not yet in the sign-off configuration. The crossings
check passed 16 of 16 once the SPI read address had its own entry (scheme
``other``).

Scan modes
----------

``shift`` has case analysis only, and ``capture`` has one setup false path
besides (C3). Neither has a maximum delay, multicycle path or clock group. In
``capture`` the paths between the functional domains, the Gray pointers among
them, are therefore timed for setup and hold as the capture edge sees them
(Specification, Test). The reasons are the comments above each command in the
mode's file. Both modes time the clear and preset arcs as ``func`` does, so in
``capture`` the paths by which ``rst_n`` clears the registers are held to the
tester's budget like its other paths.

.. list-table::
   :header-rows: 1

   * - No.
     - Mode
     - Exception
     - Reason
     - Held by
   * - S1
     - ``shift``
     - ``set_case_analysis 1`` on ``test_mode``
     - selects ``core_clk`` at every test clock mux, the pin reset in every
       reset synchronizer and the chain ends at the video pins
     - the shift simulation (``tests/scan/scan_shift_tb.v``, run by
       ``scripts/scan_shift.sh``), which drives it at 1
   * - S2
     - ``shift``
     - ``set_case_analysis 1`` on ``scan_en``
     - holds every scan flop on its scan input while the chains shift
     - the shift simulation, as S1
   * - S3
     - ``shift``
     - ``set_case_analysis 1`` on ``rst_n``
     - the tester holds ``rst_n`` released while the chains shift
     - the shift simulation, which releases ``rst_n`` two cycles before
       the first shift and holds it there
   * - C1
     - ``capture``
     - ``set_case_analysis 1`` on ``test_mode``
     - as S1
     - nothing at present (see below)
   * - C2
     - ``capture``
     - ``set_case_analysis 0`` on ``scan_en``
     - every scan flop takes D on the capture edge
     - nothing at present (see below)
   * - C3
     - ``capture``
     - ``set_false_path -setup`` from ``rst_n`` through the reset
       synchronizers' output muxes to the outputs
     - the tester strobes no output in a capture cycle in which it asserts
       ``rst_n``, because the clears reach the scan outputs through the video
       delay cells and the pads, later than the output budget allows once
       ``rst_n`` carries the delay that its release needs for hold
     - a rule for the capture patterns, which do not exist yet

The shift simulation drives S1 to S3 as stimulus and asserts nothing about
the pins themselves. A domain left on its own clock, a flop not held on its
scan input or a flop held in reset would stop its chain, and the compare of
every chain's pattern after its traced length would fail. It passed on the
final netlist of run route-1.

C1 and C2 are held by no proof, assertion or simulation today. The project
has no capture patterns and no simulation of a capture cycle, so nothing
checks that a tester which drives ``scan_en`` low and ``test_mode`` high
sees the paths that this mode times.

Flow constraints
----------------

``oystercatcher_flow.sdc`` sources the functional file and leaves
``test_mode`` and ``scan_en`` free, so that placement and repair see the
shift paths through the test clock muxes beside the functional ones. It adds
a minimum input delay of 0 ns against ``core_clk`` (``-add_delay``) on the
eight scan inputs, for hold repair at the chain heads, and the exceptions
below. Their reasons are the comments above each command in that file.
Sign-off does not read this file.

Every flow session times the clear arcs as well. The stages read the SDC
that ``write_sdc`` saved after synthesis, which keeps every constraint but
not the setting, so ``flow/layer_rc.tcl``, which every session loads, sets it
again. No exception that the flow reads before the last round names a flop.
Scan insertion at the floorplan replaces every flop, and an exception that
named one lost its objects there, so the constraints that the floorplan
saved could not be read by the next stage. F14 to F16 name flops and stand
in ``oystercatcher_func.sdc``, which the flow reads only in its last round,
and this file carries F14 and F15 in forms without flops (L9 and L8), while
L7 takes F16's paths out of setup.

.. list-table::
   :header-rows: 1

   * - No.
     - Exception
     - Reason
     - Held by
   * - L1
     - ``set_max_delay 9.708`` and ``set_false_path -hold`` between 16 pairs
       of clocks: both ways between ``rxa_clk``, ``rxb_clk``, ``pix_clk`` and
       ``spi_sclk``, and from ``core_clk``, ``rxa_clk``, ``rxb_clk`` and
       ``spi_sclk`` to ``vid_clk``
     - with ``test_mode`` free every domain also sees ``core_clk``, and the
       chains join domains that never talk in functional use, so each pair is
       bounded like a crossing
     - ``capture`` and ``shift``, which time the same paths on ``core_clk``
       for setup and hold
   * - L2
     - ``set_false_path`` from ``core_clk`` to ``spi_miso``
     - ``spi_miso`` is launched by ``core_clk`` only in test mode, where the
       shift mode's output budget applies
     - ``shift`` and ``capture``, which time the pin against ``core_clk``
   * - L3
     - ``set_false_path`` from ``spi_mosi`` to ``core_clk``
     - ``spi_mosi`` reaches a ``core_clk`` register only in test mode, where
       the shift mode's 10 ns input budget applies
     - ``shift`` and ``capture``, as L2
   * - L4
     - ``set_false_path`` from ``core_clk`` to ``vid_data[*]``
     - scan out leaves on ``vid_data`` only in test mode, where the shift
       mode's output budget applies
     - ``shift`` and ``capture``, as L2
   * - L5
     - ``set_false_path -hold`` to ``vid_data[*]``
     - the flow times both corners in one session, where the forwarded
       clock's pad delay takes the slow corner's value in hold checks and the
       fast corner's in setup checks, so hold repair would add about 2 ns
       ahead of the delay cells and break setup at the slow corner
     - no proof or assertion (see below)
   * - L6
     - ``set_false_path`` from ``test_mode`` through the reset
       synchronizers' output muxes
     - ``test_mode`` is a constant in use, and its switch of the reset
       synchronizers to the pin reset never clears a register while the chip
       runs
     - F1, S1 and C1, which hold ``test_mode`` constant in every signed-off
       mode
   * - L7
     - ``set_false_path -setup`` from ``core_clk`` through the receive and
       pixel synchronizers' output muxes to ``rxa_clk``, ``rxb_clk`` and
       ``pix_clk``
     - the bits are gated off while ``test_mode`` is 1, so their clears never
       reach these registers while they run on ``core_clk``, and on their own
       clocks the registers are in reset or under F16
     - F16 in ``func``
   * - L8
     - ``set_false_path`` from the clock of the core, receive and pixel
       synchronizers through the fall at their output mux's ``A0``
     - F15: the last stage is the only register of its clock before the mux,
       so a fall there that its clock launches never occurs
     - F15's proof
   * - L9
     - ``set_false_path -setup`` from ``rst_n`` through the reset
       synchronizers' output muxes, to ``spi_sclk`` and through the
       ``spi_miso`` pad's input
     - F14: ``rst_n`` reaches the registers' clears through the
       synchronizers, and directly only in the SPI slave, whose flops are
       clocked by ``spi_sclk`` and drive ``spi_miso``
     - as F14

L5 lies inside one clock, since ``vid_clk`` is generated from ``pix_clk``.
It holds no proof or assertion. The hold it removes is checked only by
sign-off's ``func`` mode, which keeps it one corner at a time, and by the
derivation in Specification, Video output timing
(``scripts/video_delay.py``). Integration, Video output gives sign-off's
result on the routed chip.

Exceptions inside one clock
---------------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Paths
     - Proof, assertion or bench
   * - F11
     - scan links inside each domain, ``core_clk`` to ``core_clk`` among
       them
     - sign-off's ``equiv`` check with ``[[inserted]]`` holding ``scan_en``
       and ``test_mode`` at 0, passed in run route-1
   * - F12
     - ``spi_cs_n`` to ``spi_miso`` through the framing flag's clear, both
       on ``spi_sclk``
     - the bench's assertions on ``spi_sclk`` and ``spi_miso`` while
       ``spi_cs_n`` is high (see F12 above)
   * - F13
     - the chain link after the SPI framing flag, from ``spi_cs_n``
     - as F11
   * - F15
     - the last stage of the core, receive and pixel synchronizers, falling
       at its own clock's edge
     - ``make reset-sync-proof`` (see F15 above)
   * - S1, S2, S3
     - every path in ``shift``
     - the shift simulation by ``scripts/scan_shift.sh`` on the final
       netlist, passed in run route-1 (stimulus, no assertion on the pins)
   * - C1, C2
     - every path in ``capture``
     - none
   * - C3
     - ``rst_n``'s clears to the outputs in ``capture``
     - none
   * - L5
     - ``pix_clk`` to ``vid_clk`` at the video outputs, flow only
     - none
   * - L8
     - each asynchronously clearing synchronizer's last stage, falling at
       its own clock's edge, flow only
     - ``make reset-sync-proof`` (see F15)

F3 to F10, F14 and F16 lie between clocks or start or end at a port without
a clock, and the crossings check holds their structure. F1 and F2 fix the
mode, L1 to L4 lie between clocks, L9 starts at a port without a clock, and
L6 and L7 cover paths that the signed-off modes time themselves or never
see.

Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: a normal stream through every unit, the
limits, errors and mode changes, and the budgets recomputed from the kit's
views. A second pass over the plan worked five more cases (S1 to S5). Each row
gives the failing case, its severity, the fix taken into the specification or
the reason for none, and the test or run that covers it. Bench runs are named
by their ``+test`` argument. Rows A1 to A7 come from sign-off of runs route-1 to
route-3, its size report and the merge's bounded proof, and led to changes
after RTL freeze. Rows E1 and E2
come from the model and bench runs of the stale-packet ECO, and rows E3 to E9
from a review of its interface and specification sections against the
requirements. Row E10 comes from the ECO chip's sign-off in run release-1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three row slots counted in Gray code (0, 1, 2, 0) change two bits at
       the wrap, so a synchronizer can see a slot that does not exist and the
       raster can read a row that is still being written.
     - high
     - Completed and released row counts cross as three-bit Johnson counts
       modulo 6, one bit changing a step.
     - ``+test=frame_pulse`` (its segment with the pixel clock swept against
       the core clock), the crossings check
   * - R2
     - An SPI reset released by a synchronizer on ``spi_sclk`` is still
       asserted during the first two edges of the first transfer, so that
       write arrives two bits short.
     - high
     - SPI framing is reset asynchronously by ``rst_n`` low or ``spi_cs_n``
       high, and the release is timed as a recovery check.
     - ``+test=spi`` and ``+test=resets`` (a write and a read in the first
       transfer after ``rst_n``), recovery in the timing check
   * - R3
     - When both paths return with a new sequence base, the merge declares up
       to 2^31 numbers lost one per cycle, or counts every packet late, and a
       dead path's stale tag can match again after the 32-bit wrap.
     - high
     - A run of four consecutive out-of-range packets restarts the merge and
       counts one discontinuity; tags are freed as ``NEXT_SEQ`` passes them.
     - ``+test=sequence`` (jumps forward and backward on both paths, 16-bit
       and 32-bit wrap)
   * - R4
     - A narrow linear sender spreads a field over 562.5 line times, which
       needs about 22 rows of buffering at each field start and overwrites
       about 63 unplayed slots a field.
     - high
     - The chip accepts narrow gapped senders, states the skew tolerance at
       the gapped spacing, and drops and counts a packet that would overwrite
       an unplayed slot.
     - ``+test=frame_pulse`` (its linear-sender segment: overwrite count, no
       corrupted slot)
   * - R5
     - A packet's row is known only from its sample row data header, four
       stations into the read, so with a backlog the merge meets a busy row
       slot inside a packet and must lose words or stall about 1,000 flops.
     - medium
     - The filter puts the line index and the second-row flag into the tag,
       and the merge starts a packet only when the line buffer has room for
       its rows.
     - ``+test=workload`` (drain with the line buffer full), the merge's
       assertion that a packet read is never interrupted
   * - R6
     - ``video_reset`` held for a frame, or a missing frame pulse, stalls the
       merge, and ``SLOTS`` packets later a packet overwrites the unread tail
       of an earlier one in its slot.
     - medium
     - A packet for an unplayed slot is dropped and counted. During
       ``video_reset`` the merge drains and discards, and delivery resumes at
       a packet start.
     - ``+test=video_reset`` (reset in mid-packet), ``+test=frame_pulse``
       (pulse withheld while the linear sender runs)
   * - R7
     - A packet 52 bytes longer than a slot (4,148 bytes at 8 slots) has 519
       words, so words 512 to 518 land on the next slot's headers, and slot 7
       wraps to slot 0.
     - medium
     - The filter cuts a packet at its slot's last word, writes no tag and
       counts it as oversized.
     - ``+test=errors`` (oversized packets, cut and counted, and a packet of
       exactly one slot kept); a packet in slot 7 itself is not singled out
   * - R8
     - Both macro types need about 1.0 ns of hold on DIN, BM and ADDR at the
       slow corner and 0.4 ns at the fast one, so registers at the pins miss
       hold on about 970 pins.
     - medium
     - Macro clock pins lead their pin registers by about 0.8 ns at the slow
       corner, built by the clock tree script, and hold repair covers the
       rest.
     - run cts-1 (leads of 0.27 to 0.93 ns per macro clock pin at the slow
       corner), ``scripts/clock_report.tcl`` on the routed chip, and the
       hold check at every corner in run route-1; run route-11: leads 0.520
       to 0.901 ns at slow, all inside 0.5 to 1.1 ns, and 0.151 to
       0.428 ns at fast, where the clock report holds the same band (open,
       own-check row ``clock_report``); hold met at every corner; run
       route-14: leads 0.404 to 1.057 ns at slow (one below 0.5) and 0.085
       to 0.489 ns at fast (open), hold met at every corner
   * - R9
     - No output pad meets 8 pF within its Liberty limits at the slow corner,
       and the video window left out the uncertainty.
     - medium
     - ``sg13g2_IOPadOut30mA`` on the video pins, the pad pins under
       ``[[timing.macro_pin]]``, and the window stated as 1.55 to 7.06 ns
       after ``vid_clk``.
     - electrical and timing checks in ``func`` at every corner in run
       route-1, where the pad pins' slew and load are held to their tables;
       video output hold is missed there and listed
   * - R10
     - Port B's clock, address and enables of each two-port macro sit about
       330 um inside the line-buffer channel, not at the east strip.
     - medium
     - A ``pix_clk`` branch into each line-buffer channel, with the port B
       address and enable registers at those pins.
     - run cts-1 (port B taps on the pixel tree, leads 0.27 to 0.70 ns)
       and the clocks check in run route-1
   * - R11
     - A packet of 4k + 1 words ends in macro 0 and the next starts there, so
       macro 0 is read twice in a row and a write waits two cycles.
     - low
     - A write may wait two cycles, and the FIFO pops only on a granted write.
     - ``+test=frame_pulse`` (protocol case 6, packets of 4k + 1 words back
       to back while the other path writes), the pipeline protocol model
   * - R12
     - The pad table listed 19 supplies and 45 west pads, and the die height
       was given as 4.4 mm.
     - low
     - West has two VDD pads, and the die is 4,320 um tall plus the I/O
       fillers that the supply pads need.
     - ``scripts/pad_list.tcl`` in CI (pads in ball-side order against the
       interface table and the counts per side) and the floorplan check
   * - R13
     - A 70 um receive strip would be 55 to 60% full with capture, FIFOs and
       filters, above the 50% kept for the ECO.
     - low
     - The strip was widened to 110 um in the plan. With the synthesized receive logic
       (about 7,900 cells a path) that strip was 61% full, and at 170 um the
       pipelined filter reached 50.2%, so it is now 200 um wide.
     - the floorplan check's density figure for the strip: 49.6% on the
       routed chip of run route-9; 50.7% in run route-10, after run
       cts-5's tree stage put more ``sg13g2_buf_16`` there; 49.2% on run
       cts-7's trial and on the routed chip of run route-11 (met), with the
       strip's clock buffers sized to their load in the routed repair
       round; 53.7% on run route-14's frozen chip with the mended RTL
       (open, own-check row ``receive_strip``)
   * - S1
     - With one path 300 us late, its out-of-range packets restart the merge,
       the healthy path is then out of range too and restarts it again, and
       this repeats while the skew lasts.
     - high
     - A run of out-of-range packets restarts the merge only when the other
       path has delivered nothing in range or behind for 2 ms; otherwise its
       packets are dropped and counted as late.
     - ``+test=frame_pulse`` (its skew segment, one path beyond the
       tolerance)
   * - S2
     - Rows reach the raster without their row number, so after
       ``video_reset`` ends mid-frame, or after a row lost on both paths, the
       picture stays shifted by some lines.
     - high
     - Each row slot keeps its line index. The raster shows a row only on its
       own line, releases rows that are behind and shows blank lines for
       missing rows.
     - ``+test=video_reset`` (reset ending mid-frame), ``+test=frame_pulse``
       (losses on both paths)
   * - S3
     - A packet lost near the end of a field is declared lost only when a
       packet ``SLOTS`` ahead arrives, in the next field, so the packets held behind
       it miss their field.
     - medium
     - A missing number is also declared lost once a later packet has waited
       ``LOSS_TIMEOUT`` core cycles since its arrival stamp.
     - ``+test=frame_pulse`` (a loss at the end of the frame),
       ``+test=sequence`` (a loss by timeout beside a tag write)
   * - S4
     - ``spi_cs_n`` rising 15 ns after the last edge resets the received write
       before the core has taken it.
     - high
     - The completed write's address, data and request toggle sit in flops
       that only ``rst_n`` resets; ``spi_cs_n`` resets only the framing.
     - ``+test=spi`` (``spi_cs_n`` rising 15 ns after the last edge)
   * - S5
     - In scan capture (``test_mode`` = 1, ``scan_en`` = 0) the paths between
       the former clock domains are timed in neither mode, so a receive-side
       Gray pointer can be caught a cycle early in the core and good chips
       fail their patterns.
     - medium
     - A third timing mode, ``capture``, with every domain on ``core_clk`` at
       40 ns and no asynchronous exceptions, repaired and signed off for setup
       and hold at both corners.
     - sign-off's ``capture`` mode (``constraints/oystercatcher_capture.sdc``),
       setup and hold at every corner, with the locked capture budget
   * - A1
     - Data and the forwarded ``vid_clk`` leave on the same edge through the
       same pad type, so data change at the pins about when ``vid_clk``
       rises. Sign-off in run route-1 missed video output hold by 0.940,
       1.372 and 1.576 ns at the slow, typical and fast corners. Hold repair
       cannot fix it in the flow, whose two-corner session mixes the
       forwarded clock's pad delay between corners.
     - high
     - ``oc_video_delay`` on every data bit (eight ``sg13g2_dlygate4sd3_1``,
       one ``sg13g2_dlygate4sd2_1``, a trim cell on bits 19:8 and an
       ``sg13g2_buf_4`` pad driver), kept unchanged by the flow, with the
       output flops' clock within 0.10 ns of the ``vid_clk`` pad input.
       Margins of 0.12 ns (hold, fast) and 0.15 ns (setup, slow). The pixel
       tree clocks those flops 1.5 to 1.7 ns after the pad's driver, so
       delay cells in front of the ``vid_clk`` pad align the two after the
       tree and again on the routed chip (``flow/clock_video.tcl``,
       ``flow/route_video_clock.tcl``).
     - ``scripts/video_delay.py --sta`` (Liberty and OpenSTA per corner),
       the bench; sign-off of run route-3, where the video outputs meet
       setup and hold at every corner. The same delay cells lengthen
       ``vid_clk`` in the test modes, which meets the tester's window with
       0.708 ns at slow in run route-11.
   * - A2
     - With ``SLOTS`` = 16 the synthesized netlist has 43,412 cells against
       the estimate of about 31,000. At 8 slots a window holds two rows of
       1080 (eight packets). Rows that arrive four lines before their line
       wait for a row slot and fill it, so the next row's first packet can
       find its slot still held while that slot's packet is read. It is then
       dropped as an overwrite and its number declared lost
       (``+test=frame_pulse`` at 8 slots: four numbers lost, 40 errors).
     - medium
     - ``SLOTS`` = 8 (38,791 cells). The interface states the rows' lead
       that the window holds, and the bench's streams arrive three lines
       before their line.
     - every bench run at ``SLOTS`` = 8, ``+test=frame_pulse`` (five-word
       packets read back to back behind one waiting row, path B trailing by
       ``SLOTS`` - 4 packets), the size check
   * - A3
     - The global-route repair saw far less load than extraction gives, so
       run route-1 ended with 731 pins over the slew limit and 435 over the
       capacitance limit at slow, and setup -1.535 ns on window B's read
       data through 4.5 ns slews.
     - high
     - Wire and via parasitics fitted to sign-off's extraction for every
       estimate (``flow/layer_rc.tcl``), margins at the global-route repair,
       and a repair of the routed chip with its extraction
       (``make route-repair``).
     - runs rc-1, repair-1 and route-3 (1 slew and 2 capacitance misses
       left; every register-to-register path meets setup); run route-7,
       a trial of the last round (``flow/last.mk``) on the frozen chip:
       no slew or capacitance pin, func setup met (+0.130 ns); run route-8:
       no slew, capacitance or fanout pin on either chip at any corner or
       mode, the ECO chip's setup met (+0.221 ns), the frozen chip's missed
       at one endpoint (-0.166 ns) after a single last round; run route-9,
       with the frozen chip's last round twice: its setup met (+0.239 ns),
       no electrical pin; the first round's pin swap had hidden a net's
       wire delay from the repair, and the round now swaps no pins (a
       trial: +0.248 ns); run route-10, the first full run without pin
       swaps: setup met on both chips (+0.293 ns), no electrical pin; run
       route-11: frozen chip +0.307 ns, ECO chip -0.015 ns at one scan-in
       link whose hold cells the last rounds keep (open,
       ``runs/route-11.rst``), no electrical pin on either; run link-1, the
       ECO chip's last round again with the link's delay step and the
       round's new and changed nets estimated: the link +0.660 ns, setup
       +0.306 ns (``slack`` alone, not yet in a full run); run link-2, the
       base chip's rounds with the link steps after the hold sessions:
       setup +0.279 ns, the link +0.730 ns (``slack``, ``clocks`` and
       ``electrical`` alone); run route-14, with the mended RTL: frozen chip
       -0.123 ns at the link into ``u_spi/count[1]``, whose smaller last
       delay cell the link steps refused at their 0.1 ns floor (open); run
       link-3: that cell read +0.210 ns of setup and +0.076 ns of shift hold
       at fast, and the floor is now 0.07 ns
   * - A4
     - The stock tree gave ``core_clk`` 2.63 ns of skew and 569 ps of clock
       slew at the window tag flops, whose slot gates drive leaves up to
       800 um away (run route-1).
     - high
     - A scripted trunk up the centre column with taps, leaf buffers on
       spread gated nets and balanced gates (``flow/clock_*.tcl``).
     - runs cts-2 and route-3 (clock slew 184 ps at 7 pins; skew and leads
       by ``scripts/clock_report.tcl``); run route-8 (clock slew 70 ps,
       met; skew 1.047 ns at slow, open); run cts-4 (grouped spread nets:
       skew 0.473 ns at slow and 0.279 ns at fast on a routed trial, test-mode
       port skew broken); run cts-5 (split ahead of the balance: skew
       0.490 ns at slow and 0.335 ns at fast, port skew 1.028 ns, on a routed
       trial); run route-9 (route-8's tree: clock slew 70 ps, skew
       1.048 ns at slow, open); run cts-6 (trim of the routed tree in the
       repair round, ``flow/clock_trim.tcl``: skew 0.335 ns at slow and
       0.228 ns at fast on a routed trial, met; leads at fast open); run
       route-11, the first full run with the trim and the strip's clock
       sizing: skew 0.389 ns at slow and 0.238 ns at fast, met, clock slew
       70 ps; run cts-8 (the trim with the macro-pin registers in its band
       and a second pass on the repaired chip): 0.365 and 0.195 ns on a
       routed trial; leads at fast open; run cts-9, taps for 1.05 ns at
       slow: at the tree stage 0.314 to 0.577 ns at fast, 12 of 16 below
       0.5, and two above 1.1 at slow (the third attempt; open); run
       route-14, with the mended RTL: skew 0.609 ns at slow and 0.522 ns at
       fast, the window tag registers behind the slot gates at both ends
       (open)
   * - A5
     - In ``shift`` and ``capture`` the tester's 0 ns minimum input delay met
       3 to 5 ns of core tree at the receive, SPI and reset inputs and at
       the chain heads (hold -4.198 ns in run route-1), and the flow's
       constraints leave ``test_mode`` free, so no repair saw it.
     - high
     - The test clock muxes are fed from the ``core_clk`` pad, hold is
       repaired in each test mode in a session of its own after the tree
       and again on the routed chip, and the removal delay for ``rst_n``
       goes on the reset bypass inputs only. Every chain starts on a
       receive or SPI flop (``flow/scan_stitch.tcl``), so that the hold
       delay of its scan-in link fits the link's func bound at slow.
     - run route-3 (hold -0.033 ns at one window scan link, removal
       -0.025 ns at two synchronizer stages), run route-4; run route-6
       (the scan-in links meet func setup, worst +0.130 ns, where runs
       route-3 to release-1 missed by 0.742 ns at ``rxb_data[2]``'s
       core-flop head); run route-7, a trial of the last round, which
       repairs hold in each test mode: shift and capture hold met at every
       corner (+0.002 ns at fast); run route-8: met at every corner on both
       chips (+0.004 and +0.006 ns at fast); run route-9: met on the frozen
       chip (+0.009 ns at fast, at a scan-in link whose hold moves with each
       reroute; a trial round read -0.009 ns there, and such links now get
       a small buffer in the last round: +0.035 ns); run route-10: met on
       the frozen chip (+0.024 ns at fast), missed on the ECO chip by
       0.002 ns at fast at four ECO counter flops behind ``g_counter[30]``'s
       clock gate, whose extracted nets the flow's sessions did not match;
       run route-11, with the ECO's new cells in the module hierarchy: met
       on both chips (+0.0016 ns at fast); run hold-1: the last round's
       hold repair ended at +0.050 ns without a change where the extraction
       reads +0.0012 ns, and the hold sessions now read their parasitics
       again and mend what is left; run link-2: +0.0367 ns at fast on the
       base chip's rounds with the mend
   * - A6
     - Two line-buffer macro pairs stood 0.19 um apart, and DRC found 80
       M4.b and 132 NW.b1 markers between them (run route-1).
     - medium
     - At least 2 um between macro pairs (``flow/macro_place.tcl``).
     - sign-off of run route-2: no DRC marker
   * - A7
     - After a path reset the slot of a packet still being read can take a
       new packet, which the merge hides until the old reads end, so a loss
       due meanwhile declares a number lost while a window holds it. The
       merge's bounded proof fails at step 20.
     - medium
     - ``play_mask_a`` and ``play_mask_b`` hide the slot only until
       ``play_gone``, first in the stale-packet ECO patch and now in the
       frozen RTL.
     - ``formal/latency.sby`` and ``make eco-formal`` (pass to depth 24),
       ``+test=sequence`` (a path reset during a play, at the pins), run
       eco-1
   * - E1
     - A packet played with a timestamp far ahead of the stream makes every
       later packet stale, so the merge plays nothing more until a restart.
       That needs the numbers to run out of range and the other path to have
       had nothing in range or behind for 2 ms. With one packet 2^30 ahead,
       2 x ``SLOTS`` + 3 packets are counted in ``STALE_A`` before the
       restart.
     - medium
     - None in the RTL. Such a timestamp comes only from a faulty sender, the
       restart ends the stall, and the interface states the case.
     - ``+test=stale`` (a frame far ahead, until a restart)
   * - E2
     - The trailing path's copies of a frame's last packets arrive after the
       merge has begun the next frame, so they are counted in ``STALE`` and
       no longer in ``DUPLICATE``.
     - low
     - The stale rule comes before the range rules, as the requirements'
       rule drops any such copy. The interface states that ``STALE`` takes
       these copies, about one for each packet time of skew at every frame
       boundary.
     - ``+test=stale`` (timestamps that wrap, path a a frame late, with the
       sum of ``DUPLICATE_A``, ``LATE_A`` and ``STALE_A`` checked)
   * - E3
     - The sender's timestamps step back by 90,000 (its PTP time stepped by
       one second) while its numbers continue. Every later packet is stale on
       both paths and no tag is written, so ``NEXT_SEQ`` stops. If the loss
       rule advanced without a held slot, the arrivals would stay in range
       and the merge would stall until the timestamps pass the frame again,
       up to 6.6 hours for a frame far ahead.
     - medium
     - None in the RTL. The loss rule passes a number only after a later one
       has been accepted, so the arrivals leave the range after 2 x
       ``SLOTS`` numbers, form runs of four and let the other path's
       activity timer lapse. The restart then comes 2 x ``SLOTS`` packet
       times plus 2 ms plus at most one packet after the step (2.13 ms for a
       linear 1080p29.97 sender). Counting stale packets ahead of
       ``NEXT_SEQ`` as out of range would save only 93 us. The interface
       states the bound and that a healthy sender can cause it.
     - ``+test=stale`` (a step back of 90,000 after the sixth packet on both
       paths: ``DISCONTINUITY`` 0 at 20 us before the bound and 1 at 10 us
       after it, the merge synchronized again, 275 and 274 copies in
       ``STALE_A`` and ``STALE_B``), run eco-1 (2.129 ms from the last
       commit before the step to the first after the restart)
   * - E4
     - Three sentences of the interface disagree with its rule. A path a whole
       frame late was exempt from ``STALE`` for every packet, the count of
       about one stale copy for each packet time of skew at every frame
       boundary is wrong for a gapped sender (none inside the window) and for
       a linear one, and a stale copy was said to make its number lost.
     - medium
     - The interface now gives (s - W) / p stale copies a frame boundary for
       a linear sender and none for a gapped one, exempts only the first
       packets of each frame for a path a frame late, and states that in a
       stream whose timestamps follow its numbers a stale copy is behind
       ``NEXT_SEQ`` or out of range and costs no number.
     - ``+test=stale`` (path a a frame late with the sum of ``DUPLICATE_A``,
       ``LATE_A`` and ``STALE_A`` checked, a frame boundary during a copy on
       a); a gapped sender across a boundary is not run
   * - E5
     - The 97% placement bound is not derived. With the added cells in the
       denominator the review found room for about 196 moved or removed
       frozen cells, which the copied fan-in cones must fit.
     - medium
     - The specification derives it. The ECO check counts frozen cells in
       place against frozen cells, so at most 3% of them may move or go: at
       least 1,161 of the frozen netlist's 38,719, and at least 392 with the
       793 cells that the touched units gain in the denominator. The removed
       cones and the cells that legalization moves are known only from the
       netlist difference and the placed database.
     - synthesis of the frozen RTL and the patched copy in run eco-1;
       ``scripts/eco_check.tcl`` on the ECO database of run eco-4: 59,632 of
       60,022 frozen standard cells in place (99.35%), 341 removed, 49 moved
   * - E6
     - About 100 to 140 new flops have no stated scan treatment, although full
       scan is a target.
     - medium
     - None. The physical ECO keeps the 146 new flops and two clock gates
       non-scan and out of the chains, to leave the frozen chains in place,
       and the specification states it. This is an open weakness: the scan
       test does not reach the stale logic.
     - ``scripts/scan_shift.sh`` on the ECO netlist of run eco-4 shifts all
       eight chains (8,295 scan flops), which shows only that the frozen
       chains are intact; the weakness stays open
   * - E7
     - The frame registers empty two cycles after the merge loses
       synchronization or ``video_reset`` reaches it. A copy checked in those
       cycles after ``video_reset`` counts in ``STALE``, where the interface
       said the registers were empty.
     - low
     - The interface states the two cycles and lists the outcome as free in
       the order table (``STALE``, or the counter without the filter). After
       a restart the filters' one-cycle-late view of ``synced`` already
       counts only the first cycle as synchronized, as for the range rules.
       No RTL change, because such a copy was played or passed and only its
       counter differs.
     - ``+test=stale`` (its ``video_reset`` parts, under the model's
       corners); the two cycles are not singled out
   * - E8
     - The restart argument has one cycle of margin. A first tag written at
       r + 3 would let the load of a commit in the cycle r of
       ``restart_in`` land after ``synced`` rises, and no test covered it.
     - low
     - Two assertions in the patched RTL: a load from the second to the sixth
       cycle after ``restart_in`` meets ``frame_clear`` (``oc_core``, since the
       margin rests on the filters' tag timing), and the frame register is
       empty when ``synced`` rises (``oc_rx_filter``).
     - ``+test=stale`` (twelve restarts swept across a burst of commits, four
       with a commit in the cycle of ``restart_in``, and the new stream's
       older timestamps waiting without room, so a surviving load counts them
       in ``STALE_A``); both assertions and the case fail with
       ``frame_clear`` held for one cycle only; the merge's bounded proof
       with the check in ``oc_merge`` fails at step 15 on a tag written two
       cycles after ``restart_in``
   * - E9
     - A stale out-of-range packet that completes a run of four and restarts
       the merge has no stated class.
     - low
     - None in the RTL. The receive-path rules accept it like any restarting
       packet, so it counts only in ``PACKETS``, and the stale section now
       says that it is not counted in ``STALE``.
     - ``+test=stale`` (a frame far ahead: 2 x ``SLOTS`` + 3 copies in
       ``STALE_A``, the restarting one not among them)
   * - E10
     - The ECO chip of run release-1 missed func setup by 7.92 ns and its
       equivalence check at 16 merge registers. The patch rebuilt the SPI
       read multiplexer and the filters' decision and state logic, so the
       netlist difference replaced 1,417 frozen cells with 2,730 new ones,
       whose routes the router lengthened in the congested centre column; and
       the difference had kept frozen logic that random words could not tell
       from the new.
     - high
     - The patch keeps the frozen read, decision and state logic behind
       ``oc_eco_cut`` and applies the stale terms after it, with the function
       of the reviewed patch rebased onto the mended frozen RTL
       (``eco/stale_filter_reference.patch``, ``make eco-equiv``). The
       difference proves every kept cone with ABC's ``cec`` and also takes frozen nets of proved equal
       function: 1,301 cells added and 309 removed. A last stage on the
       routed ECO chip (``flow/last.mk``, three rounds since run eco-5)
       repairs func at the slow corner and buffers nets whose extracted
       load nears its limit.
     - run eco-4: ``equiv``, ``rtl`` and ``frozen`` pass on the ECO chip,
       99.35% of frozen cells in place, func setup -0.13 ns at one merge
       register in the flow's extraction besides the frozen chip's scan-in
       links; run eco-5: no slew or capacitance miss on the ECO's nets,
       func hold met, func setup met (+0.084 ns at slow) after three
       rounds

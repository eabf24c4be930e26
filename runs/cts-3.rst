cts-3: the tree stage for fanout, test-mode port skew and the test-mode vid_clk
================================================================================

Release-2's frozen chip (equal to route-6's) leaves four items of the tree
stage open: 6 clock nets over the fanout limit of 8, test-mode port skew of
1.622 ns against 1.2, the forwarded ``vid_clk`` 0.413 ns late for the
tester's output budget in the test modes, and clock slew of 167 ps at 5
window A tag flops at typical. This record reads their causes on that chip
and tries changes to the tree stage in trials from route-6's placement
(``3_6_place_repair_timing.odb``) through the tree, routing, the routed
repair round and the last round of run route-7, each in a build folder of
its own at four threads, read by sign-off's ``slack``, ``clocks`` and
``electrical`` alone (no DRC, LVS, power or function checks).

Causes
------

- Fanout: the trunk's nodes start every branch to their taps (12 and 11
  loads), the feeds of late clock gates join trunk nets (9), the
  ``core_clk`` pad's net starts the trunk and the four mux feeds with eight
  gate feeds (13), and the tree builder's roots of the SPI tree and of the
  line buffer's odd clock gate drove 16 loads each.
- Port skew: in the test modes the receive B and SPI muxes, nearest the
  ``core_clk`` pad, clock their port registers at 2.15 ns at slow, receive A
  at 3.15 ns, and the core and pixel port registers (chain tails, ``irq``,
  the video output flops) at 4.1 to 4.7 ns; the mean was 3.78 ns.
- ``vid_clk`` in the test modes (shift, slow)::

    u_pad_core_clk/p2c     0.992
    clktrunk_129..136      1.250   8 feed stages of sg13g2_buf_16, 400 um apart
    u_clock_mux_pix/u_mux  0.815   238.8 fF, 0.634 ns slew
    clkbuf_0_vid_clk_out   0.404
    clkbuf_1_0__f..        0.121
    vid_clk_delay_0..2     1.474   align vid_clk with the video flops in func
    u_pad_vid_clk/pad      3.917   8 pF
    arrival 29.213 ns against 28.800 (the tester's 10 ns before the next edge)

  The tree stage's legalization had moved the pixel mux from (2383, 2143) um,
  beside the pixel and ``vid_clk`` pads, to (1681, 2170) um, so the mux drove
  700 um of wire.
- Clock slew: the tree builder placed the leaf buffer of one window A tag
  gate (``clkbuf_4_4__f`` of ``g_tag[4]``) 290 to 370 um from its five
  flops; its placement estimate at slow stayed under 0.15 ns, so the leaf
  step (``flow/clock_leaves.tcl``) left it.

Changes
-------

- ``flow/cts_post.tcl``: after the macro taps, every clock net with more
  than 8 loads has them split in halves by location until no part holds
  more than 8, each part behind an ``sg13g2_buf_16`` at its centre.
- ``flow/clock_balance.tcl``: with ``test_mode`` at 1, the feeds of the
  receive A, receive B and SPI muxes get delay buffers ahead of the muxes'
  test inputs until each domain's port registers come with the latest of
  them. func does not pass these buffers.
- ``flow/clock_trunk.tcl``: the pixel mux's feed has its stages 800 um
  apart (4 in place of 8), and an ``sg13g2_buf_16`` beside the mux drives
  the pixel tree (after the first trial: on the nearest free row, found by
  the script, rather than on the mux for the legalizer).

First trial
-----------

At the tree stage, read in an OpenSTA session on ``4_cts.odb`` with
placement parasitics in ``shift`` at slow (a scratch script, not in the
repository, that lists the registers on port paths as sign-off describes
them; not sign-off's reading), the port registers'
worst distance from their mean fell from 1.756 to 0.986 ns, and the
``vid_clk`` output from -1.12 to -0.72 ns. The split put 12 buffers on 6
nets, and the test feeds 22 delay buffers on the receive B and SPI muxes.
Shift hold repair after the tree added 334 buffers, against 724 before.
Global routing had no overflow (14.75% of the resources, 14.77% before).

Sign-off's ``slack``, ``clocks`` and ``electrical`` on the chip after its
routed repair round and its last round:

.. list-table::
   :header-rows: 1

   * - item
     - route-7 (the last round on release-2's chip)
     - first trial
   * - test-mode port skew at slow
     - 1.623 ns (receive B at 2.154 ns, mean 3.778)
     - 1.066 ns (receive A at 2.848 ns, mean 3.915): met
   * - clock nets over the fanout limit
     - 6
     - none: electrical met at every corner and mode
   * - test-mode ``vid_clk`` output at slow
     - -0.413 ns
     - -0.165 ns
   * - func setup at slow
     - +0.130 ns
     - -0.091 ns at one scan-in link (``rxa_data[0]`` to
       ``u_spi/wr_data[0]`` SCD)
   * - test-mode hold at fast
     - +0.002 ns
     - -0.018 ns (``u_fifo_a/store[5][12]`` to ``rd_data[12]`` D)
   * - func hold, slow / typical / fast
     - +0.084 / +0.061 / +0.052 ns
     - +0.111 / +0.081 / +0.031 ns
   * - clock slew at typical
     - 167 ps at 5 pins
     - 187 ps at 9 pins (the same tag leaf)

The buffer beside the pixel mux was itself legalized 714 um away, at
(1669, 2155) um, so the mux drove 295 fF (0.816 ns) and the buffer 309 fF
back east (0.551 ns). The scan-in link's last two hold cells drove 120 and
304 fF at 0.63 and 0.79 ns of slew; the routed rounds leave the links out
of their setup repair. The test-mode hold miss is a crossing that the test
modes time as one domain, a D input, which the last round's test-mode
sessions left to the earlier rounds.

Second trial
------------

With the changes above and three more (leaf buffers for flops over 300 um
from their leaf driver; the last round's setup repair takes the scan-in
links with every delay cell held and no buffer removed; its test-mode hold
sessions repair D inputs too), a second trial ran from the same placement
(the commands of ``make route-last`` at commit bd9c484 in a build folder of
its own, four threads), read by ``signoff run signoff/oystercatcher.toml
--only slack,clocks,electrical -j 8`` as soon as the last round's report
had written its database. The leaf step put 590 buffers on 205 nets (316
on 108 before), the split 14 buffers on 7 nets.

.. list-table::
   :header-rows: 1

   * - item
     - route-7
     - first trial
     - second trial
   * - test-mode port skew at slow
     - 1.623 ns
     - 1.066 ns
     - 0.983 ns (receive A at 2.857 ns, mean 3.84): met
   * - clock slew at typical
     - 167 ps at 5 pins
     - 187 ps at 9 pins
     - 63 ps: met
   * - electrical
     - 6 clock nets over fanout 8
     - met
     - met
   * - test-mode ``vid_clk`` output at slow
     - -0.413 ns
     - -0.165 ns
     - -0.023 ns
   * - func setup at slow
     - +0.130 ns
     - -0.091 ns (scan-in link)
     - -0.2375 ns at ``u_merge/next_seq[15]`` (3 of 17,649 endpoints,
       -0.40 ns in all); the scan-in links met
   * - func hold, slow / typical / fast
     - +0.084 / +0.061 / +0.052 ns
     - +0.111 / +0.081 / +0.031 ns
     - +0.061 / +0.055 / +0.050 ns
   * - test-mode hold, slow / typical / fast
     - +0.049 / +0.018 / +0.002 ns
     - +0.040 / +0.024 / -0.018 ns
     - +0.061 / +0.049 / +0.002 ns

Reading of the second trial:

- The buffer beside the pixel mux went on the free row that the script
  found, at (2383.2, 2147.0) um beside the mux at (2383.2, 2143.3), and the
  tree step's legalization moved it to (1669.0, 2154.6) um all the same;
  the mux still drives 256 fF (0.762 ns) and the buffer 244 fF back east
  (0.508 ns). Why the legalizer finds no place for it there is not read
  yet; the ``vid_clk`` path gained 0.14 ns from the shorter tree below.
- The last round's setup repair, with its buffer removal barred so that
  the scan-in links keep their cells, ended at -0.12 ns in its own view
  (inserting 12 buffers and resizing 35 cells), where the round on
  release-2's chip (run route-7) had removed 4 buffers among its moves and
  reached +0.32 ns. The merge's ``next_seq[15]`` path came out at
  -0.2375 ns at sign-off. Whether the barred removal or the new placement
  of the tree is the cause is not read yet.

Third and fourth readings
-------------------------

Both reran only the last round on the second trial's routed repair round
(flow variants ``route_last2`` and ``route_last3`` in the same build folder,
eight threads), each read by the same sign-off groups:

- Holding every delay cell and every hold buffer (``hold*``) in the setup
  repair, with buffer removal allowed again, gave the same end in the
  round's own view (-0.123 ns at ``next_seq[15]``, one buffer removed) and
  -0.233 ns at sign-off (2 endpoints). Buffer removal was not the cause.
- The path: ``u_merge/_5776_``, an ``sg13g2_nand2_2``, drives 445 fF at
  2.18 ns of slew (1.46 ns) into an ``sg13g2_o21ai_1`` (2.05 ns): 74% of its
  load limit, so the load check left it, and twice the load of its
  placement estimate, so the setup repair saw no cause. The load check now
  also takes every net whose extracted load is at least 150 fF and more
  than twice its placement estimate (``flow/last_repair.tcl``). With it the
  round buffered 19 nets for their extracted load (``_2630_``, the
  nand's net, among them), ended at +0.25 ns in its own view, and rerouted
  171 nets.

.. list-table::
   :header-rows: 1

   * - item
     - second trial
     - fourth reading (``route_last3``)
   * - func setup at slow
     - -0.2375 ns
     - +0.097 ns
   * - func hold, slow / typical / fast
     - +0.061 / +0.055 / +0.050 ns
     - +0.063 / +0.055 / +0.047 ns
   * - test-mode hold, slow / typical / fast
     - +0.061 / +0.049 / +0.002 ns
     - +0.063 / +0.047 / +0.001 ns
   * - test-mode ``vid_clk`` output at slow
     - -0.023 ns
     - -0.012 ns
   * - port skew, clock slew, electrical
     - 0.983 ns, 63 ps, met
     - 0.985 ns, 63 ps, met

On this trial chip every item of ``slack``, ``clocks`` and ``electrical``
but the test-mode ``vid_clk`` output (-0.012 ns) passes.

Not done: none of these trials built the ECO chip, no full sign-off (DRC,
LVS, power, function) ran on their chips, and the own checks (clock report,
floorplan check) were not run on them.

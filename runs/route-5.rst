route-5: a second repair round on the routed chip
=================================================

Run route-4 left small misses that the routed repair could reach: six clock
nets over the fanout limit of 8, two capacitance pins, one window scan link
0.033 ns short of hold in the test modes, and removal at one synchronizer
stage 0.0006 ns short in ``capture``. These trials ran the routed repair a
second time on route-4's repaired chip, from the flow's own extraction of
that chip, in a scratch copy at three threads, with the repair round of
``make route-repair`` taking the chip it starts from as a setting. Each
result was judged by ``signoff run --only slack,clocks,electrical``. No
trial was built to a full sign-off.

Fanout
------

``flow/clock_fanout.tcl`` counts the sinks of every clock net, antenna diodes
aside, and found the six that sign-off reports::

  clkbuf_0_u_core/spi_clock/X            16
  clkbuf_0_u_core/u_line_buffer/odd_gclk/X  16
  u_pad_core_clk/p2c                     13
  clktrunk_8/X                           12
  clktrunk_11/X                          11
  clktrunk_3/X                            9

A buffer over the limit gets a twin on its own input net that takes half of
its sinks. The pad's feeds go behind two ``sg13g2_buf_16``, so that every
branch gains the same delay. In the first trial one buffer took half of the
pad's feeds, and the branches behind it came 0.1 to 0.2 ns late. With the
twins, sign-off's fanout items passed at every corner and mode, and core_clk's
mean arrival at the test-mode port registers moved from 3.777 to 3.706 ns.

Ping-pong on the scan-in links
------------------------------

In the first trial func setup at the scan-in links went from -0.742 to
-1.529 ns. The flow's constraints leave ``test_mode`` free, and the routed
chip then showed 685 setup misses in the repair's session, most of them
paths from ``rst_n`` through the reset bypass muxes, which ``func`` never
times. The setup repair removed delay cells from the scan-in links to meet
their functional bound, and the ``shift`` round put a larger one back::

  hold before repair in shift
  worst slack min -1.27
  ...  0 | -1.274 | -1.310 | u_core/u_filter_b/bytes_needed[12]$_SDFFCE_PN0P_/SCD

The repair's session now takes func's case analysis (``test_mode`` and
``scan_en`` at 0), which leaves 29 misses there, and treats the links from
input ports to scan inputs as no setup path, since shift hold sets their
delay and sign-off still times them. The second trial's shift round found
hold at 0.00 ns before repair. Its margin of 0.08 ns then added one
``sg13g2_dlygate4sd3_1`` to the links anyway (about 0.75 ns at slow), and
func setup came out at -1.515 ns. A round on a chip that was repaired before
therefore leaves those links to the first round.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - route-4
     - trial 1
     - trial 2 (twins at the pad, case analysis, hold margin 0.08)
   * - func setup, slow
     - -0.742 ns at 3 scan-in links
     - -1.529 ns at 7
     - -1.515 ns at 7
   * - ``vid_clk`` output setup in the test modes
     - -0.447 ns
     - -0.401 ns
     - -0.386 ns
   * - hold, test modes
     - -0.033 ns (slow, typical), one window A scan link
     - -0.015 ns (fast), ``line[5]`` to ``tags[85]``
     - -0.006 ns (fast), the same path
   * - hold, func
     - met
     - -0.015 ns (fast)
     - -0.006 ns (fast)
   * - removal, capture
     - -0.0006 ns (fast)
     - met
     - met
   * - fanout
     - 6 clock nets
     - met
     - met
   * - capacitance, slow
     - 351.8 and 303.4 fF
     - 303.4 and 301.1 fF
     - 303.4 fF
   * - clock slew, typical
     - 184 ps at 9 pins
     - 185 ps at 9 pins
     - 184 ps at 10 pins
   * - port skew, test modes
     - 1.63 and 1.65 ns
     - 1.66 ns
     - 1.65 ns

The path from ``u_filter_b/line[5]`` to ``u_window_b/tags[85]`` read 0.001 ns
of hold in the flow's session before that round's repair, which took it to
its 0.08 ns margin, and -0.006 ns at sign-off. A third trial left the scan-in
links out of the second round's hold repair. It was routed (390 nets, 0
violations), but its check was stopped to free memory for the release run,
so it has no figures.

Single round with the changes
-----------------------------

The changes then went into the single routed repair round (commit
87a5094), and trial 4 ran that round on route-4's base chip, as
``make route-repair`` does. The twins left hold unmet where the repair's
session had judged it met::

  fail hold/func/typ_1p20V_25C: -0.14399 ns, u_core/u_filter_a/stamp[3]$_DFFE_PP_/Q to u_core/u_window_a/tags[94]$_DFF_P_/D
  fail setup/func/slow_1p08V_125C: -0.89664 ns, rxb_data[2] to u_core/u_filter_b/bytes_needed[12]$_SDFFCE_PN0P_/SCD; 2 of 17640 endpoints miss

The repair reads the routed clock nets from the extraction of the chip
before the split, so the arrivals behind each twin are estimates, and the
pad's two buffers add about 0.1 ns to every test-mode clock, which the
scan-in links' hold delay then follows. In the shift round ``repair_timing``
also gave up on one window B scan link (RSZ-0064, -0.081 ns). The clock net
split was therefore taken out of the routed repair; the fanout limit has to
be met where the tree is built. Trial 5 ran the single round with func's
case analysis and the scan-in links' exclusion but without the split.

Trial 5 checked both changes on the base chip::

  fail setup/func/slow_1p08V_125C: -0.89649 ns, rxb_data[2] to u_core/u_filter_b/bytes_needed[12]$_SDFFCE_PN0P_/SCD; 3 of 17640 endpoints miss
  fail hold/shift/slow_1p08V_125C: -0.018327 ns, u_core/u_window_a/dout_q[3][9]$_DFF_P_/Q to u_core/u_window_a/tags[390]$_DFF_P_/SCD
  fail removal/capture/fast_1p32V_m40C: -0.000595 ns

Against route-4 (-0.742, -0.033 and -0.0006 ns) the scan-in links lose
0.154 ns and the window scan link gains 0.015 ns. On the base chip the func
repair still sizes the links' drivers while no shift delay lies on them,
and the exclusion takes that away. The first round therefore keeps the
flow's constraints, as in route-4 and release-1, and the case analysis and
the exclusion apply only to a round on a chip that was repaired before,
which is the ECO chip's round.

Decision
--------

The second round costs a reroute and a GDS (about 25 minutes at three
threads) and gave mixed results, so it is not part of the flow. The routed
repair round takes the chip it starts from as a setting and also serves
the ECO chip (run eco-3), where it takes func's case analysis and leaves
the scan-in links to the test modes. The fanout limit at
the trunk and tree roots, the clock slew at the window A tag flops (leaf
nets of 640 to 785 um half-perimeter) and the port skew, which trades
against the scan-in links' hold, need changes at the tree stage.

link-1: the ECO chip's last round with the scan-in link's delay step
=====================================================================

Run route-11's ECO chip missed its func setup at one endpoint, the scan-in
link from ``rxb_data[3]`` to SPI's chain head ``u_spi/wr_data[2]`` SCD, by
0.015 ns at sign-off. This trial redid that chip's last round (flow variant
``eco_last``) from route-11's ``eco_pass2`` with two changes, and read
sign-off's ``slack`` on the result.

Cause
-----

Sign-off's path at slow (route-11, ECO chip, ``func``)::

  rxb_data[3] (in)                                0.246   4.246
  u_pad_rxb_data_3/p2c (sg13g2_IOPadIn)           0.782   5.028
  u_core/hold19255/X (sg13g2_dlygate4sd3_1)       0.686   5.714
  u_core/hold17084/X (sg13g2_dlygate4sd3_1)       0.666   6.380
  u_core/hold15236/X (sg13g2_dlygate4sd3_1)       0.663   7.043
  u_core/hold17085/X (sg13g2_dlygate4sd3_1)       0.667   7.710
  u_core/hold15223/X (sg13g2_dlygate4sd3_1)       0.718   8.428
  u_core/u_spi/rebuffer19220/X (sg13g2_buf_8)     0.200   8.628
  u_core/u_spi/wire15063/X (sg13g2_buf_16)        0.192   8.820
  rebuffer19274/X (sg13g2_buf_16)                 0.328   9.148
  u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD         0.150   9.297
  slack (max_delay 9.708, setup 0.426)                   -0.015

The pad at the west edge (140, 962 um) feeds five delay cells; the output of
the fifth feeds both receive B's capture flop ``u_capture_b/data_q[3]`` D
(through its own ``hold17709``) and the link's three buffers, which run
1.2 mm to the flop at (1324, 2286 um). The last rounds hold every delay cell
in their setup repair, so that shift hold keeps them. The link's slack moved
with each reroute of its long wire: +0.40, +0.68 and +0.03 ns at the start of
the three ECO rounds, and -0.03 ns after the last round's repair, which put
``rebuffer19274`` on it.

Sign-off kept the link 0.917 ns of shift hold at slow and 0.412 ns at fast;
the round's shift session read 0.488 and 0.144 ns. The difference at fast
lies in the last net: sign-off read ``rebuffer19274`` at 0.162 ns and the
wire to the flop at 0.098 ns, the session 0.041 and 0.000 ns. That net was
new in the round, and ``read_spef`` replaces the placement estimate of every
net, so a net that the extraction lacks has no wire at all.

Changes
-------

- ``flow/read_extraction.tcl`` and ``flow/spef_merge.py``: the sessions of a
  round after its first read the extraction merged with the placement
  estimate of each net that the extraction lacks or whose pins the round
  changed (``estimate_parasitics -placement -spef_file``, resistances
  converted from kilohm to ohm). ``scripts/spef_merge_test.py`` (``make
  spef-merge-test``, in ``make ci``) checks the merge on made-up files and
  fails on four faulty inputs; two faulty copies of the merge (no unit
  conversion, names compared with their escapes) each failed it.
- ``flow/last_repair.tcl`` lists the scan-in links below 0.15 ns of their
  func bound at slow after its repair (FLW-0866), and the shift session of
  ``flow/last_hold.tcl`` gives up delay on each until it reads 0.3 ns (this
  trial's version; both steps moved after the hold sessions, into
  ``flow/last_links.tcl``, with run link-2): the
  link's branch moves up a shared chain of delay cells by one cell, or a
  delay cell that only the link drives becomes a smaller one; a step stands
  while every path from an input keeps 0.1 ns of hold at both corners or
  what it had (FLW-0867 to FLW-0869).

A first version of the step read the session's parasitics without the
estimate: it refused to downsize any of the five cells, since the link read
0.144 ns of hold at fast, and left it at -0.033 ns. With the merged
parasitics, a floor of 0.15 ns refused the move above ``hold15223`` (0.121
ns left at fast); 0.1 ns, twice the hold repair's margin, accepted it.

Trial
-----

From route-11's ``eco_pass2``, four threads, 03:36 to 04:18, then ``signoff
run --only slack`` (version 1.6d, three jobs) on ``eco_last``::

  [INFO FLW-0866] 1 scan-in links below 0.15 ns of their func bound at slow
  [INFO FLW-0867] link to u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD: branch u_core/u_spi/rebuffer19220/A moves above u_core/hold15223 to u_core/net17084, func slack at slow -0.0334 +0.6463 ns
  [INFO FLW-0869] 1 steps on scan-in links short of their func bound
  [INFO FLW-0872] 9 nets with changed pins take the placement estimate

  PASS  slack        57 of 57 items passed, 196 s
  figures: period_ns=9.708 setup_slack_ns=0.30623 hold_slack_ns=0.001642

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-11 ECO chip
     - this trial
   * - link to ``u_spi/wr_data[2]`` SCD, func setup at slow
     - -0.015 ns
     - +0.660 ns
   * - the link's shift and capture hold, slow / fast
     - +0.917 / +0.412 ns
     - +0.333 / +0.170 ns
   * - ``u_capture_b/data_q[3]`` D, shift hold, slow / fast
     - +0.615 / +0.235 ns
     - +0.601 / +0.230 ns
   * - worst func setup at slow
     - -0.015 ns (the link)
     - +0.306 ns (``rxb_data[1]`` to ``u_fifo_b/store[4][19]`` SCD)
   * - worst hold, fast
     - +0.0016 ns
     - +0.0016 ns (``u_depacketizer/wr_data[51]`` to
       ``u_line_buffer/even_hi_din[19]``)

Only ``slack`` was read; the trial's chip was not signed off as a whole.
The base chip's rounds read their parasitics the same way from this change
on (run link-2).

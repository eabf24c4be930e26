hold-1: the hold repair's reading after it takes its buffers back
==================================================================

Route-11's frozen chip met hold at fast by 0.0016 ns, at
``u_depacketizer/wr_data[51]`` Q straight into
``u_line_buffer/even_hi_din[19]`` D (the capture clock 0.30 ns after the
launch clock), in every mode. The last round's func hold session repairs to
a margin of 0.05 ns at both corners, so the repair should have seen the
miss. Its log (``route_last``, ``5_8_hold_func.log``)::

  hold before repair in func
  worst slack min 0.00
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -verbose
  [INFO RSZ-0046] Found 5 endpoints with hold violations.
          0 |  0 |  0 |  0 | +0.0% | 0.001 | 0.000 | u_core/u_line_buffer/even_hi_din[19]$_DFF_P_/D
      final |  0 |  0 |  0 | +0.0% | 0.050 | 0.000 | u_core/u_window_b/u_sram2/u_macro/A_DIN[3]
  hold after repair in func
  worst slack min 0.05

The repair added and resized nothing, yet ended at +0.050 ns.

Probe
-----

A session of its own on route-11's ``route_last`` database (the state
after its last hold session), loaded as ``flow/last_hold.tcl`` loads it,
read the endpoint at +0.0012 ns after ``read_spef`` and at +0.0761 ns after
``repair_timing -hold -hold_margin 0.05``, which again changed nothing. The
path's full report before and after differs in one net: the Q net of
``wr_data[51]`` read 33.4 fF and 0.078 ns of slew from the extraction
before, and 72.6 fF and 0.157 ns after, which delays the data by 0.059 ns.
The repair tries buffers on the nets of a violating path and takes them
back; a net that it touched keeps another reading than its extraction
afterwards, so the repair judges its own work on parasitics that the chip
does not have. A placement estimate of every net read +0.0345 ns there, so
the reading after the repair is neither the extraction nor the estimate.

Change
------

``flow/last_hold.tcl`` reads the parasitics again after the repair
(``flow/read_extraction.tcl``), and an endpoint still below 0.03 ns gets a
cell on its pin: an ``sg13g2_buf_2`` for a miss of up to 0.03 ns below
that floor and an ``sg13g2_dlygate4sd1_1`` beyond, where setup at that pin
keeps 0.3 ns more than the cell's delay at slow; up to three passes, each on
a new reading (FLW-0873 to FLW-0875).

Trial
-----

``flow/last_hold.tcl`` in ``func`` on a copy of route-11's ``route_last``
database, its extraction and its snapshot (two threads, 2 min 43 s)::

  [INFO RSZ-0046] Found 5 endpoints with hold violations.
  [INFO FLW-0873] hold at u_core/u_line_buffer/even_hi_din[19]$_DFF_P_/D read 0.0012 ns after the repair: sg13g2_buf_2 on its pin
  [INFO FLW-0873] hold at u_core/u_window_b/u_sram2/u_macro/A_DIN[56] read 0.0244 ns after the repair: sg13g2_buf_2 on its pin
  [INFO FLW-0875] 2 cells on endpoints that the hold repair left short
  hold after repair in func
  worst slack min 0.03

The second endpoint is sign-off's next-worst hold path at fast on that chip
(+0.0244 ns). This trial was not rerouted.

ECO chip
--------

Run link-1's trial again (route-11's ECO chip, ``eco_last`` redone from
``eco_pass2`` at four threads, 04:30 to 05:15, then ``signoff run --only
slack``, three jobs), now with this change as well::

  [INFO FLW-0873] hold at u_core/u_line_buffer/even_hi_din[19]$_DFF_P_/D read 0.0017 ns after the repair: sg13g2_buf_2 on its pin
  [INFO FLW-0873] hold at u_core/u_window_b/u_sram2/u_macro/A_DIN[56] read 0.0244 ns after the repair: sg13g2_buf_2 on its pin
  [INFO FLW-0875] 2 cells on endpoints that the hold repair left short
  [INFO FLW-0867] link to u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD: branch u_core/u_spi/rebuffer19220/A moves above u_core/hold15223 to u_core/net17084, func slack at slow -0.0334 +0.6463 ns

  PASS  slack        57 of 57 items passed, 197 s
  figures: period_ns=9.708 setup_slack_ns=0.30623 hold_slack_ns=0.030675

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-11 ECO chip
     - run link-1's trial
     - this trial
   * - worst hold, fast (every mode)
     - +0.0016 ns (``even_hi_din[19]``)
     - +0.0016 ns
     - +0.0307 ns (``u_depacketizer/wr_data[18]`` to
       ``u_line_buffer/even_lo_din[18]``)
   * - worst hold, slow / typical
     - not listed here
     - not read
     - +0.086 / +0.060 ns (``u_window_b`` ``u_sram2`` ``A_DIN[56]``)
   * - worst func setup, slow
     - -0.015 ns (the link)
     - +0.306 ns
     - +0.306 ns (``rxb_data[1]`` to ``u_fifo_b/store[4][19]`` SCD; the
       link +0.668 ns)

Only ``slack`` was read. The base chip's rounds with this change are run
link-2.

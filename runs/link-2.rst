link-2: the base chip's rounds with the merged parasitics, the hold mend and the link steps
=============================================================================================

Runs link-1 and hold-1 changed how the sessions of a round read their
parasitics (``flow/read_extraction.tcl``), added the hold mend after each
hold repair (``flow/last_hold.tcl``) and a delay step for scan-in links
short of their func bound. This trial takes route-11's base chip (commit
3ddd261; byte for byte route-10's) through the routed repair round and the
last round twice with those scripts, at four threads, as run cts-8 did, and
reads sign-off's ``slack``, ``clocks`` and ``electrical`` (``signoff``
1.6d), ``scripts/clock_report.tcl`` and ``scripts/check_floorplan.tcl`` on
``route_last``.

First pass: the link step inside the shift session
---------------------------------------------------

With the scripts of commit bf0664a (03:49 to 06:25, beside run route-12's
first hours)::

  route_repair  5_5_hold_shift    [INFO RSZ-0046] Found 29 endpoints with hold violations.   (route-11: 101)
  route_repair  5_5_hold_shift    [INFO RSZ-0032] Inserted 19 hold buffers.                  (route-11: 40)
  route_pass    5_8_hold_func     [INFO FLW-0873] hold at u_core/u_line_buffer/even_hi_din[19]$_DFF_P_/D read 0.0147 ns after the repair: sg13g2_buf_2 on its pin
  route_pass    5_8_hold_func     [INFO FLW-0873] hold at u_core/u_window_b/u_sram2/u_macro/A_DIN[56] read 0.0246 ns after the repair: sg13g2_buf_2 on its pin
  route_pass    5_8_hold_shift    [INFO RSZ-0032] Inserted 30 hold buffers.                  (route-11: 3)
  route_last    5_7_last_repair   [INFO FLW-0866] 0 scan-in links below 0.15 ns of their func bound at slow

  PASS  electrical   28 of 28 items passed, 280 s
  PASS  slack        57 of 57 items passed, 281 s
  PASS  clocks       24 of 24 items passed, 506 s
  figures: period_ns=9.708 setup_slack_ns=0.016335 hold_slack_ns=0.036687

Hold rose from +0.0016 to +0.0367 ns, but setup fell from +0.307 to
+0.016 ns, at the same scan-in link as on route-11's ECO chip
(``rxb_data[3]`` to ``u_spi/wr_data[2]`` SCD). ``route_pass``'s chip had the
link as route-11's frozen chip had it: four ``sg13g2_dlygate4sd3_1``, the
last driving 102 fF into ``wire15063`` and the capture flop's branch, +0.34
ns in the flow's reading. ``route_last``'s setup repair then put
``rebuffer18582`` after the last shared delay cell, which took that cell's
load and 0.33 ns of its delay; receive B's capture flop ``data_q[3]`` D, on
the other branch, then missed shift hold, and the shift session's repair put
a fifth delay cell, ``hold18587``, at the head of the shared chain, where it
delays the link as well. The link's step had already run, before that
repair, in the same session.

So the link steps moved after the hold sessions, into
``flow/last_links.tcl``: a session in func at the slow corner lists the
links below 0.15 ns, and a session in shift at both corners gives up their
delay.

Second pass: the link steps after the hold sessions
----------------------------------------------------

``route_last`` redone from the first pass's ``route_pass`` with the new
step, commit a4a8d90 (06:29 to 07:46, beside run route-12 and CI)::

  route_last    5_8_links_func    [INFO FLW-0866] 1 scan-in links below 0.15 ns of their func bound at slow
  route_last    5_8_links_func    [INFO FLW-0866]   u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD at -0.0925 ns
  route_last    5_8_links_shift   [INFO FLW-0867] link to u_core/u_spi/wr_data[2]$_DFFE_PN0P_/SCD: branch u_core/u_spi/rebuffer18582/A moves above u_core/hold15223 to u_core/net17084, func slack at slow -0.0925 +0.7086 ns

  PASS  slack        57 of 57 items passed, 196 s
  PASS  electrical   28 of 28 items passed, 196 s
  PASS  clocks       24 of 24 items passed, 396 s
  figures: period_ns=9.708 setup_slack_ns=0.27851 hold_slack_ns=0.036687

.. list-table::
   :header-rows: 1

   * - item (``route_last``)
     - route-11 frozen chip
     - first pass
     - second pass
   * - func setup at slow
     - +0.307 ns (``rxb_data[1]`` link)
     - +0.016 ns (``rxb_data[3]`` link)
     - +0.279 ns (``u_merge/next_hot[0]`` to ``found_line_b[5]`` D)
   * - the ``rxb_data[3]`` link to ``u_spi/wr_data[2]``: func setup at
       slow; shift hold slow / fast
     - +0.410 ns; not listed here
     - +0.016 ns; not read
     - +0.730 ns; +0.324 / +0.139 ns (``u_capture_b/data_q[3]`` D keeps
       +0.593 / +0.228 ns)
   * - hold, fast (every mode)
     - +0.0016 ns (``even_hi_din[19]``)
     - +0.0367 ns (window B ``u_sram2`` ``A_DIN[56]``)
     - +0.0367 ns (the same pin)
   * - port skew (``clocks``)
     - 0.832 ns
     - 0.838 ns
     - 0.838 ns
   * - ``core_clk`` skew, slow / fast (``scripts/clock_report.tcl``)
     - 0.389 / 0.238 ns
     - 0.341 / 0.195 ns
     - 0.341 / 0.195 ns
   * - clock report
     - fails on the 16 macro leads at fast
     - the same
     - the same (every item at slow passes)
   * - floorplan check
     - passes, strip 49.2%
     - passes, strip 49.3%
     - passes, strip 49.3%

Only ``slack``, ``clocks`` and ``electrical`` were read; the trial's chip
was not signed off as a whole (DRC, LVS, antenna and the rest come with the
next full run). The skew figures include run cts-8's second trim pass, which
route-11 did not have.

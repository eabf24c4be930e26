link-3: a smaller last delay cell on the link into u_spi/count[1]
===================================================================

Route-14's frozen chip (commit e63518a) missed func setup at sign-off by
0.123 ns at one endpoint, the scan-in link from ``rxa_data[0]`` to
``u_spi/count[1]``'s scan input. Both last rounds had tried to make the
link's last delay cell, ``u_spi/hold19663`` (``sg13g2_dlygate4sd3_1``), an
``sg13g2_dlygate4sd2_1`` and refused it, since the flow's session read
0.0786 ns of shift hold at fast after it, below the link steps' floor of
0.1 ns (``flow/last_links.tcl``).

``scripts/link_swap_trial.tcl`` loads the frozen chip
(``route_last/6_final.odb``) with sign-off's extraction of one corner,
the mode's SDC and that corner's views alone, and reads the link's setup
and hold slack before and after ``replace_cell`` of that cell. It changes
no file; the swapped cell is 0.48 um narrower, and its nets keep the
extraction of the wider cell.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - sg13g2_dlygate4sd3_1 (as built)
     - sg13g2_dlygate4sd2_1
     - sg13g2_dlygate4sd1_1
   * - func, slow: setup
     - -0.1327 ns (sign-off: -0.1234)
     - +0.2105 ns
     - +0.3196 ns
   * - shift, fast: hold
     - +0.2090 ns (sign-off: +0.2357)
     - +0.0762 ns
     - +0.0359 ns
   * - shift, slow: hold
     - +1.1204 ns
     - +0.8092 ns
     - +0.7233 ns

The session reads the link's shift hold at fast within 2.4 ps of the flow's
two-corner session (0.0762 against 0.0786 ns after the swap to sd2), and
0.027 ns below sign-off before it. The swap to sd2 meets the func bound
with 0.21 ns and leaves the link 0.076 ns of shift hold at fast, above the
hold repair's margin of 0.05 ns. ``flow/last_links.tcl`` takes its floor
to 0.07 ns from this trial. A run with that floor has not been made.

The script fails when the pin it is given does not exist (``LINK_TRIAL
FAIL: no pin u_core/u_spi/nothing/SCD``, exit 1).

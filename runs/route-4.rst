route-4: the routed repair again on route-3's chip, to sign-off
================================================================

Run route-4 takes the base chip of run route-3 (synthesis to the sealed GDS
before the repair) into a fresh clone at commit b3a9dd0, whose content
stamps match route-3's for every stage up to routing, and runs
``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 4"``. Only the routed repair and
sign-off run again. Against route-3 the repair now

- ties the supplies of dont_touch cells around ``global_connect`` in the
  reroute session, which the three ``vid_clk`` delay cells of the tree
  stage had lacked,
- makes those delay cells smaller where routing left the pad pin late, after
  the other repairs (two attempts before it stopped with EST-0104 when a
  cell on an extracted net was resized first, or its supplies tied through
  odb),
- puts the capture removal delay on each reset synchronizer's bypass input
  before the hold repair in ``capture``.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``func``
     - 172 buffers, 20 resized, 45 hold buffers; the ``vid_clk`` pad pin
       moves from 0.071 ns behind the video output flops to 0.110 ns ahead,
       with two delay cells made smaller
   * - ``shift``
     - hold -0.35 ns to +0.05 ns
   * - ``capture``
     - 2 delay cells on the bypass inputs (core and video core reset
       synchronizers), every bypass with removal slack of 0.115 ns or more;
       hold and removal -1.46 ns to +0.05 ns
   * - reroute
     - 322 nets, 63 violations in the first pass, 0 at the end, no antenna
       violation

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - route-3
     - route-4
   * - grid, ir
     - 6 open supply pins; IR not counted
     - passed
   * - ``func`` setup at slow
     - -0.742 ns, 1 endpoint
     - -0.742 ns, 3 endpoints (0.805 ns in all), all scan-in links from the
       receive data pins
   * - ``vid_clk`` in ``shift`` and ``capture`` at slow
     - -0.661 ns
     - -0.447 ns
   * - hold in ``shift`` and ``capture``
     - -0.033 ns, 1 endpoint
     - -0.033 ns, the same endpoint
   * - removal in ``capture`` at fast
     - -0.025 ns, 2 endpoints
     - -0.0006 ns, 1 endpoint
   * - port skew in the test modes at slow
     - 1.63 and 1.65 ns
     - 1.63 and 1.65 ns
   * - clock slew at typical
     - 184 ps at 7 pins
     - 184 ps at 9 pins
   * - slew, capacitance, fanout at slow
     - 1, 2, 6 pins
     - 1, 2, 6 pins

Sign-off ended::

  SIGNOFF FAIL oystercatcher (not signed off): 24 passed; failed: record; open: routing, slack, clocks, electrical

DRC (no marker, 94 minutes at four threads), LVS, ir (0.45% on VDD, 0.37%
on VSS), grid, gatesim, rtl, mutants and the rest passed. Slack,
electrical and clocks ended open, every miss under a row of
``signoff/pending``, and routing open on its ``tool:`` row. ``record``
failed because the clone's ``runs/signoff.csv`` still held route-1's
figures. Route-4's figures (setup -0.742 ns, hold -0.035 ns, 72.57 mW,
1,095,900 um2 of cells, 5.73 m of wire) lie within the record's tolerance
of route-3's, which ``runs/signoff.csv`` now holds.

The project's own checks then gave scan shift, four-state, pad list and
``scripts/ir_em.py`` PASS (every grid segment and via within its current
limit), and ``scripts/check_floorplan.tcl`` and ``scripts/clock_report.tcl``
FAIL on the figures of their pending rows (utilization 55.32%, the receive
strip 50.6% placed, ``core_clk`` skew 0.841 ns at slow and 0.603 ns at
fast, 10 clock pins over 150 ps at slow, and 18 macro leads outside 0.5 to
1.1 ns, most of them at fast).

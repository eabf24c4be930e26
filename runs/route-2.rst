route-2: SLOTS = 8 with the video delay, through the tree and the test-mode hold repair
=======================================================================================

The chip was built from a fresh clone with an empty build folder at eight
threads, first at commit 8fe0475 and then, after four flow fixes found on
the way (below), at commit 632c0e6 by ``make route``. The RTL is the frozen
RTL with SLOTS = 8 and ``oc_video_delay`` in front of the video pads. The
run reached the tree and the hold repair of the test modes, and global
routing had started when these figures were taken. It gives no routed or
signed-off figures.

Outline at 52%
--------------

SLOTS = 8 gives 38,791 synthesized cells in sign-off's count. The floorplan
script sizes the core to 52% of standard cells and macros after scan
insertion, and gives a die of 2,789 x 4,326 um (12,065,214 um2) and a core
of 2,112.96 x 3,647.7 um (7,707,444 um2) at (337.92, 340.2). At SLOTS = 16
the die was 2,849 x 4,326 um. The macros take 3,168,238 um2 of the core
either way, so the core narrows by only 60 um.

Fixes on the way
----------------

The floorplan's buffer removal (``REMOVE_ABC_BUFFERS``) deleted all 212
cells of the video delay, since they are buffers to it. They are now marked
dont_touch in ``flow/floorplan.tcl`` ahead of that step. global_connect then
left their supply pins open::

  [ERROR FLW-0301] supply pin u_video_delay/g_bit\[0\].g_stage\[0\].u_delay/VDD is unconnected

so ``flow/pdn.tcl`` releases them while it connects the supplies. The scan
stitch traced each chain's tail back from its video pad through buffers
only, and now also through delay cells. The 1,000 um long-wire pass of
run rc-1 stopped on a net into the delay chain::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net vid_data_scan\[0\]

and, once those nets were held out, the pass and the 20% repair margins
filled the west mouth of a window B channel to 50.8% after legalization,
over the 50% kept for the ECO::

  [INFO FLW-0402] ECO region 538.1 1629.2 638.1 1829.5 um: 50.8% placed
  [ERROR FLW-0403] ECO regions reach 50.8%, limit 50%

The margins now apply at the global-route repair only, and the long-wire
pass is dropped. A trial with partial placement blockages of 30% over the
mouths kept them at 11% after global placement, but the resizer then
stopped on a net between two delay cells that placement had pulled apart
(RSZ-3006 on ``u_video_delay/g_bit[5].chain[3]``), so the nets inside the
chains are now dont_touch too. The blockages were not taken further.

Two placement regions were also tried, an east strip for the raster and
the video path and a region for the register block above the line-buffer
column. Both stopped the legalizer on a line-buffer flop left by global
placement in the east strip (DPL-0036), whether the region was exclusive or
inclusive, because the legalizer keeps every cell of no group out of a
region. They were dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement, setup repair only
     - 694 setup endpoints repaired but 21, all on ``vid_data``
       (-6.02 ns, ideal clocks, where the forwarded clock's pad delay is not
       counted); no hold buffers
   * - ``scripts/check_floorplan.tcl`` on the placement
     - passes: utilization 52.66%, 8,295 scan flops in chains of 1,036 and
       1,037, receive strip 43.1%, ECO room at most 46.6%
   * - ``signoff run --early`` on the placement
     - sdc, constrained and exceptions pass
   * - tree and its hook, flow constraints
     - macro leads 0.609 to 0.879 ns (all 16 within 0.5 to 1.1); 2,088 hold
       buffers; setup -7.49 ns and hold -1.71 ns after repair, both
       corners in one session
   * - hold in ``shift``
     - -4.97 ns (595 endpoints) to +0.05 ns with 1,081 buffers
   * - hold in ``capture``
     - -3.21 ns (475 endpoints) to -0.07 ns with 6 more buffers
   * - global route (13:24, 1.7 GB)
     - no overflow after one round of extra iterations, 6,735,045 um of
       wire, Metal2 at 23.5% and Metal5 at 5.8% of its resource; the
       repair with 20% margins found 304 slew and 262 capacitance misses
       and inserted 387 buffers; setup -6.892 ns on ``vid_data`` only (the
       two-corner session), hold -0.259 ns at the scan input of a FIFO
       word flop after 124 hold buffers

Cells by the step that added them (``scripts/cell_growth.tcl``):

.. list-table::
   :header-rows: 1

   * - Kind
     - route-1 final (SLOTS = 16)
     - route-2 placement
     - route-2 after tree and hold
   * - synthesized logic and ties
     - 50,111
     - 44,509
     - 44,560
   * - video delay
     - none
     - 212
     - 212
   * - fanout buffers
     - 5,993
     - 5,021
     - 5,004
   * - long-wire and slew buffers
     - 821
     - 1,030
     - 1,077
   * - setup repair
     - 38
     - 44
     - 148
   * - hold buffers
     - 4,595 (1,304 of them at placement)
     - 0
     - 3,175
   * - clock tree
     - 4,141 (167,640 um2)
     - none
     - 3,185 (130,098 um2)
   * - antenna diodes
     - 966
     - not yet
     - not yet
   * - utilization
     - 55.77%
     - 52.66%
     - 55.10%

The fanout buffers serve the scan enable, the test mode and the resets,
which each reach thousands of flops against the cells' fanout limit of 8.
The tie cells (8,949) hold the reset pins of flops without a reset, one
cell a flop, as synthesis gives them.

Stop in the antenna repair
--------------------------

The antenna repair after global routing stopped on a net between two delay
cells::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_video_delay/g_bit\[3\].chain\[3\]

A chain net long enough to need a diode shows that placement spread the
chain's cells along the path from the raster flop to the pad, since any
spacing along a line between two fixed ends has the same wire length. The
raster's output flops sit near the middle of the east side, up to 1.5 mm
from the farthest video pads, while the derived setup margin of the delay
is 0.15 ns at slow. The output flops and their chains must therefore be
placed beside their pads. ``flow/video_place.tcl`` now moves each bit's
output flop, scan mux and chain beside its pad after global placement. On
this run's global placement all 240 cells legalized there (output flops at
x = 2,403 to 2,421 um, each at its pad's height) and the ECO room stayed at
46.2%. The run was then restarted from the floorplan at 98dab48, with
this placement step and the scripted core_clk trunk. Its placement passes
the floorplan check (utilization 52.67%, ECO room at most 46.6%), the pad
list and ``signoff run --early``. Its tree stage, against the first run's:

.. list-table::
   :header-rows: 1

   * - After the tree
     - stock tree (632c0e6)
     - scripted trunk (98dab48)
   * - macro leads
     - 0.609 to 0.879 ns
     - 0.664 to 1.074 ns
   * - hold buffers in ``func``, ``shift``, ``capture``
     - 2,088, 1,081, 6
     - 799, 313, 7
   * - hold in ``shift`` before and after its repair
     - -4.97 to +0.05 ns
     - -5.40 to +0.05 ns
   * - hold in ``capture`` before and after its repair
     - -3.21 to -0.07 ns
     - -3.07 to +0.05 ns
   * - tree cells
     - 3,185 (130,098 um2)
     - 3,153 (128,140 um2)
   * - utilization
     - 55.10%
     - 54.69%

The flow's two-corner figures after the tree's repair were setup -5.54 ns
and hold -2.24 ns, not read path by path. Global routing of this run had
not finished when the figures here were taken.

Not checked
-----------

The setup and hold figures after the tree come from the flow's one session
with both corners, which mixes the forwarded video clock's latency, so the
-7.49 ns and -1.71 ns were not read path by path. No routed database, GDS
or sign-off run came from this run.

Routed, repaired and signed off
-------------------------------

The restart at 98dab48 finished its detailed route in 30 minutes with no
violation, and ``make final`` and the sealed GDS followed. The routed repair
of commit 5b470ae (one session in ``func``) was then run on it, and a full
sign-off on the result (``signoff run signoff/oystercatcher.toml -j 4``,
85 minutes on a shared machine)::

  SIGNOFF FAIL oystercatcher (not signed off): 23 passed; failed: drc, slack, clocks, record; open: routing, electrical

DRC found no marker, so the 2 um between the line-buffer macro pairs cures
route-1's 212 markers, and ``drc`` failed only on its pending row. LVS,
equivalence, the netlist and RTL simulations, crossings (18 of 18), IR drop,
power (69.6 mW), mutants and coverage passed at ``SLOTS`` = 8. ``record``
failed because runs/signoff.csv still held route-1's figures. The video
outputs met hold at every corner and missed setup at slow by 1.143 ns,
since the pixel tree clocked the output flops 1.5 ns after the ``vid_clk``
pad's driver.

The three-step routed repair of commit 3fe94be (``func``, then hold in
``shift`` and in ``capture`` each in its own session, then one reroute) was
run on the same routed chip in a scratch folder, rerouted with no violation
and no antenna, and was judged by ``signoff ... --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Item
     - Repair in ``func`` only
     - Repair by mode
   * - ``func`` setup, slow
     - -0.341 ns (16 endpoints, input to chain head ``SCD``)
     - -2.253 ns (28 endpoints, same links)
   * - video output setup, slow
     - -1.143 ns
     - met (``vid_clk`` delay cells, flow/clock_video.tcl)
   * - ``shift`` hold
     - -0.681 ns at slow (46 endpoints)
     - met at every corner
   * - ``capture`` removal
     - -2.864 ns at slow (333 endpoints)
     - -0.050 ns at fast (3 endpoints)
   * - ``func`` recovery, slow
     - met
     - -0.989 ns (34 endpoints, ``rst_n`` to reset synchronizers)
   * - ``vid_clk`` output in ``shift`` and ``capture``, slow
     - -0.467 ns
     - -1.916 ns
   * - test-mode port skew, slow
     - 2.18 ns (limit 1.2), video output flops
     - 2.18 ns
   * - clock slew, typical
     - 579 ps at 353 window tag flops
     - 579 ps at 350
   * - slew, capacitance, fanout at slow
     - 10, 2, 2 pins
     - 10, 2, 2 pins

The repair by mode trades test-mode hold against ``func`` setup on paths
that both modes share. The scan-in pads feed chain heads whose test-mode
clock comes 4 to 5 ns late through the trunk, so ``shift`` hold wants about
5 ns of delay cells on a link that ``func`` bounds at 9.708 ns from a 4 ns
input delay. The hold cells that ``capture`` puts after ``rst_n`` against
the tree likewise reach the reset synchronizers' recovery in ``func``. The
``vid_clk`` delay cells that meet the video setup also lengthen the
forwarded clock that the tester strobes in the test modes. Each of these
follows from the test-mode insertion of the tree that this run used, which
commit fe19227 shortens by feeding the test clock muxes from the pad; the
figures of run route-3 show how far. The window tag flops' clock slew and
the two clock branch buffers over the fanout limit come from the same older
tree.


release-1: the release run at commit 32cbeda
============================================

The chip was built from a fresh clone of commit 32cbeda, placed beside the
locked limits, with an empty build folder, by
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 RELEASE=1``.
The build itself ran through without a stop. The sign-off runs did not, and
were run again on the same build at the same commit, as described below.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:min)
     - Result
   * - synthesis to the base chip's GDS
     - 1:11
     - identical to route-3's base chip: every later figure equals route-4's
   * - routed repair, by mode, reroute, seal ring and fill
     - 0:26
     - the frozen chip (flow variant ``route_repair``)
   * - ECO: synthesis of the patched copy, plan, placement, repair, reroute
       of 6,257 nets, antennas, fill, report, netlist check, seal ring
     - 0:58
     - 3,518 cells added, 1,271 removed, 241 resized, 82 frozen cells moved;
       0 routing violations after two antenna rounds
   * - hand-off views from the ECO chip (``make handoff``)
     - 0:02
     - GDS, netlist, LEF, Liberty and SPEF at slow, typical and fast, SDC
       of each mode

The ECO's figures equal those of the trial in run eco-3 (same plan, same
counts, same slack in the flow's session), so eco-3's routed sign-off
figures describe this ECO chip as well.

Sign-off runs
-------------

``RELEASE=1`` started the frozen chip's plain and release runs together,
beside the ECO build and two trial flows of runs route-5 and eco-3 on the
same machine. About 20 minutes in, the kernel's out-of-memory killer ended
the plain run's main process (11.9 GB). A command meant to stop the release
run and its DRC jobs also matched the text of the make recipe's shell, so
``make signoff`` ended there (exit 2), while ``make eco`` went on and
finished the ECO chip. The own checks had run beside the sign-off, before
its report existed, so ``scripts/ir_em.py`` failed for want of it.

``make signoff`` was then run again in the same clone at the same commit,
with ``RELEASE=0``. Every stage's inputs had the same content, so it went
straight to sign-off: the frozen and the ECO runs started together. At 25
minutes the two runs held 46 of the machine's 47 GB (their main processes
13.9 and 12.0 GB, four DRC jobs 16 GB), so the ECO run was stopped to let
the frozen run finish. The remaining runs then went one at a time:
``make own-checks``, the ECO chip's release run and the frozen chip's
release run. ``make signoff`` now orders its runs that way.

Results
-------

The frozen chip's plain run, at -j 4 with ``--record``, ended::

  SIGNOFF OPEN oystercatcher (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every item that failed lies under a row of ``signoff/pending`` with its
figure, and its figures equal route-4's (runs/signoff.csv was renewed by
this run). The own checks, run again once the report existed::

  FLOORPLAN FAIL: 2 failed      (utilization 55.32%, receive strip 50.6%)
  CLOCK_REPORT FAIL             (core_clk skew 0.841 ns slow, 0.603 ns fast)
  FOUR-STATE PASS
  IR_EM PASS
  PAD_LIST PASS
  SCAN PASS

.. list-table::
   :header-rows: 1

   * - Figure (frozen chip)
     - release-1
   * - func setup, slow
     - -0.742 ns at 3 of 17,640 endpoints (scan-in links)
   * - func hold, slow / typical / fast
     - +0.034 / +0.023 / +0.001 ns
   * - test modes, setup at slow
     - -0.447 ns (``vid_clk`` output)
   * - test modes, hold
     - -0.033 ns (slow), -0.035 ns (typical), removal -0.0006 ns (capture, fast)
   * - power on the workload
     - 72.57 mW
   * - IR drop
     - 0.452% (5.42 mV)
   * - cell area, utilization
     - 1,095,903 um2, 55.32%
   * - wire length
     - 5.732 m
   * - DRC, LVS
     - 0 markers, 26 of 26 items


The ECO chip's plain run was stopped for memory after 25 minutes. Its
release run, alone on the machine, gives every check of the ECO chip. By
the time of its equivalence check it read::

  FAIL  electrical   1 of 28 items passed
  FAIL  slack        43 of 57 items passed
        fail setup/func/slow_1p08V_125C: -7.9209 ns, u_core/u_merge/next_hot[1]$_DFFE_PN0P_/Q to u_core/u_merge/look_stamp_a[21]$_DFF_P_/D; 190 of 17790 endpoints miss
        fail hold/func/slow_1p08V_125C: -0.37925 ns, u_core/u_regs/clear_due[30]$_DFF_P_/Q to u_core/u_regs/g_counter[30].value[25]$_DFF_PN0_/D; 18 of 9349 endpoints miss
  FAIL  clocks       19 of 24 items passed
  FAIL  routing      5 of 6 items passed
  FAIL  equiv        5 of 6 items passed
        fail registers: 16 of 8441 registers' next states differ from the synthesised netlist: u_core.u_merge.found_line_a[0], u_core.u_merge.found_line_a[4], u_core.u_merge.found_line_a[9], u_core.u_merge.found_line_b[5], u_core.u_merge.found_line_b[9] and 11 more
  PASS  frozen       6 of 6 items passed

Slack, electrical and clocks give the figures of run eco-3. The ECO has no
rows in ``signoff/pending``, so each of them fails outright.

The equivalence check is new information. ``eco/eco_netlist.py`` keeps a
frozen register's input logic when its structure differs from the new
synthesis but 8,192 random words on every register output and port give the
same values (3,056 such inputs in this plan), since synthesis restructures
units that the patch does not touch. At 16 registers of the merge the two
functions differ on rarer inputs, which sign-off's equivalence check found
and the random words did not. The project's own check of the final netlist
(``eco_netlist.py --check``) uses the same words, so it passed this chip;
it is a weaker check than it claimed. Counting every structural difference
inside the patched units (both filters, the merge, the registers and
``oc_core``'s own cells) as a change gives a sound plan, but it replaces
10,530 frozen cells and adds 10,880 (17.5% of the frozen cells), against
the 3% that the placement bound allows.

After this run, ``eco/eco_netlist.py`` compares each pair of cones that
random words cannot tell apart with ABC's ``cec`` and counts every pair that
it does not prove equal as changed, in the plan and in ``--check``. On this
run's two synthesized netlists the plan then proves 3,040 of the 3,056
pairs equal and marks exactly the 16 registers that sign-off reported (570
changed register inputs, 1,417 cells removed and 2,730 added, against 554,
1,201 and 2,693). ``--check`` on this run's final ECO netlist fails at the
same 16 registers (6,375 cones of another structure, 6,359 proved equal, 40
s), so the check is seen to fail on a real fault. On the frozen chip
against its own synthesis it passes (4,498 cones of another structure, all
proved equal). No ECO chip has been built with the new plan yet.

The ECO chip's release run ended after 45 minutes (in release mode the
kit's extra DRC rules are left out above 10,000 cells)::

  SIGNOFF FAIL oystercatcher_eco (not signed off): 24 passed; failed: equiv, rtl, routing, slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

``rtl`` finds 15 registers of the merge whose next state differs from the
patched RTL, the same fault as ``equiv``. ``routing`` fails on the bond
pads' pins on TopMetal2, the frozen chip's ``tool:`` row, which has no
counterpart under the ECO's name. ``record`` has no row for the ECO, whose
plain run with ``--record`` had been stopped. DRC (0 markers), LVS, gatesim
(22 of 22), frozen, mutants, coverage, ir and power (73.64 mW) pass.


The frozen chip's release run, alone after the ECO's, ended after 41
minutes::

  SIGNOFF FAIL oystercatcher (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its four failures are the open rows of the plain run; ``record`` passed
(16 of 16 figures within 2% of runs/signoff.csv).

Not done
--------

- No single ``make signoff`` ran from the clean checkout through every
  sign-off run: the first lost its sign-off runs as described above.
- The ECO chip's plain sign-off run was stopped for memory. Run again alone
  after the release runs, with ``--record``, it ended after 67 minutes::

    SIGNOFF FAIL oystercatcher_eco (not signed off): 24 passed; failed: equiv, rtl, routing, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

  with the same failures as the ECO's release run, DRC (the kit's extra
  rules included), LVS, gatesim and mutants passing, and the ECO's row of
  runs/signoff.csv written.

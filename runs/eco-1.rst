eco-1: the merge's slot in play after a path reset
==================================================

The stale-packet ECO patch now also changes the merge's lookup mask.
``play_mask_a`` and ``play_mask_b`` keep the slot of the packet in play out
of the lookup, and in the patched copy they do so only until ``play_gone`` is
set, that is while the packet in play still owns its slot. The frozen RTL is
unchanged and still has the fault. The figures below come from the RTL of
commit 5b470ae (unchanged at 3fe94be), with ``eco/stale_filter.patch``
applied by ``make eco-rtl`` for the patched copy, on a machine shared with
two flow runs (load average 6 to 8 on 15 cores).

Cause
-----

A path reset clears the window's tags, that of the packet in play included,
while the merge goes on reading that packet. The filter can then write a new
packet into the same slot. The frozen merge masked the slot with
``play_mask_a`` until the old packet's last read, so a new packet of
``NEXT_SEQ`` in that slot was not usable, and a loss that fell due in the
meantime declared the number lost while the window held it.

In the counterexample of ``formal/latency.sby`` the merge decides to play
0x106 from path A in step 6, in the cycle of a path reset of A, and reads its
11 words from slot 6 in steps 8 to 18. A restart follows, and path A's tag of
0x40060006 synchronizes the merge and lands in slot 6 in step 16. The tag in
slot 0 ages in step 18, and the merge declares 0x40060006 lost on a decision
taken while slot 6 was still masked::

  Assert failed in merge_latency: merge_latency.sv:310.7-310.123 (_witness_.check_1136)

Fix
---

The merge already sets ``play_gone`` one cycle after the window shows the
slot in play as free, and uses it to spare that slot only while the old
packet owns it at a restart. The mask now takes the same term::

  assign play_mask_a = (play_valid && !play_gone && !play_on_b) ? play_hot : '0;

``play_gone`` comes from a flop, so the term adds no path from the windows'
tags to the lookup or the decision. The slot is free in the cycle before
``play_gone`` is set, which already keeps it out of ``usable_a``, so the
mask behaves as ``play_owned`` would. A filter judges a slot free several
cycles before it writes a tag there, so a new packet always finds the mask
lifted. The aged-slot term of the loss rule uses the same mask and now also
sees an aged new packet in that slot. The harness needed no change.

Proof
-----

``formal/latency_eco.sby`` is ``formal/latency.sby`` reading ``oc_pkg`` and
``oc_merge`` from ``build/eco/rtl``, and ``make eco-formal`` runs its task
``bmc`` after ``make eco-rtl``. Each run used one core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Time
   * - ``latency.sby``, ``bmc``
     - frozen
     - fails at step 20, line 310
     - 392 s
   * - ``latency_eco.sby``, ``bmc``
     - patched copy without the fix
     - fails at step 20, line 310
     - 440 s
   * - ``latency_eco.sby``, ``bmc`` (``make eco-formal``)
     - patched copy
     - passes, no assertion fails in 24 steps
     - 1,115 s
   * - ``latency_eco.sby``, ``cover``
     - patched copy
     - all 7 covers reached, the last in step 18
     - 719 s

The failing trace of the frozen run was replayed on the patched copy's model
(``yosys-smtbmc --yw``), and every assertion holds through step 20. With the
same inputs slot 6 is usable from step 16, the lookup finds 0x40060006 in
step 18, and no loss is declared. The same replay on the frozen model fails
on line 310.

Bench
-----

No bench case was added, because the bench cannot reach the fault at the
pins with an expectation that tells the two designs apart. The reset must
begin after the commit of the packet in play, and a new packet of the path
must have its tag written at least four cycles before the loss, or the loss
gives way to it, all within the old packet's reads. The longest packet takes
512 reads (one slot). With SPI at its maximum of 10 MHz the write that clears
``rxa_reset`` comes at the earliest 4.26 us (439 core cycles) after the write
that sets it. A packet is received for certain only from 40 core cycles after
that write, and the shortest packet that gets a tag has 13 beats (13.4 core
cycles), after which its tag is written at least three cycles after the grant
of its last word. That leaves at most 12 cycles for the FIFO crossing, the
filter's header and decision states, the register write's crossing into the
core and the gap between the commit and the reset. The model places a
commit only to within a few cycles over its timing corners, so a case at that
margin would get a range that covers both outcomes.

``make eco-bench``, run as ``make eco-rtl`` and then ``signoff run
signoff/oystercatcher_eco.toml --only design,bench,mutants,coverage --out
build/signoff/eco-bench -j 3``, took 8 minutes::

  PASS  design       14 of 14 items passed, 2 s
  PASS  coverage     6 of 6 items passed, 72 s
  PASS  bench        18 of 18 items passed, 74 s
  PASS  mutants      2 of 2 items passed, 479 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Patched copy with the fix
   * - bench runs
     - 11 of 11 pass, 46 s of simulation
   * - drain, words per 1000 cycles
     - 994
   * - lines covered
     - 99.1% (1,560 of 1,574)
   * - branches covered
     - 99.2% (700 of 706)
   * - mutants caught (all)
     - 28 of 30
   * - mutants caught (control)
     - 19 of 20

The survivors are the known ones of run bench-1: 12 (``wr_used[0]`` of FIFO
B stuck at 1 in ``wr_almost_full``), 14 (a Gray synchronizer stage of FIFO A
never reset) and 92 (``head_valid`` of FIFO A never reset). Mutant 28
inverts ``!play_gone`` in ``play_mask_b``, and ``+test=sequence`` catches it.

Not checked
-----------

The proof is bounded to 24 cycles. No bench run reaches the fixed case, so a
mutant that removes ``!play_gone`` from a mask would survive the bench, and
only the proof guards the fix. The cell counts of the specification's
Stale-packet filter section were taken before the fix, and the patched copy
was not synthesized again. The physical ECO and its review have not been
done. The 46 s of simulation exceed the bench's 40 s target on the loaded
machine.

Review of the stale-packet sections
-----------------------------------

A review of the interface's and the specification's stale-packet sections
raised seven findings, now rows E3 to E9 of the design review. Each was
worked through the patched RTL. The frozen RTL, bench and cases are
unchanged, and the model still writes the ten frozen cases byte for byte.

The step back of the sender's timestamps (E3) does not stall the merge until
a restart that never comes. It was run as a linear 1080p29.97 stream on both
paths (7.724 us a packet, path B 5 us behind) whose timestamps step back by
90,000 after the sixth packet. With trace prints in a scratch copy of the
patched RTL, the first stale packet reaches its decision at 1,553.799 us, the
last stale packets in range (``NEXT_SEQ`` + 15) at 1,669.655 us on path A
and 1,674.654 us on path B, and path B's next packet after path A has been
inactive for 2 ms restarts the merge at 3,675.250 us. The merge commits
nothing from 1,549.159 us to 3,678.279 us, 2.129 ms, against
2 x ``SLOTS`` x 7.724 us + 1,999.8 us + 7.7 us = 2.131 ms from the interface.
The rule stays, and the interface now states the bound and that a healthy
sender whose PTP time steps back causes it.

The restart margin (E8) is one cycle, as the review found, and it rests on
the filters. With the check first written into ``oc_merge``, the merge's
bounded proof failed in 34 s::

  Assert failed in merge_latency: oc_merge.sv:808.9-808.30 (_witness_.check_1003)
  failed assertion merge_latency._witness_.check_1003 at oc_merge.sv:808.9-808.30 step 15

In the trace the merge commits in the cycle r of ``restart_in`` (step 8), the
harness writes a tag of path B at r + 2, ``synced`` rises at r + 4 and the
load lands at r + 6 with ``frame_clear`` at 0. The filters write no tag
before r + 5, which the harness does not assume, so the check moved to
``oc_core``, and covers loads from r + 2 to r + 6. A load at r + 1 lands and
is emptied at r + 2, so the review's window of six cycles from
``restart_in`` would flag a harmless case. The merge of the final patch is
the one proved above, and ``make eco-formal`` on the final patch passes
again, no assertion failing in 24 steps, in 1,186 s on one core.

In ``+test=stale`` twelve restarts are swept across a burst of commits on
path A one receive cycle apart. Trace prints show a commit in the cycle of
``restart_in`` in trials 1, 2, 3 and 6, loads between r - 5 and r + 6 in the
others, and the merge synchronizing again at r + 17 or r + 18. The new stream's
timestamps precede the old frame and its packets wait without line-buffer
room, so a surviving load would count them in ``STALE_A``. With
``frame_clear`` set only in the cycle after ``restart_in`` (a scratch copy),
the ``oc_core`` assertion fails at 152,741 ns, the filter's at 152,862 ns
once that one is removed, and with both removed the run ends with BENCH FAIL
and 16 errors, the first ``STALE_A`` 23 against 22. The run on the frozen RTL
with the patched bench ends with 59 errors, among them ``DISCONTINUITY`` 0
against 1 after the step.

Findings E4, E7 and E9 were answered in the interface text alone, and E5 and
E6 in the specification. For E5 both copies were synthesized with
``flow/config.mk`` in a work area of their own and counted with
``flow/cells.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Patched copy
   * - standard cells
     - 38,719
     - 39,570
   * - cells of the filters, merge and ``oc_regs``
     - 18,585
     - 19,378
   * - flops
     - 8,387
     - 8,533
   * - clock gates
     - 61
     - 63

``eco/eco_netlist.py`` stopped on this pair of netlists before giving the
removed cones::

  eco_netlist: error: 33 registers or anchors of the frozen netlist are missing from the new one, first ['u_core/u_line_buffer/_1487_', ...]

The 33 are flops of ``u_line_buffer`` whose names synthesis generates, and
they differ between the two runs.

The bench, coverage and mutants on the final patch, run as ``make eco-rtl``
and then ``signoff run signoff/oystercatcher_eco.toml --only
design,bench,mutants,coverage --out build/signoff/eco-bench -j 3``::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        18 of 18 items passed, 65 s
  PASS  coverage     6 of 6 items passed, 69 s
  PASS  mutants      2 of 2 items passed, 539 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch before the review
     - Final patch
   * - checks in ``+test=stale``
     - 60
     - 84
   * - bench runs
     - 11 of 11 pass, 46 s of simulation
     - 11 of 11 pass, 41 s of simulation
   * - lines covered
     - 99.1% (1,560 of 1,574)
     - 99.1% (1,570 of 1,584)
   * - branches covered
     - 99.2% (700 of 706)
     - 99.2% (706 of 712)
   * - mutants caught (all)
     - 28 of 30
     - 28 of 30
   * - mutants caught (control)
     - 19 of 20
     - 19 of 20

The step case adds 2.7 ms of simulated time, about 4 s, and the runs took
41 s in all, above the bench's 40 s target. The survivors are mutants 12, 14
and 92 as before.

Not checked: a gapped sender across a frame boundary, the two cycles after
``video_reset`` on their own, the cones that the physical ECO removes and the
cells that it moves (``scripts/eco_check.tcl`` on the ECO database), and the
scan shift simulation, which cannot reach the new flops because they are
outside the chains.

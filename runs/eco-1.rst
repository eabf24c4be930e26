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

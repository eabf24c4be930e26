bench-2: merge, filter and register-block faults
================================================

Six faults of the RTL at 087e1f9, each reached at the pins or at the
register block, were mended in commits 9d0d27e and b9fc590. Each has a
section of its own in ``+test=sequence`` (the model's ``merge_rules``) or the
run ``+test=spi_overlap``, built and run as sign-off builds the bench
(Verilator with ``--timing``), once with the RTL of 087e1f9 and once with
the mended RTL, the bench and the cases being the new ones.

.. list-table::
   :header-rows: 1

   * - Fault
     - Unmended RTL
     - Mended RTL
   * - loss by distance at ``SLOTS`` - 1: path B 53 us behind, path A
       leaving out 7 of 90 numbers
     - ``LOST`` = 7 (expected 0), ``LATE_B`` = 7, ``PLAYED_B`` = 0
     - pass
   * - a restarting packet meeting a waiting tag of the old sequence
     - ``OVERWRITE_A`` = 1, ``NEXT_SEQ`` = 0x00d00001 (expected 0x00d00323)
     - pass
   * - a path reset during a play, path A's n + 8 written into n's slot
     - ``LOST`` = 14 (expected 7 to 8), ``NEXT_SEQ`` = 0x00e00010
       (expected 0x00e0000a)
     - ``LOST`` 7, ``NEXT_SEQ`` 0x00e0000a
   * - a twin trailing by less than its length (8 to 320 core cycles)
     - ``DUPLICATE_B`` = 0x14 (expected 0x28), ``LATE_B`` = 0x14
     - pass
   * - ``SKEW`` in a flowing stream, B 10 us behind, then A 5 us behind
     - ``SKEW`` = 0 both times
     - 0x406 (+1,030) and 0xfffffdfd (-515)
   * - a SPI write begun in ``rst_n``, request 3 ns after the select at the
       core, 39 phases of the last edge
     - written in 12 of 39 phases (39 of 39 with the request one core
       period late)
     - ``SSRC_B`` keeps its reset value in every phase

The unmended RTL failed ``+test=sequence`` with 19 errors, all in the new
sections, and each mend taken out alone failed only its own section (the
copy count also shows in the tolerance section). The mended RTL passes
every run.

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
checks pass on the RTL of b9fc590 in both configurations. Of the frozen
configuration's mutants, 12 (an almost-full threshold) and 94 (a FIFO head
flag never reset, 91 in bench-1) survive as before, 14 (a synchronizer
stage never reset) survives with its proof undecided in its time, 5 is set
aside (one SRAM address bit inverted) and 99 is equivalent. Mutant 110 was
new in the draw and survived: bit 14 of the activity timer's count stuck at
0, which makes a path inactive after 107,696 core cycles (about 1.05 ms)
instead of 206,000. ``+test=frame_pulse`` now reads ``STATUS`` 2 us before
and after each path's limit in a quiet stretch that the run already had, and
``IRQ_STATUS`` after path A's: the mutant fails there with three errors
(``STATUS`` 0x2 where 0x6 was expected), and the RTL passes. A change of the
limit by less than about 2 us still passes. The ECO configuration keeps 12,
14 and 93 (the same head flag) as survivors.
The merge's bounded proof (``formal/latency.sby``) passes to depth 24 on
the frozen merge and fails at step 20 on the unmended one.

Not run: gate-level simulation, equivalence and timing of the mended RTL,
which need the layout run.

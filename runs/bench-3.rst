bench-3: SKEW when a second copy is tagged just before its commit
=================================================================

The merge counted in ``DUPLICATE`` a copy tagged in the last cycles before
the commit of its number (``unseen_a``, ``unseen_b``), but loaded ``SKEW``
only when its lookup had found both copies or when a filter had counted the
copy. Commit e63518a loads ``SKEW`` in the cycle after such a commit from
the two tags of the committed slot. ``+test=sequence`` (the model's
``merge_rules``) gained a sweep at 43b4c49: after a marker number with path
B 600 core cycles behind, which sets ``SKEW`` to 600, one number with path B
d core cycles behind, for d = 0 to 24, each sent after the one before was
played, and ``SKEW`` read after each.

The bench was built and run as sign-off builds it (Verilator with
``--timing``), with the cases of 43b4c49 and the RTL of 56adaca (before the
mend) or e63518a (with it), in the frozen configuration and with
``eco/stale_filter.patch`` applied.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=sequence``
   * - frozen, 56adaca
     - 3 errors: ``SKEW`` 600, 601 and 600 after the trails of 1, 2 and 4
       core cycles (the marker's value)
   * - patched, 56adaca
     - the same 3 errors
   * - frozen, e63518a
     - pass; ``SKEW`` reads 1, 1, 2, 4, 4, 5, 7, 7, 8, 10, 11, 11, 13, 13,
       13, 15, 16, 17, 18, 19, 20, 21, 21, 23 and 24 after the trails of 0
       to 24, each marker 599 to 601

The reference model had left such a copy held in its window, uncounted,
so in two of its four corners it expected the marker's value for some
trails (the checks then spanned 0 to 603) and an ``OVERWRITE`` of a later
packet in that slot. It now counts the copy in ``DUPLICATE`` at the play
and records the skew from both stamps; the checks of the sweep are the trail
within three cycles. Only ``sequence.hex`` changed on regeneration.

Sign-off's checks on the RTL of e63518a with the cases of 43b4c49:

- frozen configuration: ``lock``, ``design``, ``bench`` (18 of 18),
  ``coverage`` and ``mutants`` pass; survivors 12, 14 and 94 and set-aside
  5, as in bench-2
- ECO configuration (``make eco-rtl``): ``design``, ``bench`` (19 of 19),
  ``coverage`` and ``mutants`` pass; survivors 12, 14 and 93, as before
- ``make eco-equiv`` passes (the patch's ``oc_rx_filter`` and ``oc_regs``
  equal those of the reference patch)
- the merge's bounded proof passes to depth 24 on the frozen merge
  (``formal/latency.sby``, 23 min) and on the patched one (``make
  eco-formal``'s task, 31 min)

Not run here: gate-level simulation, equivalence and timing of this RTL,
which the layout run (route-14) gives.

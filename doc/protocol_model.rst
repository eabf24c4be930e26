Protocol models of the merge
============================

The ownership and ordering rules of the reorder windows and the merge are
checked with two Murphi models in ``model/protocol/``, before the merge RTL is
written. ``merge_messages.m`` treats each packet as a message and each step of
a filter or the merge as one atomic action. ``merge_pipeline.m`` steps one
path's window and the merge's read stream one core cycle at a time. Both are
built with rumur and run by ``make`` in ``model/protocol/``, which fails when
either model reports an error or does not finish within 300 s. ``make faults``
seeds each fault listed under Fault runs into a copy of a model and fails
unless the model reports it.

The rules come from the chapter Interface (Receive-path rules, The merge,
Restart, Order of simultaneous requests) and from the chapter Specification
(Read and write pipeline, Unit interfaces). The decisions below complete them
and are part of the specification.

Message model
-------------

Two paths each have a filter and a window of ``SLOTS`` = 2 slots. Sequence
numbers are taken modulo 8, so a packet ahead of ``NEXT_SEQ`` by 0 to 3 is in
range, by -2 or -1 behind, and by -4 or -3 out of range. The network of each
path may deliver any number at any time, which covers loss, duplication,
reordering, skew and sequence jumps at once.

A filter judges a packet in one step (in range, behind, out of range, or
accepted while the merge is not synchronized) and writes its tag in a later
one. Its words are being written in between, while other actions go on. The merge
plays, declares a number lost, or issues the last read of the packet in play,
each as one step. Two further steps stand for the timers: a path may become
inactive at any time, and any held tag ahead of ``NEXT_SEQ`` may trigger a
loss at any time, as an aged tag would.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Check
   * - slot written while held or read
     - invariant
     - a filter never writes a slot whose tag is valid or whose packet is in play
   * - read without a tag
     - invariant
     - the slot in play keeps its tag until its last read
   * - one packet in play
     - invariant
     - the merge is busy while, and only while, a slot is in play
   * - held tag outside the window
     - invariant
     - every held tag is in range of ``NEXT_SEQ``, and none is held while the
       merge is not synchronized
   * - tag written over a held packet
     - assertion
     - a tag write finds its slot free
   * - merge advances
     - liveness
     - from every state the merge can still play or declare a loss, also in
       a drought in which the networks deliver only numbers within -2 to 3 of
       ``NEXT_SEQ`` and never ``NEXT_SEQ`` itself

Data and order follow from these checks. A slot's words are written only by
the packet that later writes its tag, so the packet played for s is a copy of
s. ``NEXT_SEQ`` moves only by one, on a play or a loss, and no tag outside the
window survives, so a number is played or declared lost once between two
restarts.

Pipeline model
--------------

The model holds one path's filter write port, its window with four macros and
two slot tags, and the merge's read stream, all updated once per core cycle.
Packets are 4 to 7 words long, so every residue of the length modulo 4 occurs.
In each cycle the environment chooses whether a FIFO word is ready, the number
and length of a new packet (in range of ``NEXT_SEQ``), whether the line buffer
has room, whether a loss is due and whether a restart flushes the tags.

The timing follows Read and write pipeline. A read that the merge drives in
cycle t is loaded into the macro's pin registers at the end of t and executed
at the end of t + 1. A write granted in cycle t takes the same path. The
merge looks up the tag of ``NEXT_SEQ`` in the cycle before its first read and
in the cycle of the last read of the packet before, so packets are read back
to back. The last read marks the slot free from the next cycle, and the free
pulse clears the tag in that cycle.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Check
   * - write lands on a word still to be read
     - assertion
     - at the macro, a write never meets a word of a committed packet that
       has not been read yet
   * - read and write in one macro
     - assertion
     - the pin registers of one macro carry one access a cycle
   * - write waited too long
     - assertion
     - a write request waits at most two cycles for its grant
   * - read of a word that is not next
     - assertion
     - a packet's words reach the macros in order, one a cycle, without a gap
   * - committed slot still being read
     - assertion
     - the merge never commits to a packet whose slot is still being read
   * - tag written over a held packet, tag write and free in one slot
     - assertion
     - a tag write finds its slot free and never meets the free pulse
   * - held tag outside the window, filter writes a slot in use
     - invariant
     - as in the message model

The merge decides only on the tags as registered, so a tag written in cycle t
is seen from t + 1.

Results
-------

Both models were run with rumur 2025.02.02 on two threads, compiled with
``cc -O2 -mcx16 -pthread``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``merge_messages.m``
     - 4,806,358
     - 56,393,679
     - 142 s
     - no error found
   * - ``merge_pipeline.m``
     - 122,384
     - 5,136,096
     - 13 s
     - no error found

Decisions
---------

These rules were settled while writing the models. The models check the
design with every one of them in place.

#. A tag is kept only when its packet is still in range of ``NEXT_SEQ``
   (ahead by 0 to 2 x ``SLOTS`` - 1) in the cycle of the tag write, or when
   the merge is not synchronized. Otherwise the packet is counted in
   ``DUPLICATE`` when its number was played and lies at most ``SLOTS`` behind,
   and in ``LATE`` otherwise. This covers a packet accepted while the merge
   was not synchronized and then overtaken by the other path's first tag.
#. While the merge is not synchronized, a packet is accepted only into a free
   slot. Otherwise it is dropped and counted in ``OVERWRITE``.
#. A restart frees every tag except that of the packet in play. Its slot is
   freed in the cycle after its last read, as in normal play. The packet that
   restarts the merge is judged against its slot after the restart.
#. A tag is used up when the merge commits to its packet. From the next cycle
   it no longer matches ``NEXT_SEQ``, and its slot stays busy until the last
   read has been issued.
#. A filter writes no tag in a cycle in which the merge may commit or declare
   a loss (``tag_hold``), so a tag write and a loss never meet in one cycle.
   A withheld packet is judged again, and is counted in ``LATE`` if its number
   was declared lost.
#. ``NEXT_SEQ`` advances in the cycle in which the merge commits to a packet
   (the cycle of ``lb_alloc``), not at its last read. A copy of that number
   judged during the read is therefore behind and counted in ``DUPLICATE``.
#. A packet counts as accepted for the loss rule once its tag has been
   written. A packet ahead by ``SLOTS`` or more that is still being written
   does not yet cause a loss.
#. While the merge is not synchronized, the first tag write sets
   ``NEXT_SEQ``. When both filters write a tag in the same cycle, path A's
   sets it, and path B's tag is freed before the merge's first lookup, and
   the packet counted only in ``PACKETS``, unless it is in range of path A's
   number.
#. The copy that is not played is freed in the cycle after the commit, and
   the played slot in the cycle after its last read. Both can fall on one path
   in one cycle, when a packet of path A ends in the cycle in which path B's
   copy of the next number is committed. The window's free input therefore
   takes a mask of slots (``free[SLOTS-1:0]``) in place of ``free`` and
   ``free_slot``. This case was found while the models were written, and
   neither model checks it.

Directed bench cases
--------------------

Cases 1 to 5 come from counterexamples that the models gave against the
rules as they stood before the decisions above. Case 6 is the trace that the
pipeline model gives when the bound on a write's wait is tightened to one
cycle. Numbers are given relative to a first number n, and k is a slot.

#. Restart during play. Path A holds and plays n, a packet of 256 words in
   slot k. Path B has been silent for 2 ms. During the read, path A delivers
   four numbers m to m + 3 out of range, and then m + j with
   (m + j) mod ``SLOTS`` = k and 0 < j < 2 x ``SLOTS``, before the last read
   of n. Expected: n reaches the line buffer intact, ``DISCONTINUITY`` counts
   one, and the packet for slot k is written only after the last read of n
   (or dropped and counted in ``OVERWRITE`` if it arrives before).
#. Restart packet for the slot in play. As case 1, but the packet m + 3
   that completes the run falls in slot k. Expected: it is dropped and counted
   in ``OVERWRITE``, ``DISCONTINUITY`` counts one, n is played intact and the
   new sequence starts with m + 4.
#. Two first packets far apart. After reset, path A delivers n and path B
   delivers n + 2^31 so that both are accepted while the merge is not
   synchronized, and path A's last word comes first. Expected: ``NEXT_SEQ``
   follows n, path B counts one ``LATE``, path B's slot of n + 2^31 is free
   again, and ``LOST`` stays 0 while the stream goes on.
#. Tag write in the cycle of a loss. ``NEXT_SEQ`` is n, path B holds n + 1
   and its tag has aged. Path A writes the last word of n in the cycle in which
   the loss of n would be declared. Expected: the tag write waits a cycle
   for ``tag_hold``, n is declared lost, ``LOST`` counts one and path A counts
   one ``LATE``.
#. Restart back onto the number in play. Path A plays n from slot k, a
   packet of 256 words, and path B has delivered nothing for 2 ms. During the
   read, path A delivers four out-of-range numbers that restart the merge, and
   then path B delivers n as the first packet of the new sequence. Expected:
   slot k of path A is read once, path B's n is played next, and
   ``DISCONTINUITY`` counts one.
#. Write behind two reads of one macro (finding R11). Path A holds packets
   of 5 and 5 words that are played back to back, and path A's filter asks
   to write a word to macro 0 in the cycle of the last read of the first
   packet. Expected: the write is granted two cycles later and no FIFO word
   is lost.

Fault runs
----------

``make faults`` applies each fault below to a copy of a model. Every one was
reported by the model, in 131 s for all eight.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Reported
     - Case
   * - a restart frees the slot in play
     - messages
     - slot written while held or read
     - 1
   * - an unsynchronized filter accepts into a busy slot
     - messages
     - slot written while held or read
     - 2
   * - a tag is kept unless behind (numbers modulo 16)
     - messages
     - held tag outside the window
     - 3
   * - the merge never declares a loss
     - messages
     - merge advances
     -
   * - the hold leaves out the loss, so a tag is written beside a loss of ``NEXT_SEQ``
     - pipeline
     - held tag outside the window
     - 4
   * - the tag in play still matches ``NEXT_SEQ``
     - pipeline
     - committed slot still being read
     - 5
   * - a slot is free at the commit instead of after the last read
     - pipeline
     - filter writes a slot in use
     -
   * - a write may wait one cycle only
     - pipeline
     - write waited too long
     - 6

Stale-packet ECO
----------------

The stale-packet filter (Interface, Stale packets) drops a packet at the
filter's decision, before the packet takes a slot or writes a tag, and its
frame register is loaded from the read pipeline without touching a tag or a
slot. In the message model such a drop is the step of a packet that the
network never delivers, except that the packet still counts for its path's
activity and its run, which the model already lets change at any time. The
stale packet that restarts the merge is accepted as before. The ECO therefore
changes no ownership, data or order rule of either model, and the models were
not changed or run again for it. The hazard of a played timestamp far ahead of
the stream, after which every packet is stale until a restart, depends on
timestamps, which the models leave out. It is covered by the bench run
``stale``.

What the models leave out
-------------------------

The message model takes numbers modulo 8, so a restart needs a run of two
out-of-range packets instead of four (only two numbers are out of range at
this size). A run of an earlier form of the model, without the drought, with
numbers modulo 16 and a run of four did not finish within 300 s, so the
restart rule is checked only with the shorter run. The message model also
leaves out the counters, the history bits that tell ``DUPLICATE`` from
``LATE`` for a packet behind, the arrival stamps and the choice between two
held copies (either may be played), the line buffer (it may hold a packet
back for any time) and the packet contents. Tag writes of both paths never
fall into one step, so decision 8 is not checked.

The pipeline model holds one path, so a second path's frees and the mask of
decision 9 are not checked. It leaves out the header check, the judge of a
packet that is not in range (such a packet touches no slot), the FIFO, the
data path after the macros and the unsynchronized phase after a restart,
which it replaces by a jump of ``NEXT_SEQ`` by 4 or 5. At ``SLOTS`` = 2 at
most two packets are held, so the two-cycle bound on a write holds even for
one-word packets. The bound relies on the minimum accepted packet of 26 bytes
(four words) at every larger ``SLOTS``, which the model does not show.

Neither model covers the path reset, the 2 ms activity timer as a time (a path
may turn inactive at any moment) or ``video_reset``.

===============
Protocol models
===============

The slot protocol and the slice pipeline that carries it are checked with two small Murphi models
in ``model/``, written before the slot pipeline's RTL. ``make model`` generates a verifier from each
with Rumur, compiles it and runs it, and fails unless the verifier reports no error after a full
exploration. ``make model-fault`` runs one faulty variant of each model, made by an edit at build
time, and fails unless each variant reports its expected error. Neither target is part of CI. Both
need the Debian package ``rumur`` and a C compiler, and neither installs anything.

Slot protocol
=============

``model/slot_protocol.m`` models the slots of one slice as messages: contributions arrive at a
slot, the scanner queues check ops, and a slot posts completions to the host. Each message executes
atomically against the slot by the execute rules and the check op rules of the plan (Plan, sections
Execute rules and Ageing and the scanner), including the fix of finding C2 of the design review: an
abandoned slot is written DONE with a fresh stamp.

The model is at the smallest size at which contributions collide on a slot:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - slice
     - why this size
   * - slots
     - 2
     - 512
     - one slot can sit idle while its group works on the other (finding R5 of the design review)
   * - ports, group size
     - 2, 2
     - 64, 1 to 64
     - a slot can be partial, full, or receive a duplicate
   * - groups
     - 2
     - 1,024
     - the second group conflicts with an OPEN slot and takes a DONE one over
   * - epoch
     - 3 bits
     - 8 bits
     - newer when (e - f) mod 8 lies in 1 to 3, a distance of 4 counts as older, and epochs wrap
   * - stamp and tick
     - 1 bit, ``age_limit`` 1
     - 8 bits, up to 192
     - a restamped DONE slot is still young for one tick, and an idle DONE slot ages out

The second group runs one fixed epoch, since it exists only to conflict and to take slots over. The
scanner may visit the slots in any order, but no tick passes before it has seen every slot, and a
queued check op executes before the next tick (it waits at most 64 cycles and a tick is at least
1,024). This is the plan's lap bound at model scale.

The senders follow these rules, which the specification has to state in its own terms:

- A contribution carries the group's current epoch, or the previous one during the tick in which
  the group advanced.
- The group advances at most once a tick.
- A contribution of an epoch that its slot has already posted arrives within ``age_limit`` ticks
  of that posting, and before the slot posts for another group or epoch.

Ports may resend any contribution inside these rules, so duplicates, late and stale contributions
all occur.

Checks
------

- Ownership: a FREE slot has no group, epoch, count or stamp, and an OPEN or DONE slot has all of
  them.
- Data: the bitmap equals the set of ports accepted since the slot was armed, and the count is its
  population. An OPEN slot is below the group size.
- Order: a completion of kind 0 is posted only by the contribution that brought the count to the
  group size, an abandoned completion never carries a full bitmap, and no completion is posted twice
  for one group, slot and epoch (this includes a straggler after an abandonment).
- Unexpected messages: a check op that finds a FREE slot is an error, since only a check op frees a
  slot and the scanner queues one at a time. The group's newest epoch dropped as slot stale is an
  error (finding R5).
- Ageing: no slot meets a third tick edge after its last accepted contribution without having
  returned to FREE, and from every state both slots can return to FREE.
- No deadlock, in Rumur's default (stuttering) sense.

Cover points confirm that the run reaches every execute rule outcome (arm, re-arm of an OPEN and of
a DONE slot, takeover, conflict, duplicate, late, stale on OPEN and on DONE), a completion, an
abandoned completion, a late drop after an abandonment, the return of an idle DONE slot to FREE,
check ops that find their slot refreshed, and the wrap of the epoch. A cover point that is never hit
fails the run.

Slice pipeline
==============

``model/slice_pipeline.m`` models one slice cycle by cycle, with the stages, stalls and bypasses of
the plan (Plan, section Slice pipeline) and no others:

- the sender with four request credits, the top's request register, and the request FIFO of four
  entries, bypassed when empty, returning a credit when an entry or a bypassed request enters S0
- S0 to S4 with the bank read captured at the end of S0, the read data registered in S1 and S2, and
  S4's write at the end of S4, where a read at the same edge sees the old word
- the forwarding selects registered in S2 from slot compares, and S3 taking the youngest of S4 and
  three held results, or else the read data
- the completion queue (2 entries), its credits to the top's completion FIFO, and the registered
  hold, set when the queue will be full after the current cycle, which freezes every stage, the
  macro read data and the FIFO pop for the next cycle
- the scanner, which reads the bank in a cycle when S0 is empty, registers the raw word, and then
  may queue one check op, with the forced stall of the request FIFO when the scanner or the queued
  check op has waited too long

The size is one bank with two rows, so that back-to-back ops to one slot and to different slots
both occur, a completion queue of two, and a forced stall after one cycle of waiting instead of 64.
Slot contents are abstracted: a slot value is named by the op that wrote it last, by that op's
position in S4 or the held results, or as older than the window. The execute rules are not repeated
here, so whether an op posts a completion and whether the scanner finds a word aged are free choices
each cycle. The slot of a request is chosen when it enters S0, which allows the same behaviours as
choosing it at the sender, since nothing before S0 reads it. Credit returns from the top and to the
sender come after any delay of a cycle or more.

Checks
------

- Data: the value S3 uses equals the slot value that executing the ops one at a time in order
  would give.
- Requests: request credits are conserved (sender, request register, FIFO and returning credits add
  up to four), the FIFO never overflows, and from every state all sent requests can reach S0. The
  FIFO is modelled by its count, so "exactly once" rests on this conservation.
- Completions: no completion is pushed into a full queue, completion credits are conserved, and the
  queue never holds more than its depth.
- Scanner: it reads the bank within one cycle of its forced stall, a queued check op enters S0
  within one cycle of its own, and from every state the scanner can read again.
- No deadlock, in Rumur's default sense.

Cover points confirm that S3 takes each of its five sources, that a request bypasses the FIFO, that
the FIFO fills, that each forced stall happens with requests waiting, and that the hold meets an op
in S3 and an arriving request.

Results
=======

Both models pass. The figures are from one run of ``make model`` with ``THREADS=4`` on the models as
committed with this note (Rumur 2025.02.02). The run times are the verifiers' own.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - slot protocol
     - 368,044
     - 3,742,124
     - 47 s
     - no error, full exploration, every cover point hit
   * - slice pipeline
     - 531,351
     - 9,125,880
     - 66 s
     - no error, full exploration, every cover point hit

Most of the run time is Rumur's liveness pass. ``make model-fault`` gives:

.. list-table::
   :header-rows: 1

   * - variant
     - edit
     - reported error
   * - ``slice_pipeline.window``
     - forwarding window cut to three results (no select of the third held result)
     - S3 used a value other than the slot's, with a second op to the same slot four cycles behind
       the first
   * - ``slot_protocol.stamp``
     - no fresh stamp when an abandoned slot is written DONE
     - completion posted twice for one group, slot and epoch

While the sender rules were being settled, five more variants failed as expected, and they are not
kept as targets:

- without the return of an aged DONE slot to FREE, the ageing bound fails
- with an ageing bound of one tick edge, the bound fails
- with unlimited epoch advance, or with stragglers allowed for two ticks after an advance, the
  group's newest epoch is dropped as slot stale
- with contributions of a posted epoch allowed after ``age_limit`` ticks, a completion is posted
  twice for one group, slot and epoch

What the models found
=====================

Each of these was a counterexample of the protocol model before its sender rules were fixed, and
each is a case of the testbench.

- Overlapping windows. A DONE slot taken over by another group forgets the first group's epoch, so
  a resend of an epoch that already completed re-arms the slot and completes it a second time with
  the same group, slot and epoch.
- Late contribution after the slot is freed. A DONE slot, completed or abandoned, ages out to FREE
  once it is ``age_limit`` ticks old (an abandoned slot is restamped, so it stays DONE for
  ``age_limit`` ticks after the abandonment). A contribution of its epoch that arrives later arms
  the slot again, and the slot posts a second completion for the same group, slot and epoch:
  complete if the rest of the group resends too, abandoned otherwise.
- The epoch bound. A slot keeps its epoch until it ages out (``age_limit`` ticks and a lap after its
  last accepted contribution) and then, restamped, for another ``age_limit`` ticks and a lap. A
  contribution of an older epoch that arms a FREE slot pins that epoch for the same time. The bound
  of Plan, section Bounds must therefore cover 2 x (``age_limit`` ticks + one lap), and it must
  bound the span of the epochs that reach the slices, not only the group's advance.

The specification should also state these, which the models had to decide:

- A re-arm on a newer epoch discards the partial bitmap with no completion and no drop count, so the
  scoreboard's balance of accepted contributions must count such discards.
- S0 is loaded, in order of priority, with a check op that has waited its limit, a bubble for a
  scanner that has waited its limit, the head of the request FIFO, an arriving request that bypasses
  the empty FIFO, and a queued check op.
- The forced-stall counters count only cycles without hold, and the scanner's counter counts only
  while it has neither a registered word nor a queued check op.
- A bypassed request returns its credit when it enters S0, like a popped entry.
- The completion queue keeps sending to the top during a hold.
- A check op always writes its slot, so it is a forwarding source like any other op.

The pipeline model found no error in the pipeline as planned.

What they leave out
===================

- Group sizes other than 2, group size 1 (finding R2) among them, and more than two ports.
- SEC-DED. Uncorrectable words and scrubs of nonzero syndromes are not modelled, so the model never
  queues a check op for a FREE slot.
- More than one bank and the scanner's turn between banks. With one bank the scanner reads only when
  S0 is empty.
- The 64-cycle stall limits, which are one cycle here, and a lap longer than one tick. A hold long
  enough to stop the scanner for many ticks is outside both models, which assume the lap bound.
- Slot contents in the pipeline model, where completions, ageing and check outcomes are free choices.
  Writes older than the forwarding window are not told apart, which is sound because every such
  write lands before the read that follows it.
- Reset, clear, BIST, isolation and power-down, the lanes, the group table and the merge.
- The second group's epoch advance. It runs one epoch.

=======================
aqaba-agg specification
=======================

aqaba-agg is the reduction slot engine of the collective switch, and the switch carries two of them.
Contributions arrive from the ingress pipelines on four 48-bit valid/ready streams. The top looks up
each contribution's group in a group table, finds the group's slot window, and steers the contribution
by slot to one of four identical slices. A slice keeps a contributor bitmap for each of its 512 slots
and posts a completion when a slot has heard from every member of its group. The top merges the
completions onto one 96-bit valid/ready stream and counts drops in AXI4-Lite registers.

The block is built in ASAP7 for 1.1 GHz (release 1.3); release 1.2 is the 1.0 GHz grade. The four slices are hardened partitions on the switchable
rail VDD_AGG, which the board turns off in products that run no reduction. The top, its four group
tables and a 544-bit bus that passes through the block stay on VDD.

What is seen at the ports and registers, the formats included, is specified in Interface. How the
block is clocked, reset, powered and tested in the chip is given in Integration notes.

Levels
======

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - rail
     - macros
     - planned cells
     - synthesized cells
   * - slice
     - ``agg_slice``
     - ``u_slice0`` to ``u_slice3``
     - VDD_AGG
     - eight ``fakeregfile_128x64`` (1R1W)
     - 20,000 each
     - 12,401 each, macros included
   * - top
     - ``aqaba_agg``
     - 
     - VDD
     - four ``fakeram_256x128`` (single port)
     - 17,000
     - 18,929 besides macros and slices

The synthesized counts are those of the RTL with ``CQ_DEPTH`` = 16 and six completion credits, from
the synthesis recorded in Constraints, section Synthesis and the completion queue depth. With a
quarter added for scan, taps, hold buffers and the clock tree we expect about 15,500 placed cells in
each slice and 85,700 in all, against the planned 97,000. The design is therefore smaller than
planned. The planned counts were estimated by hand before synthesis, and no logic is added to reach
a size. The block has 36 macros.

The completion queue depth ``CQ_DEPTH`` is a constant of the package ``agg_pkg``, since a hardened block
is instantiated without parameter overrides. It may lie anywhere from 4 to 16, and it is 16. Every
allowed depth falls short of the planned 20,000 cells in each slice, so we take the largest, which
comes nearest. Throughput does not depend on it (see Throughput).

Modes are ``func`` and ``shift``. Clocks are ``core_clk``, ``cfg_clk`` with its forwarded copy
``cfg_clk_out``, and ``bus_clk``.

Units
=====

Top units
---------

``agg_ingress`` (four lanes)
   A skid buffer takes the lane's stream. The lane reads its own table copy, selects the 32-bit entry,
   computes the slot and applies the lane drop rules (see Slot rules). The selected entry and slot go
   into a two-entry lookup buffer. A table read is issued only if the buffer will have room at the
   next edge, counting the read in flight and this cycle's grant, so a stalled lane never depends on
   the macro's read data holding.

``agg_group_table``
   Four copies of the 1,024-group table, each one ``fakeram_256x128`` behind ``agg_sram_sp_256x128``
   (see Group table).

``agg_steer``
   A 4x4 crossbar with a round-robin arbiter for each slice and a request register at each slice
   boundary. A lane is granted a slice only while the top holds a credit for that slice's request
   FIFO, and never while that slice's data clamps are closed.

``agg_completion_merge``
   A six-entry completion FIFO for each slice, bypassed when empty, which returns a credit to the
   slice for each entry popped. Each completion and drop event from a slice first passes two
   qualification stages (see Power domains and the sequencer). A round-robin merge then writes the
   source slice number into slot bits [1:0] and loads the output stage (see Output stage).

``agg_clamp``
   AND gates on VDD on every slice output, in two groups (see Power domains and the sequencer).

``agg_power_sequencer``
   Isolates, waits for power-good, resets and clears the slices before it opens the data clamps.

``agg_age_timer``
   The 8-bit tick counter ``age_now`` and the core side's copy of ``age_limit`` (see Ageing and the
   scanner).

``agg_counters``
   32-bit wrapping counters on ``core_clk``. Each registers its events first and then adds them, at
   most four a cycle.

``agg_axi_regs``
   The AXI4-Lite slave on ``cfg_clk``, the configuration registers and the table window.

``agg_bist_control`` and ``agg_table_bist``
   The memory test of the slices and the tables, started over AXI (see Test).

``agg_bus_pipe``
   Exactly two register stages on ``bus_clk`` between ``bus_in`` and ``bus_out``, with no reset and no
   other logic.

Wrappers and small units
   ``agg_sram_sp_256x128``, ``agg_sram_1r1w_128x64``, ``agg_clock_gate`` (the ICG with test enable),
   ``agg_sync`` (two-flop synchronizer), ``agg_reset_control`` (the reset synchronizers) and
   ``agg_clock_divider`` (the clock gate that makes ``cfg_clk``).

Slice units
-----------

A slice holds 512 slots in four banks (``agg_slot_banks``). A bank is two ``fakeregfile_128x64`` macros
behind ``agg_sram_1r1w_128x64``, one for each half of the slot word. Each half carries 57 data bits and
a (64,57) SEC-DED code, encoded by ``agg_secded_enc`` and decoded by ``agg_secded_dec`` (see Interface,
section Slot word).

``agg_request_fifo``
   Four entries ahead of S0, bypassed when empty (see Slice boundary).

``agg_slot_pipe``
   The read-modify-write pipeline, one op a cycle (see Slice pipeline).

``agg_scanner``
   Walks the banks and queues check ops for aged or damaged slots (see Ageing and the scanner).

``agg_completion_queue``
   ``CQ_DEPTH`` entries of 96 bits, sent while the slice holds a completion credit.

``agg_slot_clear``
   Writes FREE to all 512 slots after reset and after BIST, one row of all four banks a cycle in 128
   cycles, then raises ``clear_done``.

``agg_slice_bist``
   March test of the slice's eight macros, with a fail bit for each (see Test).

Formats
=======

The contribution, group entry, completion and slot word are specified bit by bit in Interface,
section Formats. Two rules on them matter throughout.

- The slot of a contribution is ``(window_base + (sequence mod 2^window_log2)) mod 2048``, with a
  ``window_log2`` above 11 read as 11. Slot bits [1:0] pick the slice, bits [3:2] the bank and bits
  [10:4] the row, so consecutive sequences of a group spread over the slices.
- Epochs are 8-bit serial numbers. Epoch e is newer than f when (e - f) mod 256 lies in 1 to 127.
  It is older when the distance lies in 128 to 255, so a distance of exactly 128 counts as older.

Group table
===========

Each lane reads its own copy of the table. Group g is held in bits [32k+31:32k] of word g / 4 of
every copy, with k = g mod 4.

- An AXI table write reads the word from copy 0 at one table edge and writes the merged word to all
  four copies at the next, so it takes two lookup cycles from every lane.
- An AXI table read reads copy 0 and takes one lookup cycle from every lane.
- Table accesses wait while the table clear or BIST runs, and BIST goes ahead of a waiting access.
  A configuration reset withdraws a waiting access, which is then not made.
- After a core reset and after BIST the controller writes zeros to all 256 words of every copy in
  parallel, which takes 256 cycles and marks every group invalid. ``STATUS.table_clear_busy`` covers
  this clear only.

Slot rules
==========

Lane drops
----------

A lane drops a contribution before it reaches a slice, and counts it, by these rules in order:

#. The entry's ``valid`` bit is 0: unknown group.
#. ``floor_enable`` is 1 and (epoch - ``epoch_floor``) mod 256 lies in 128 to 255: floor stale.

Execute rules
-------------

A contribution of group g, epoch e and port p, with group size n = ``size_minus_one`` + 1, executes
in S3 against its slot as follows. Arming writes state OPEN, group g, epoch e, bitmap {p} and count 1.

.. list-table::
   :header-rows: 1

   * - slot read in S3
     - outcome
   * - uncorrectable
     - write FREE, drop as uncorrectable
   * - FREE (or the unused state code 3)
     - arm
   * - DONE with another group
     - arm
   * - OPEN with another group
     - drop as conflict
   * - same group, e newer than the slot's epoch
     - re-arm, discarding the partial bitmap
   * - same group, e older
     - drop as slot stale
   * - OPEN, same group and epoch, bit p set
     - drop as duplicate
   * - OPEN, same group and epoch, bit p clear
     - set bit p, count + 1
   * - DONE, same group and epoch
     - drop as late

After every accepted update, arm and re-arm included, a count of at least n posts a completion of
kind 0 with the slot's bitmap and sets the slot DONE. A group of size 1 therefore completes on its
first contribution. Every accepted contribution writes the current tick into the slot's stamp. A
dropped contribution does not write its slot, except that an uncorrectable slot is written FREE. The
slice does not check that p belongs to the group. It counts distinct ports only.

A slot is uncorrectable only when S3 uses its read data. When a younger result is forwarded to S3,
the read data is not used, whatever its syndrome, and the forwarded word is written back.

A re-arm discards the partial bitmap with no completion and no drop count. Those contributions are
accepted and counted in neither a completion nor a drop counter (see Interface, section Accounting).

A slice gives its completions and drop events in the order in which their ops executed in S3.

Ageing and the scanner
----------------------

``age_now`` is an 8-bit tick counter in the top, advanced every ``2^age_shift`` core cycles and sent to
all four slices, so every slice ages alike. The top registers ``age_limit`` once on the core side,
and that copy holds 192 during the core reset. A
slice registers both at its pins and then registers the current tick together with its threshold, so
both take effect two cycles after the slice's pins, and every stamp takes the same delayed tick. The
age of a slot is (tick - stamp) mod 256, and a slot is aged when its age is at least ``age_limit``.
``age_shift`` lies in 10 to 15 and ``age_limit`` in 1 to 192 (see Interface, section Register map).

The scanner visits the banks in strict turn and reads one slot a cycle from the bank whose turn it
is, through that bank's read port. It does not read in a cycle of hold, nor when S0 reads the same
bank in that cycle. For a slot read in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - scanner
   * - t
     - read address to the bank
   * - t + 1
     - read data out of the macro, and the bank's row pointer moves on at the end of the cycle
   * - t + 2
     - raw word registered, both halves re-encoded to find a code error, age judged from the raw
       state and stamp
   * - t + 3
     - a flagged slot is in the check queue

A slot is flagged when either half has a code error (a nonzero syndrome or a parity error), and
when it is OPEN or DONE and aged. The check queue holds two ops, and every flagged slot enters it.

The scanner counts the cycles in which it could not read. After 64 of them it forces a scan stall,
which keeps S0 empty for one cycle so that the scanner reads. The head of the check queue enters S0
in a cycle in which no request is waiting. It goes ahead of the requests once it has waited 64
cycles, and at once while the second entry is taken. A hold stops the scanner whole: its reads,
the two stages behind them, the queue and both counters keep their state, so no op reaches the queue
in a cycle of hold. The scanner runs only in normal running, and reset, clear and BIST empty its
stages and the queue.

S0 is loaded in this order of priority:

#. nothing in a cycle of hold or of a forced scan stall
#. a forced check op: the queue's head once it has waited 64 cycles, or while the queue is full
#. the head of the request FIFO, or an arriving request that bypasses the empty FIFO
#. a queued check op

The queue never overflows. A flagged slot reaches the queue two cycles after its scanner read, and
a forced scan stall comes only after 64 cycles without a scanner read, so the cycle in which a
flagged slot arrives is never a stall, also when it arrives in the first cycle after a hold. A full
queue therefore loses its head to S0 in every cycle in which a slot can arrive. The assertion ``a_queue_room`` in ``agg_scanner`` checks
this in every bench run.

A check op executes in S3 on corrected and forwarded data, so it sees every contribution that reached
the slot before it. It always writes its slot, so it is a forwarding source like any other op:

.. list-table::
   :header-rows: 1

   * - slot read in S3 by a check op
     - outcome
   * - uncorrectable
     - write FREE, drop event of cause uncorrectable
   * - OPEN and aged
     - abandoned completion (kind 1) with the partial bitmap, write DONE with the current tick as stamp
   * - DONE and aged
     - write all zero (FREE), no completion
   * - anything else
     - write the corrected word back

Because an abandoned slot is stamped again, a late contribution to it is still dropped as late for a
full ``age_limit``. Because an aged DONE slot returns to FREE, an idle DONE slot does not block its
group once the group's epochs move on.

Every scanner read comes at most 65 cycles after the one before, outside a hold, and no slot is
read twice in a lap. A lap of all 512 slots therefore takes at most 512 x 65 = 33,280 cycles, also in
a burst of aged or damaged slots.

Sender rules
------------

The slot rules give one completion for each group, slot and epoch only if the ingress pipelines and
software keep these rules. The protocol model checks the slot rules under them, at its own scale
(see Protocol models).

- A contribution carries the current epoch of its group, or the previous one during the tick in
  which the group advanced.
- A group advances at most once a tick.
- A contribution of an epoch that its slot has already posted arrives within ``age_limit`` ticks of
  the posting.
- Contributions of one group that reach the slices within 2 x (``age_limit`` ticks + one lap) of
  each other differ by fewer than 128 epochs. In core cycles the span is
  2 x (``age_limit`` x ``2^age_shift`` + 33,280).
- The windows of live groups do not overlap.
- An enabled floor is advanced before the group's epochs reach 128 past it, since from there on
  every contribution of the group reads as older than the floor.

The span in the fourth rule is twice the time a slot keeps an epoch. An OPEN slot keeps it until it
ages out, up to ``age_limit`` ticks and a lap after its last accepted contribution. Restamped as DONE,
it keeps it for another ``age_limit`` ticks and a lap. A straggler of an older epoch that arms a FREE
slot holds that epoch for the same time, so the rule bounds every epoch that reaches the slices, not
only the group's advance. A contribution 128 or more epochs ahead of the slot's epoch reads as older
and is dropped as slot stale.

Outside the sender rules
------------------------

These outcomes follow from the slot rules when the sender rules are broken. The protocol model
showed both (see Protocol models).

- A DONE slot taken over by another group forgets the first group's epoch. A resend of an epoch that
  completed before the takeover arms the slot again and posts a second completion for the same group,
  slot and epoch. If the other group still holds the slot OPEN, the resend is dropped as conflict.
- A DONE slot, completed or abandoned, returns to FREE once it is aged. A contribution of its epoch
  that arrives later arms the slot again, and the slot posts a second completion for the same group,
  slot and epoch. It is of kind 0 if the rest of the group resends too, and abandoned otherwise.

Bounds
------

- A lap spans at most 33,280 / 1,024 = 32.5 tick periods, so a slot's age advances by at most 33
  between two visits. With ``age_limit`` at most 192 some visit sees an age from ``age_limit`` to 224,
  below the stamp's wrap at 256, so no aged slot escapes the scanner.
- With ``out_ready`` held high and the slice never held, an OPEN slot that gets no further
  contribution posts its abandoned completion within ``age_limit`` x ``2^age_shift`` + 33,280 + 128
  cycles of its last accepted contribution, also in a burst of aged or damaged slots while S0 takes
  a request every cycle. The 128 cycles cover the check op's wait and its path to ``out_valid``.

The lap counts cycles without hold, and one point is open, since neither model covers it. The hold
stops the scanner, so every cycle of hold lengthens the lap and the bounds above by one. A slice is
held while ``out_ready`` holds completions back, and also with ``out_ready`` high when other slices'
completions contend for the merge (two slices completing every contribution hold each about half
of their cycles). A lap of about (256 - ``age_limit`` - 33) ticks or more can let an aged slot's age
wrap below ``age_limit`` before its next visit, and the sender rules' span assumes a lap of 33,280
cycles.

Windows
-------

A group uses ``2^window_log2`` consecutive slots from ``window_base``, wrapping at 2048, so a window
ranges from one slot (``window_log2`` = 0) to all 2048 (11 and above). The table does not stop windows
from overlapping, but the windows of live groups must not overlap (see Sender rules). A contribution
that finds an OPEN slot of another group is dropped as conflict, and one that finds a DONE slot of
another group takes it over.

Slice pipeline
==============

``agg_slot_pipe`` takes one op a cycle: a contribution, a check op, or nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - op in the input register, read address to its bank
   * - S1
     - macro read and 4:1 bank select into a register (one cycle by architecture)
   * - S2
     - SEC-DED correction, forwarding selects decoded from slot compares
   * - S3
     - execute: forwarding mux, update, drop or completion decision (the single-cycle same-slot loop)
   * - S4
     - encode and write

A read can miss the results of the four ops ahead of it, three in flight and one written at the
same edge. S3 therefore takes the youngest of four forwarded results (S4 and three held results) or
the corrected read data. The selects are registered in S2, so the loop holds only a one-hot mux and
the update logic.

The hold is a registered copy of the completion queue's full flag. In every cycle that begins with
``CQ_DEPTH`` entries in the queue, no stage advances, no macro is read or written, the macro's read
data holds, and the completion or drop event in S4 waits. Requests still enter the request FIFO, and
the queue keeps sending to the top. Ops keep their distances, so forwarding is unchanged.

Bank macro clocks
-----------------

Each of the 16 clock pins of a slice's bank macros (``rclk`` and ``wclk`` of eight macros) has a clock
gate of its own (``agg_clock_gate``, the kit's ICG) beside the pin. A read gate opens for a cycle in
which its bank is read by the pipeline (S0 with its bank select), by the scanner or by BIST. A write
gate opens for a pipeline write to its bank (S4), a row of the slot clear or a BIST write. The gates'
enables are the same signals that drive the macros' ``ren_in`` and ``wen_in``, which stay connected,
so a gate that opens without a use changes nothing. Every gate's test enable is ``scan_en``, so the
gates are open in scan shift. In a held cycle no port is used and no macro pin is clocked.

Both clock pins of every macro used to toggle every cycle. In run 050 a slice drew 60.85 mW at the
workload, 53.8 mW of it in the macros: 5.5 mW of Liberty clock power each (1.345 pJ on each edge of
each clock pin) and the limits' 1.2 mW each. In a cycle of the workload at most six of the sixteen
pins are clocked: the pipeline's read bank, the scanner's read bank and the write bank, two macros
each. We therefore expect at most 6 x 2.69 = 16.1 mW of macro clock power, 25.7 mW in the macros
with the limits' share, and about 33 mW for the slice with the rest of its logic unchanged.

The enables are timed as clock gating checks at the gates, which are clocked ahead of the macros by
the gate's own delay. The pipeline's enable comes from the S0 register through the bank decode, and
the scanner's from its bank choice, which depends on S0's bank, so the scanner's enable is the longer
one. The clock tree builds the gated branches so that the macro pins stay balanced with the S1
registers that take the read data, which keeps both setup of the read path and hold at the macro
inputs as they were.

The tree is built without the gates. Each gate then stands beside its macro pin behind a buffer of
its own, since a gate cell alone drives the pin's 25 fF with 190 ps of slew at SS, near the macro's
limit. The gates of a bank share a feed buffer beside the tree three levels above the nearest
register leaf, so the gate and the pin buffer take the place of the levels they skip. In the
release layout the macro pins are clocked 5 to 17 ps (11 ps on average) after the S1 registers at
SS (186 ps against 197 ps). In run 055 the enables had +117.3 ps of setup
at SS and +119.8 ps of hold at FF (+130.3 ps of setup after placement), the slice had +69.6 ps of
setup and +8.7 ps of hold in both modes, and it drew 29.75 mW at the workload. That is below the
33 mW expected, because the scanner and the write do not use their ports in every cycle. The
release run gave the same 29.75 mW, 22.72 mW of it in the macros, with +76.3 ps of setup and
+7.3 ps of hold (run 066).

Slice boundary
--------------

The slice boundary runs on credits in both directions. Valid, data and credit are registered on both
sides. Both FIFOs are bypassed when empty. The hold and the check op act only behind the request
FIFO, so nothing in flight across the boundary is lost.

Requests
   A request reaches the slice's input register at edge 4. If the request FIFO is empty and S0 can
   take it, it goes to S0 in the same cycle, and otherwise into the FIFO. ``req_credit`` is a registered
   pulse in the cycle after a request enters S0, from the FIFO or by bypass. The FIFO is popped only in
   normal running, never in a cycle of hold, forced scan stall or forced check op, nor during reset,
   clear and BIST. A slice takes requests from the second edge after ``slice_rst_n`` rises. The top's
   credit counter for a slice resets to four and is held there while the data clamps are closed. A
   credit returned in a cycle can be spent in that cycle. The request credit loop is four cycles, so
   four credits let a slice take a request every cycle.

Completions
   A completion decided in S3 is in S4 from edge 8 and reaches the slice's output register at edge 9
   when the queue is empty and a credit is held. ``cpl_credit`` is registered at the slice's port,
   and a credit can be spent in the cycle it arrives. The slice starts with six completion credits,
   and the top holds a six-entry completion FIFO for each slice. The top returns one registered
   ``cpl_credit`` pulse for each entry popped.

We give the completion side six credits, where the request side has four, because the two
qualification stages lengthen its loop to six cycles: the slice's output register, the top's
completion register, the two qualification stages, the FIFO pop with its registered credit, and the
slice's port register. With four credits a slice could send only four completions in six cycles, and
a slice that completes every contribution ran at two thirds of a contribution a cycle.

Output stage
============

The merge loads the output register, which drives ``out_valid`` and ``out_data``. A skid register
behind it takes the merged completion in a cycle when ``out_valid`` is high and ``out_ready`` is low, and
the merge moves on whenever the skid register is empty. ``out_ready`` therefore steers only the output
stage and never reaches the FIFOs or the arbiter.

Latency
=======

Contribution to completion takes at most 13 core cycles without contention. We count the edges from
the last contribution's acceptance:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - last contribution accepted into the ingress register
   * - 1
     - table macro captures the address
   * - 2
     - entry selected, slot computed
   * - 3
     - request register at the slice boundary (top side)
   * - 4
     - slice input register, S0
   * - 5
     - bank macros capture the read address
   * - 6, 7
     - S1 and S2 registers
   * - 8
     - S3, completion pushed into the queue
   * - 9
     - slice output register
   * - 10
     - top's completion register
   * - 11, 12
     - the two qualification stages
   * - 13
     - merged into the output register, ``out_valid`` high

Each move from edge 10 on needs the synchronized power-good high and the data clamps open in the
cycle before. A drop event takes the same path and is counted at edge 14. This leaves no spare
cycle. The boundary FIFOs must be bypassed when empty, and the paths through the channels stay
single-cycle (about 125 um in 400 ps). ``+test=latency`` measures 13 cycles.

Throughput
==========

Each slice executes one op a cycle, so the block accepts up to four contributions a cycle. A slice
takes one contribution every cycle while it is offered one, except in these cycles:

- a cycle in which the scanner forces a stall or a check op takes the pipeline
- two lookup cycles on every lane for each AXI table write, and one for each table read
- cycles of hold, which occur only when a slice's completions come faster than the top takes them

The merge delivers at most one completion a cycle for the whole block, and none while ``out_ready`` is
low. With group sizes of four or more and ``out_ready`` high the completions keep up with the
contributions on average, and the completion queue only absorbs bursts. Its depth therefore does not
set the sustained throughput. The specification's target is 1,000 contributions per slice per
thousand cycles in ``+test=workload``. The bench measures:

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - per thousand cycles
   * - ``+test=workload``
     - every slice offered one contribution each cycle, bus toggling at random
     - 1,000 contributions per slice
   * - ``+test=boundary``
     - one slice completing every contribution, nothing else for the merge
     - 1,000 contributions
   * - ``+test=boundary``
     - two slices completing every contribution
     - 1,000 completions delivered
   * - ``+test=scanner``
     - every contribution in bank 0
     - 985 contributions per slice

With all traffic in one bank the scanner waits 64 cycles at that bank, reads it in the forced scan
stall, and then reads the three other banks in the next three cycles while requests flow. The stall
therefore takes one cycle in 68, and a slice runs at 67/68, which ``+test=scanner`` checks exactly.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
   * - ``core_clk``
     - port
     - 1.000 ns
     - 10 ns
   * - ``cfg_clk``
     - ``agg_clock_divider`` on ``core_clk``, forwarded as ``cfg_clk_out``
     - 2.000 ns
     - 10 ns, follows ``core_clk``
   * - ``bus_clk``
     - port, asynchronous to the others
     - 0.909 ns
     - 10 ns

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Setup is met at SS (0.63 V, 100 C)
and hold at SS and FF.

``cfg_clk`` is the output of a clock gate on ``core_clk`` whose enable is a phase flop toggling every
core cycle, so it pulses on alternate ``core_clk`` edges. In shift mode ``test_mode`` holds the gate
open, so ``cfg_clk`` follows ``core_clk``. Because ``cfg_clk`` is synchronous to ``core_clk``, paths between
the two are timed as ordinary single-cycle paths of 1 ns with no synchronizers. A signal that passes
between them is a level held for at least one ``cfg_clk`` period, and a table access uses a four-phase
request and acknowledge. ``bus_clk`` clocks only the two bus stages, and no path joins it to the other
clocks.

A reset of either domain alone leaves ``cfg_clk`` and ``cfg_clk_out`` running with their period of two ``core_clk`` cycles.
While both resets are asserted the divider holds its gate closed, so both clocks stop low:

- The gate closes one core cycle after the core logic enters reset or four cycles after the
  configuration reset reaches the core side, whichever is later. Before the clock stops, the
  configuration side has therefore seen the core reset on at least one ``cfg_clk`` edge, and its
  registers have taken their reset.
- The last pulse before the stop and the first after it are whole ``core_clk`` high phases, and two
  rises are never less than two ``core_clk`` periods apart.
- The clock restarts when either reset is released, with its first rise at most 8 ``core_clk`` edges
  after the pin is released.
- The two resets pass synchronizers and delays of different lengths, so a configuration reset
  released less than two core cycles before a core reset is asserted can also pause the clock once,
  although the pins are never low together. The pause ends as a restart does, with the first rise
  at most 8 ``core_clk`` edges after ``cfg_rst_n`` rises, and at most 4 ``core_clk`` periods after the
  rise before it. A core reset released before a configuration reset is asserted never pauses the
  clock.

These bounds count from the pin. A synchronizer takes a change at the first ``core_clk`` edge after
it or, when the change comes close to that edge, at the second. The stop follows the core pin from
the third edge after the edge that takes it and the configuration pin from the fourth, and the first
rise comes two edges after the stop ends. A released ``cfg_rst_n`` therefore restarts the clock at
the sixth edge after the edge that takes it, the seventh or eighth after the pin, and a released
``core_rst_n`` one edge sooner. In the pause, the stop lasts one cycle when the ``cfg_rst_n`` release
and the ``core_rst_n`` fall are taken at the same edge, and two when the release is taken one edge
later. The last rise before it comes at the edge where the stop begins or at the next, so two rises
are at most 4 periods apart, and 3 when both changes are taken at the same edge. In the other
order the core pin has left the stop before the configuration pin can enter it.

The stop is needed because the phase flop powers up unknown in four-state simulation, and only a
constant load while a reset is held makes it known. A gate held open would run the configuration
domain at the core rate, which no timing mode covers. At power-up both resets must therefore be
asserted together, with ``core_clk`` running, for at least 8 ``core_clk`` cycles. In a four-state
simulation the configuration registers are unknown until ``cfg_clk`` restarts, and the AXI outputs
are known from its second rise after the restart.

The core logic reads configuration registers (``power_down_request``, ``age_shift``, ``age_limit``). A
core reset that ends while a configuration reset is still untaken, as after a reset of both domains, is
therefore held on the AXI side until three core cycles after the last ``cfg_clk`` edge that takes the
configuration reset, and the core logic leaves it two cycles after that, as usual. The configuration
registers are then defined four cycles before the core logic first reads them. The core side keeps a
configuration reset pending until a ``cfg_clk`` edge after the pin's rise has taken it, so the hold
also applies to a core reset that ends less than five ``core_clk`` cycles after ``cfg_rst_n`` rises.
The hold does not reach the clock stop, which follows the two pins alone, so the clock restarts as
above.

Every register has a synchronous reset, since the ASAP7 scan flops have none. The two bus stages are
the exception and have no reset. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous pins, and both are
synchronized on ``core_clk`` by ``agg_sync``, because ``cfg_clk`` can be stopped. A configuration reset
is held on the core side until a ``cfg_clk`` edge has taken it into the register that resets the
configuration side. A configuration reset that is asserted and released while the clock is stopped
therefore reaches the configuration registers once the clock restarts. The configuration side
sees the core reset through ``core_reset_early``, the synchronized pin (with the hold below), which
is a ``core_clk`` signal and needs no ``cfg_clk`` edge. The core logic enters and leaves reset two core
cycles after it, so the AXI port accepts nothing while the core is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - ``core_clk``
     - Resets all core logic of the top: lanes, steering, merge, counters, tick counter, the tables'
       controller and the sequencer. The core side's copy of AGE_LIMIT, which the slices read, holds
       AGE_LIMIT's reset value (192) during the reset and follows the register after it. The
       sequencer closes both clamp groups and resets the slices. Once
       the reset ends, the tables and the slots are cleared again, so every table entry is lost.
       ``in*_ready`` stays low until both clears are done, about 261 cycles after ``core_rst_n`` is
       released, the table clear being the longer. A completion in the output register is lost. The
       configuration registers keep their values.
   * - ``cfg_rst_n``
     - ``cfg_clk``, synchronized on ``core_clk``
     - Resets the AXI slave and the configuration registers, so ``power_down_request``, ``age_shift``
       and ``age_limit`` return to their reset values. Counters, tables, slots and traffic go on. A
       table access that the core side has started completes there, and its response is dropped. One
       that still waits for the table clear or BIST is withdrawn and not made.
   * - slice reset
     - the slices, from the sequencer
     - Asserted by ``power_down_request`` (or a power-good loss) and released by the sequencer. The
       slices are isolated, reset and cleared. Contributions not yet in a slice are discarded, and
       the table contents are kept.
   * - none
     - ``bus_clk``
     - The bus stages hold data only.

No port accepts a transfer while the logic behind it is in reset. ``in*_ready`` is low during the core
reset, the clears and BIST, and while the data clamps are closed, from the fourth ``core_clk`` edge
after a fall of ``agg_power_good`` and the second after a write of ``power_down_request`` 1.
``out_valid`` is low during the core reset. The AXI port accepts nothing while either domain is in
reset.
The cycles from each pin edge to each port are given in Interface, section Reset pins at the ports.
A configuration reset pulse of the minimum length reaches the AXI side only after the pin has risen.
An access taken at the edge at which it arrives waits through the reset and is carried out after it,
a core reset during it included, so the port takes no access that it cannot complete. Only a stop of
``cfg_clk`` for six core cycles or more drops it. The master offered the kept access after the pin
rose, so the pin's synchronized rise comes at most four edges after its fall was taken, and the stop,
which needs the delayed copy of the low pin, lasts at most four cycles whatever the core reset does.
Every power-up, with both pins held for at least eight cycles, stops the clock for six to eight. The
reset control keeps a flag from the sixth stopped cycle until the first ``cfg_clk`` rise after the stop
(in test mode, where the clock runs through the stop, until the stop ends), and the AXI side clears
its taken flags at a rise that sees the flag, whatever ``cfg_reset`` holds. After power-up
``cfg_reset`` is unknown until that rise loads it, so the flag also gives the taken flags their known
value in a four-state simulation of the netlist.

Power domains and the sequencer
===============================

The UPF declares PD_TOP on VDD for the top and PD_AGG on VDD_AGG for the four slices. Both rails run
at the same voltage, so no level shifters are needed. The isolation is the top's own clamps, which
are AND gates on VDD that hold every slice output at 0. Nothing in a slice is retained.

The clamps form two groups:

- ``iso_status`` covers ``clear_done``, ``bist_done``, ``bist_fail`` and the slices' scan outputs. It opens
  once the slice is powered and in reset.
- ``iso_data`` covers everything else (``req_credit``, ``cpl_*``, ``drop_*``). It opens after the clear.

Each group's enable is ``agg_power_good & (test_mode | open)``, taken from the raw pin, where ``open`` is
the sequencer's register for that group. The clamps therefore close in the same cycle that power-good
falls, and no scan register drives them in test mode, where VDD_AGG must be powered. Synthesis
keeps each enable as a net (``status_enable`` and ``data_enable``, the UPF's isolation signals), so
every clamped output is one AND gate. Folded into the outputs, the enable had put an AND2 beside the
slice and an AO21 beside the port on each scan output, and ``scan_out[21]``, about 150 um from slice
3, read +9.9 ps against the +20 ps target (run 118; +39.2 ps at the worst output with the nets kept,
run 119). While ``iso_data`` is closed the top holds in reset every register that faces the slices (completion FIFOs,
drop registers, credit counters), the lanes' skid, lookup and request registers and the steering
request registers, and ``in*_ready`` is low. ``agg_isolated`` is a register of its own, reset to 1, that
copies "``iso_data`` closed".

The sequencer starts isolated, with the slices in reset. When the synchronized ``agg_power_good`` is
high and no power-down is requested, it opens ``iso_status``, holds the slices' reset for 8 cycles,
releases it, waits for the registered ``clear_done`` of all four slices and then opens ``iso_data``. A
loss of power-good, a core reset or a power-down request closes both groups at once and asserts the
slices' reset.

Power-good to release must take at most 200 core cycles. It takes 143:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - power-good synchronizer
     - 2
   * - ``iso_status`` opened
     - 1
   * - slice reset
     - 8
   * - slice reset release to ``clear_done``, the clear included
     - 130
   * - ``clear_done`` registered in the top, ``iso_data`` opened
     - 2

``+test=power_cycle`` measures 143 to 145 cycles from the pin's rise to the open data clamps.

The clamps close on the raw pin, asynchronously to ``core_clk``, so a completion or drop event that
the top captures as power-good falls may be partly clamped. Every completion and drop event from a
slice therefore waits two cycles in the qualification stages, and it goes on only if the
synchronized ``agg_power_good`` stayed high and ``iso_data`` stayed open through both. Otherwise it is
discarded. A completion captured at edge E is thus discarded when the pin falls before edge E + 1,
which covers every capture that the clamps can tear, and delivered when it falls later (Interface,
section Outcomes where requests meet). The top's slice-facing registers are reset by the
sequencer's registered state, not by the raw pin, so that a fall near an edge never resets only part
of a FIFO. This path from ``agg_power_good`` through the clamps is asynchronous by design.

The other registers behind the clamps take one bit each, which a clamp can only force to 0. The
BIST control qualifies the slices' ``bist_done`` and ``bist_fail`` as the completions are, with
``clear_done`` (see Test). The steering's registered request credit and the sequencer's registered
``clear_done`` are taken at once, since a delay would cost throughput and the 143 cycles. A credit
caught as power-good falls is at most lost, and a ``clear_done`` so caught is 0 or the slice's own
value, which an edge earlier or later would give too. Whatever they hold, the synchronized
power-good closes ``iso_data`` within three edges, which resets the steering, the lanes and the
credits, and the requests sent meanwhile go to slices that lose them with their reset or rail.

Test
====

Scan chains follow the clock domains and are stitched by location after global placement: four in
each slice and eight in the top, 24 in all, on ``scan_in`` and ``scan_out`` (see Interface, section
Top ports). A lockup latch is placed where a chain changes clock, and no chain ends on a
synchronizer's first stage. At the top the flops of each chain are grouped by clock tree leaf once
the tree is built, so that few hops see the skew between two leaves. Clock gates have their test
enable tied to ``scan_en``, and the divider's to ``test_mode``. Shift runs at 100 MHz on every
clock, with VDD_AGG powered and ``agg_power_good`` high. The RTL ties the top's and the slices'
scan outputs to 0, and the chains exist only in the netlist after stitching.

Memory BIST covers all 36 macros with a March C- test on all-zero and all-one words, which finds a
stuck read data bit. Its elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
up(r0). It is started and read over AXI, with a fail bit for each macro, and it ends by clearing the
slots and the tables. It must pass on the final netlist.

A start is taken only when no test runs and the data clamps are open. Until then it waits with
``STATUS.bist_busy`` high, ``STATUS.bist_done`` low and ``in*_ready`` low, and a core reset or a
configuration reset withdraws it. When it is taken the top sends one registered ``bist_start`` pulse
to every slice, keeps ``in*_ready`` low and ignores the slices' status for 15 cycles. The run is done
when the table test and the table clear are done and every slice shows ``bist_done`` and
``clear_done``, taken while the synchronized ``agg_power_good`` was high and ``iso_data`` open and
qualified through two more stages, as the completions are (see Power domains and the sequencer). If
power-good or ``iso_data`` fails first, the run ends with every slice fail bit set.

.. list-table::
   :header-rows: 1

   * - level
     - sequence
     - cycles from the start
   * - slice
     - Stops popping its request FIFO and lets S0 to S4 drain. Tests its eight macros in parallel,
       reading each row in one cycle and writing it in the next, so the two ports never meet on one
       address at one edge, with one idle cycle between elements. The March takes 6 x 128 + 5 = 773
       cycles. ``bist_done`` rises when the March ends, and the slot clear follows.
     - ``bist_done`` after 778 with the pipeline already empty, plus the drain. ``clear_done`` after
       907.
   * - top
     - Tests the four table copies in parallel, 2,560 operations, comparing each read in the next
       cycle. The table clear follows.
     - ``STATUS.bist_done`` reads 1 from 2,824 ``core_clk`` cycles after the edge at which the start's
       ``s_axi_bvalid`` rises, when the data clamps are open and no table access waits

BIST takes the tables and clears them and the slots, so it ends every reduction in progress. A start
while contributions flow loses up to two contributions in each lane, eight in all: those that the
lane took in the cycles before ``in*_ready`` fell still wait in its two-entry skid buffer while BIST
holds the table. They are looked up after the table clear, find no group and are counted as
unknown-group drops, and no completion comes for them. Software therefore stops the contribution
streams and lets the open slots complete or age out before it starts BIST, and writes the table again
after the run (see Interface, section Register map).

A slice's fail bits are sticky through a run and cleared at its start. A ``bist_start`` that reaches a
slice during its clear is remembered and run after the clear, and one during the drain or the March
is ignored. What the fail registers read after an isolation or a core reset is given in Interface,
section Register map.

Floorplan
=========

Slice outline
-------------

The slice outline is 113.02 x 75.33 um, 279 rows of 2,093 sites, 1.5 times as wide as it is tall. It
aims at 53% utilization, measured on the routed slice by the project's own script as standard cells
without fill and decap, plus macros, over the core area.

The first outline followed a rule of synthesized cell area times 1.25 plus the macros at 53%, and
its placement already stood at 52.7% before the clock tree and the hold buffers. The second was sized
from the placed scan netlist with ``CQ_DEPTH`` = 16 and estimates for the tree and the hold buffers
(116.26 x 77.49 um, runs 001 and 007 of the run table), and its routed slice held 4,519 um2 at 50.2%
(run 008). The outline now follows that routed area:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells, taps, clock tree and hold buffers of the routed slice (run 008)
     - 2,272 um2
   * - eight macros of 8.36 x 33.6 um
     - 2,247 um2
   * - core of 113.02 x 75.33 um
     - 8,514 um2, 53.1% used

The routed slice on this outline holds 4,521 um2, 53.1% (run 013). Its width is also chosen with the
top's channel, as given below.

Every pin is on the long edge that faces the spine, which is the south edge in the slice's own
orientation. The eight macros stand in a row along the north edge as four banks. Each bank's two
macros are mirrored so that their pin edges face a shared channel of about 6 um for that bank's
drivers and hold buffers. Logic fills the band between the macros and the pin edge.

Die and spine
-------------

The slices stand in two rows of two, with the spine of top logic between the rows. North-row slices
are placed R0 with their pins facing south, south-row slices MX. The sizes come from the slice
outline and are those of the layout of both levels in run 013.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
   * - die width 237.87 um
     - two slices of 113.02 um and a channel of 11.826 um (219 sites)
   * - spine height 96.12 um
     - the table macros' 84 um and a 6.06 um halo above and below, kept free of cells
   * - die height 246.78 um
     - two slices of 75.33 um and the spine

The channel is 219 sites wide so that the eastern slices stand at 2,312 sites (124.848 um), a whole
number of M3 and M5 pitches (0.036 and 0.048 um). Their pins then fall on the top's tracks. With a
channel of 222 sites the eastern slices stood half an M3 pitch off, and the router found no access
to 216 of their pins (run 009).

The contribution pins sit on the north edge, centred on the north channel, and the completion pins
on the south edge, centred on the south channel. Contributions come down the north channel to the
lanes at the spine's centre, requests go out to the four slices, and completions merge at the centre
and go down the south channel. A channel offers about 760 vertical tracks on M3, M5 and M7, against
200 contribution nets in the north and 98 completion nets in the south. The path from a pin to the
spine's centre is about 125 um.

The four tables stand in lane order along the spine. Tables 0 and 1 are mirrored (MY) and tables 2
and 3 placed R0, so every pin edge faces the spine's centre. The lanes are placed by the placer near
the centre, so the read data of the outer tables 0 and 3 crosses the inner tables 1 and 2 on M6.

We keep this placement, although finding R13 of the design review aimed at a spine where only the
bus crosses a table. Fencing each lane against its own table's pin edge moved the outer lanes'
contributions and requests across the inner tables instead. At placement that raised M6 over
table 1 from 49 to 59%, doubled the first routes' overflow and cost 74 ps of slack (run 005). The
routed top of run 019 (commit ``900d122``) carries the crossing read data with room on M6 and in
time. ``make m6-use`` measures it. Each region spans the tables' 84 um, which hold 1,313 M6 tracks,
and the grid's M6 straps take 96 of them in every region.

.. list-table:: M6 over the spine, routed top of run 019
   :header-rows: 1

   * - region
     - width
     - signal wire over the M6 track length
     - tracks crossing the middle
   * - table 0
     - 16.72 um
     - 29.9%
     - 29.9%
   * - between tables 0 and 1
     - 25.00 um
     - 28.6%
     -
   * - table 1
     - 16.72 um
     - 59.0%
     - 57.3%
   * - between tables 1 and 2 (lanes)
     - 60.94 um
     - 30.8%
     -
   * - table 2
     - 16.72 um
     - 50.9%
     - 51.4%
   * - between tables 2 and 3
     - 25.00 um
     - 24.5%
     -
   * - table 3
     - 16.72 um
     - 23.6%
     - 23.5%

Signal wire stays below the 62% of the tracks that R13 expected over a table before the grid's
vias. Counted against the tracks that the straps leave, table 1 is the busiest at 63.7%.

.. list-table:: Read data of each table (128 nets), routed top of run 019
   :header-rows: 1

   * - table
     - mean length
     - longest
     - M6 wire over another table
     - worst setup slack at SS
   * - 0
     - 92.3 um
     - 191.4 um
     - 716 um over table 1, about 43 bits
     - +157.8 ps
   * - 1
     - 11.8 um
     - 36.6 um
     - none
     - +153.8 ps
   * - 2
     - 14.1 um
     - 33.8 um
     - none
     - +123.6 ps
   * - 3
     - 67.9 um
     - 98.0 um
     - 2,124 um over table 2, about 127 bits
     - +113.6 ps

The slack is that of the worst path through the table's read data pins, with the top timed as it is
signed off (the slices as timing views). The outer tables' read data is the longest, and it still
has more than 110 ps of slack. We therefore take R13 as met with this placement.

The bus runs west to east along the spine on M4 and M6, and only on M6 over the tables, since the
tables block M1 to M4 and M5 and M7 run north to south. The first bus stage is fenced at the spine's
west end beside ``bus_in`` and the second at its east end beside ``bus_out`` (run 003), both on VDD, so
the hop between them runs straight along the spine. At placement the global route used 21, 42, 43
and 47% of the M6 tracks over tables 0 to 3 (run 007). A bus port path has 909 - 27 - 360 = 522 ps for
its wire and flop, and the path between the stages has a whole period.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - interfaces
   * - north
     - 200
     - contributions
   * - south
     - 98
     - completions
   * - west
     - 709
     - ``bus_in`` and ``bus_clk``, AXI, power control, test, clock and reset
   * - east
     - 544
     - ``bus_out``

The west and east pins sit within the spine's span, since the top has no horizontal layer over a
slice. Slices route to M6 and the top to M7. M8 and M9 carry power only.

Power grid
==========

The slice's supply net and pins are VDD_AGG and VSS, and the top connects the slices' VDD_AGG pins to
its own VDD_AGG. Bumps stand on a 50 um array, VDD_AGG over the slices, VDD over the spine and VSS
between. Each rail has its own grid. The project keeps a bump-to-rail map, and the sign-off's power
sources are read from it. VDD is fed only by the spine's bumps.

- Slice grid: M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, supply pins on
  M6. The M5 straps cross the bank macros' M4 supply pins.
- Top grid: M5 and M6 straps on the spine's and channels' rows, M7 with VDD, VSS and VDD_AGG over the
  whole die, down to the slices' M6 pins, and M8 and M9 with all three at a 25 um pitch. A macro grid
  crosses the table macros' M4 supply pins.

The M8 and M9 straps stand under the bump rows and columns and halfway between them (Power notes,
section Grids).

The static IR drop must stay within 3% per rail at 1.25 times the peak power. Since the drop scales
with the current, that is 2.4% at the peak workload. A slice's drop adds to that of the top's grid
above it, so we split the 2.4% into 0.8% in the slice and 1.6% in the top. The top takes the larger
share because VDD_AGG crosses M9 to M7 before it reaches the slices, and VDD comes only from the
spine's bumps. The peak workload has every slice busy every cycle and the bus toggling at random,
with 1.2 mW for each 1R1W macro and 2.0 mW for each table macro. The rails' peak power comes from the
activity of ``+test=workload``.

Sizes and margins
=================

Both macro models are typical only, so their paths carry a 10% derate, and every figure that rests
on them is an estimate. A register path had 970 ps at 1.0 GHz, the period less its 3% uncertainty (879 ps in the 1.1 GHz grade, section Speed grade of 1.1 GHz). The placed
figures are at SS with 5% on-chip variation and ideal clocks, after placement repair, on the
netlists with ``CQ_DEPTH`` = 16 (run 007).

.. list-table::
   :header-rows: 1

   * - item
     - hand estimate before synthesis
     - placed
     - limit
   * - macro read and bank select (218 ps clock-to-output before derate)
     - about 600 ps of slack
     - 
     - 970 ps path
   * - execute loop at SS
     - about 650 ps
     - 
     - 970 ps path
   * - table read with entry select and slot add
     - about 660 ps
     - 
     - 970 ps path
   * - worst slice path
     - 
     - +109.4 ps
     - 0 ps slack
   * - worst top path
     - 
     - +70.5 ps
     - 0 ps slack
   * - port paths over about 125 um
     - single cycle
     - 
     - external delays of Interface, section Top ports
   * - static IR drop at the peak workload
     - 
     - 
     - 0.8% slice, 1.6% top

The placer's seed moves the slice's slack by up to 90 ps (run 002). The slice's port budgets are
derived in Constraints, section Slice port budgets. The top's port budgets count from the mean clock
arrival at the top's own registers, with the slices' registers and the macros left out, because
nearly every port path meets a register of the top and the top is signed off with the slices as
timing views. Flat timing of the whole hierarchy takes the same reference (Constraints, section Top
port budgets). Power-good to release and the latency are given
above, in Power domains and the sequencer and in Latency.

Known risks
===========

- The same-slot loop and the SRAM read with its bank select each get one cycle.
- ``fakeregfile_128x64`` needs about 50 ps of hold at every corner, on about 640 inputs a slice.
- Contributions and completions reach the spine through channels of at most 12 um, beside the bus.
- VDD is fed only by the spine's bumps.
- The latency has no spare cycle.

Open items
==========

- A hold of many ticks is not bounded against the stamp's wrap (see Bounds).

RTL freeze
==========

The RTL is frozen at commit ``a64d1f2``, the last that changed ``rtl/``, after both levels had run
once through layout to GDS and through a whole sign-off run (runs 013 to 016 of the run table). From
here on coverage runs in CI, and an RTL change needs a reason from a report, a review row or a
failing test.
The clock divider and the reset control changed after the freeze, because the divider held its gate
open during a core reset and ran the configuration clock at the core rate, which no timing mode
covers. For release 1.1 the core side's copy of AGE_LIMIT gained a reset, so that the four-state
netlist runs can require the slices' ``age_limit`` known from the release of the reset pins (see
Functional ECO of release 1.1). For release 1.2 the slice gained the clock gates of its bank macros
(see Bank macro clocks), and the AXI port keeps an access taken at the edge at which a configuration
reset arrives and carries it out after the reset (see Clocks and resets). Both were asked for by
release 1.1's figures: 53.8 mW of a slice's 60.85 mW in the macros, and a failing bench run.

The slice's routed outline is 113.02 x 75.33 um (279 rows of 2,093 sites), 1.500:1 at 53.0%
utilization in release 1.2. The cells at each level, against the plan's estimates, from release
1.2's sign-off (runs 066 and 067):

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized
     - routed, without taps and fillers
     - taps
   * - slice (each of four)
     - 20,000
     - 12,347
     - 13,674
     - 1,882
   * - top
     - 17,000
     - 19,707
     - 27,303
     - 5,172
   * - whole design
     - about 97,000
     - 69,095
     - 81,999
     - 12,700

The top's routed count includes 2,429 hold buffers (run 069), all from the repair at global route
and on the routed database, about 1,800 of them on the passing bus's inputs. The slices' counts
include their clock trees, the 16 clock gates of the bank macros with their pin buffers, and 163
hold buffers each. The slice is smaller than planned even with the largest completion queue that
the specification allows (Constraints, section Synthesis and the completion queue depth).

Functional ECO of release 1.1
=============================

This section describes release 1.1, which rebuilds from its own commit (``83c061c``). Release 1.2
lays the top out afresh from the current RTL, so the ECO, its patch and its ``[frozen]`` check are
not part of the default build.

Release 1.1 changes one group of registers of the top after release 1.0 was signed off. The core
side's copy of AGE_LIMIT (``age_limit_core`` in ``agg_age_timer``, eight flops on ``core_clk``) had no
reset. After a reset of both domains the slices' ``age_limit`` pins were therefore unknown in a
four-state simulation until the configuration side had taken its reset, while the slices were
still held in reset, so the netlist runs could judge them only from the edge after the second
``cfg_clk`` rise. The copy now takes AGE_LIMIT's reset value (192) during the core reset, so the pins
are known from about the fifth ``core_clk`` edge of the reset, and the netlist runs require them
known from the release of the pins. Nothing that a slice computes changes: after a core reset alone
the copy has taken AGE_LIMIT again ten core cycles before a slice first reads it, and after a reset
of both domains the copy and the register agree. The slices do not change.

The change goes into the signed-off top as a functional ECO, as it would on a block in this state:

- The start is the routed top of release 1.0, rebuilt from release 1.0's RTL. That RTL is the
  current one with the files of ``rtl/release-1.0`` in place of those of the same name. The ECO
  stops unless the rebuilt top and slices have the sha256 of release 1.0's DEF and GDS, which
  ``flow/aqaba_agg/release-1.0.sha256`` records.
- The current RTL is synthesized as usual. The patch takes the fan-in cones of the changed
  registers' data pins from that netlist, each cone down to the registers and ports that feed it,
  whose names both netlists share. Synthesis of the changed RTL restructures much of the rest as
  well (5,438 of 15,021 endpoints differ in structure), so the changed registers are named rather
  than found by comparing the two netlists. The leaves are the registers' QN pins, whose polarity
  both syntheses keep, and the equivalence check proves the result.
- The patch's cells are added, the changed pins are connected to them, and every gate that is left
  driving nothing goes, with the gates behind it. Only new cells are placed, with every other cell
  locked, and only the nets whose pins changed lose their wires and are routed again.
- The top's ECO and finish stages then run as they did for release 1.0: extraction, the slew and
  capacitance repair, hold repair where a path misses, fill, and the views.
- The patch is generated (``make eco-patch``) and committed, and the stage stops if the committed
  patch no longer follows from the two netlists.

The sign-off of the top compares the final layout with release 1.0's (``[frozen]``): the pins, their
order, the outline and the clock tree are unchanged, and no start cell moves except those listed
with their reason. Equivalence compares the final netlist with the synthesis of the current RTL.

Speed grade of 1.1 GHz
======================

Release 1.3 is the 1.1 GHz grade of the same design: the same function, memories, outlines and
pipeline, with ``core_clk`` at 909 ps at SS (0.63 V, 100 C). ``cfg_clk`` stays ``core_clk`` divided by
two (1818 ps), ``bus_clk`` stays at 909 ps and asynchronous, and scan shift stays at 100 MHz. The
setup uncertainty stays 30 ps on ``core_clk`` and 60 ps on ``cfg_clk``, 3.3% of the new periods, and
the hold uncertainty 8 ps. The port budgets keep their absolute values, so the internal share of
every core port path loses 91 ps. Release 1.2 is the 1.0 GHz part and rebuilds from its own commit.

The period is one setting, ``core_period`` in ``constraints/grade.tcl``. Both levels' constraints
source it, make passes it to the layout and the bench runs, and ``scripts/grade.py`` writes it into
the design files (``make check-grade`` compares them).

Where the time comes from
-------------------------

We timed release 1.2's routed layouts at 909 ps before any change (run 070): the sign-off's timing
at both levels and the flat timing, with release 1.2's views of the slice. Setup failed by 14.7 ps in
the slice, 20.8 ps at the top and 23.4 ps flat (21.0 ps in the slices). Hold does not depend on the
period and read as before, +7.3 ps in the slice and +5.0 ps at the top at FF. Grouped by class, with
the slack at SS on release 1.2's layout and the count of endpoints below +20 ps:

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack
     - below +20
   * - slice execute loop (S3 to S4)
     - ``u_pipe.held_slot[2]`` to ``u_pipe.s4_slot``
     - -14.7 ps (flat -21.0)
     - 8
   * - slice correction (S2 to S3)
     - ``u_pipe.s2_word`` to ``u_pipe.s3_slot``
     - +5.0 ps
     - 12
   * - slice scanner, bank reads, read gate enables
     - ``u_scanner.row_pointer``; the macros' address; ``u_read_gate``
     - +23.6, +47.8, +55.7 ps
     - 0
   * - top table read to the lanes' lookup registers
     - ``g_copy[2].u_ram.u_macro/rd_out`` to ``g_lane[2].u_ingress.lookup_main``
     - -20.8 ps (flat -23.4)
     - 9
   * - top contributions to the skid registers
     - ``in1_valid`` to ``g_lane[1].u_ingress.skid_extra``
     - -2.5 ps
     - 163
   * - top completion output register
     - ``u_power_good_sync.sync_out`` to ``u_completion_merge.out_data``
     - +13.5 ps
     - 4
   * - top counters and merge entries
     - ``u_counters.event_q`` to ``u_counters.counts``
     - +21.6 ps
     - 0
   * - slice ports (with release 1.2's 600 ps outside), the channel crossings, ``cfg_clk`` and
       ``bus_clk`` paths
     - the slice's ``age_now_port`` from its pin; flat, slice to top
     - +71 ps; +414 ps
     - 0

The slice's views at the top also fail their minimum period (-22.1 ps), which is the slice's own
worst path as the view carries it and closes with the slice.

Causes and fixes
----------------

Execute loop and correction (slice)
   Both paths are built almost wholly of RVT cells: release 1.2 met 1.0 GHz with 0.7% of the
   slice's cells SLVT. The loop runs from the held results through the source tests, the one-hot
   select and the rule decode to the result mux, whose three controls each drive about 90 bits. The
   correction runs through the syndrome's XOR tree. Synthesis at the new period, with SLVT allowed
   and a 10% late derate, maps both for speed, and the layout's repair sizes and swaps flavours on
   what stays critical. In the loop's path the two SLVT cells (AO331x1, AO332x1) took 39 and 42 ps
   where the RVT AO332x1 cells before them took 60 and 68 ps, and the loop's logic is about 840 ps,
   so we expect at least +40 ps on the loop and +30 ps on the correction.
   Synthesis of the new RTL at 909 ps estimates both met with the slice's worst path at 0 ps under
   its 10% derate (against 5% at sign-off), with 2.5% SLVT. The loop's RTL stays as it is unless the
   first layout shows that sizing alone falls short.

Table read (top)
   The tables are clocked 18 ps after the lookup registers that take their read data (324.8 ps
   against 306.6 ps at SS). The read data goes through the entry's 4:1 select, the window mask and an
   11-bit adder built as a ripple of full adders (about 250 ps), then the lookup buffer's mux. Two
   fixes: the tables' clock buffers hang one level higher in the register tree, which clocks the
   tables about 40 ps earlier (useful skew, below), and synthesis at the new period replaces the
   ripple with a faster adder on what the layout shows critical. Expected gain: 25 to 40 ps from the
   skew, since the new feed point is a lightly loaded buffer that the macro's feed will slow and the
   common point of the two clock paths rises a level, and +30 ps from synthesis. The same registers
   are also reached from the lanes' ``pending`` registers through the entry select and the adder
   (-1.4 ps at worst, 8 endpoints below +20 ps), which the skew does not help, so these rest on the
   adder alone. If the first layout leaves this class short, the four entries' slots are computed
   side by side and chosen by the group's low bits last.

Contributions to the skid registers (top)
   ``in*_valid`` steers the load enable of both skid registers (48 bits each in the RTL, 35 flops
   each after synthesis), so the port's internal share (about 310 ps after the clock's latency and
   the uncertainty) passes the port buffer, two hold buffers, the enable decode and a fan-out tree.
   The RTL change below takes ``in*_valid`` off those enables. The data registers' paths then run
   from ``in*_data`` through one mux (about 60 ps), and ``in*_valid`` reaches four flops a lane (the
   two valid flags, ``in_ready`` and the counters' event register). The enables still depend on the
   lane's table read and so on the steering's grant, a path from registers. Expected gain: over
   +100 ps on the data registers. The first layout times the ports' paths to the four flops and the
   grant's path to the enables.

Completion output register (top)
   The synchronized power-good opens the output stage and drives all 96 data bits. Resynthesis
   and the layout's buffering are expected to give +20 ps. If not, the register is duplicated.

Placement of the lanes (top)
   In release 1.2 the lanes' skid registers and their hold buffers stood at the north end of the
   channel between the northern slices, beside the contribution ports. Their lookup and pending
   registers were already in the spine, 25 to 30 um from their tables' pin edges, so the placement
   gives the table read nothing. Standard cells are now kept to the 25 um of each channel next to
   the spine (see the drop below), and the contributions cross the rest of the channel as wires
   before their port buffers, which fits in the internal share of their budget.

Useful skew and its hold cost
-----------------------------

Only the tables' clocks move. Their clock buffers are fed three levels above the nearest register
leaf, where release 1.2 used two, which puts the table clock pins about 40 ps ahead of the spine's
registers at SS. The address, write data and enables into the tables then have 40 ps less setup: they
had +74.4 ps at 909 ps, so about +34 ps remains. Hold at the tables' inputs gains the same 40 ps, and
no hold buffer is needed there. The read data's hold at the lookup registers loses it, against the
tables' clock-to-output of about 200 ps at FF (the typical view's 218 ps with the 10% early derate),
so no hold buffer is needed there either. The first
layout states the measured arrivals and both hold figures in both modes at FF, and the skew stands
if the tables are clocked 25 to 50 ps ahead of the lookup registers at SS, the tables' inputs keep at
least +20 ps of setup, and hold at the tables' inputs and outputs needs no buffer in either mode.
Otherwise the tables go back to two levels. The slices' macro clocks and the registers' tree do not
change.

SLVT budget and leakage
-----------------------

At most 28% of a level's cells may be SLVT, counted by ``make check-routed``. Release 1.2 had 89 SLVT
cells in the slice (0.7%) and 647 at the top (2.4%) (run 068). The slice leaked 1.035 mW at TT (run
066), almost all of it in the eight register files (128.9 uW each). The Liberty's TT leakage of an
AO332x1 is 0.089 nW in RVT, 0.77 nW in LVT and 7.6 nW in SLVT. At the limit's 28% (about 3,800 cells)
and 2.5 to 10 nW a cell, SLVT would add 10 to 40 uW, so leakage sets no bound here. The power follows
the clock: about 32.7 mW at the workload for the slice at 1.1 GHz with the logic unchanged, against
the limit of 40 mW.

RTL change
----------

One RTL change, in ``agg_ingress``: an entry of the skid buffer that will be free at the edge loads
``in_data`` whether or not a contribution arrives, and the valid flags alone record whether it
holds one. Before, each entry loaded only on a push (``in_valid & in_ready``), which put ``in_valid``
into the load enables of both entries. ``in_ready`` is registered as the inverse of the extra entry's
next valid flag (with ``accept_enable``), so from the first reset on a push never meets a full extra
entry. The valid flags, ``in_ready``, ``pending`` and every output are therefore unchanged cycle for
cycle, with one exception: ``table_address`` now follows the idle data in cycles without a table
read, when the table takes no address (its port is enabled only by the read). No register is added
and the latency stays 13 cycles (``+test=latency``).

Equivalence of the synthesized and routed netlists is proved against the new RTL, so it cannot show
the change itself. ``make sim-ingress`` runs release 1.2's module and the new one side by side on the
same random inputs, idle data changing as well as held, and compares every output in every cycle,
``table_address`` only in cycles of a table read. The locked bench holds ``in_data`` while
``in_valid`` is low, so the sign-off's draws cannot see a mutant that reloads a full entry with the
same data; such survivors are listed in Mutants.

The idle loads toggle the tables' address pins more often: 12% more address changes with held idle
data and 2.4 times as many with random idle data in a side-by-side run of 200,000 cycles. Each change
costs 0.013 pJ in the table's Liberty, so less than 0.3 mW for the four lanes at 1.1 GHz, and the
sign-off's workload, whose idle data is held, shows only the first figure.

Drop on VDD
-----------

VDD dropped 1.47% in release 1.2 (run 067) at the north end of the channel between ``u_slice0`` and
``u_slice1``, the point of the VDD grid farthest from the spine's bumps, where the lanes' skid
registers and their hold buffers stood. It rises with the clock, to about 1.6% at 1.1 GHz on that
layout. The channels are fed only along their length from the spine. The drop at a channel's far
end grows with the current drawn there and with its distance from the spine, so the fix is in what
is placed there: standard cells are kept to the 25 um of each channel next to the spine, and the
outer 50 um of each channel carry only wires. In release 1.2 the north channel's outer 50 um held
1,309 cells (263 of the lanes' registers and 408 hold buffers), the south channel's 104. The band
left open next to the spine cannot take them all, so most move into the spine between the inner
tables, which had room. The first placement is judged on the band's density, the global route's
congestion and the drop on the placed top before the layout goes on, and the drop is measured on
the routed top with the sign-off's power.

Outcome
-------

The release run of the grade (runs 076 to 078) gives each class its worst endpoint at SS in func
mode, in the sign-off's timing. No endpoint of any class is below +20 ps.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 at 909 ps (run 070)
     - release 1.3 (runs 076, 077)
   * - slice execute loop (S3 to S4)
     - -14.7 ps
     - +64.9 ps, ``u_pipe.s3_epoch`` to ``u_pipe.s4_slot``
   * - slice correction (S2 to S3)
     - +5.0 ps
     - +63.1 ps, ``u_pipe.s2_word`` to ``u_pipe.s3_slot`` (the slice's worst path)
   * - slice scanner; read gate enables
     - +23.6; +55.7 ps
     - +84.7; +102.5 ps
   * - top table read to the lanes' lookup registers
     - -20.8 ps
     - +102.6 ps; from the lanes' ``pending`` registers +116.1 ps
   * - top contributions to the skid registers
     - -2.5 ps
     - +84.3 ps from ``in3_data[44]``, +87.6 ps from ``in0_valid``
   * - top skid registers from the lookup registers
     - above +20 ps
     - +46.8 ps
   * - top completion output register
     - +13.5 ps
     - +41.7 ps, ``u_power_sequencer.data_open`` to ``u_completion_merge.out_data`` (the top's worst
       path)
   * - top counters
     - +21.6 ps
     - +60.2 ps
   * - top tables' inputs
     - +74.4 ps
     - +80.1 ps

The execute loop and the correction closed by synthesis at the new period and the layout's repair,
with 1.7% of the slice's cells SLVT, so the loop's RTL and the adder stay as they were. The tables'
skew measured 23 ps ahead of the lookup registers (run 071) and met its pass bound. The flat timing
reads the top's paths 8 to 11 ps worse than the sign-off, from its own extraction (+33.0 ps at
``u_completion_merge.out_data``, run 078). VDD dropped 1.06% (run 077).

Spare cells
===========

Release 1.4 is the next all-layer spin of the 1.1 GHz grade. It adds spare cells to both levels, so
that a later functional fix can be made in the metal and via layers alone, with every cell and its
place unchanged.

Likely fixes and the mix
------------------------

The fixes that this design's logic is most likely to need are small: an enable gated by one more
condition (a valid, a power-good or a BIST state), a select or a polarity inverted, and a control
bit registered one more cycle to meet a protocol edge or to retime a late path. A cluster holds one
spare of each kind below.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - what a fix uses it for
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - an inverted select or enable, the mux's second select polarity, and the spare flop's output
       polarity
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - driving a wide enable (a skid register's 35 selects, say) from one of the weak gates below,
       or a repeater on a long new wire
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_R``
     - an enable gated by a new condition, and a synchronous reset in front of the spare flop
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - an enable or a clear gated by a low-active condition
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - an AND-OR term, such as a set or hold condition added to an existing enable. With its OR
       input left on the tie it is a plain AND
   * - ``xnor2``
     - ``XNOR2xp5_ASAP7_75t_R``
     - a conditional inversion or a compare of two bits. With one input on the tie it is an inverter
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - a 2:1 select with ``inv`` on the select. The kit has no 2:1 mux cell, so this is its nearest
       equivalent
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - a control bit registered one cycle more. This is the cell of the levels' registers

The kit's scan flop has only an inverted output, so a bit registered once more takes the flop and
either the inverter or the NAND2 at D, which also gives it the synchronous reset that every register
of the design has (D = NAND(reset_n, d) gives QN = d AND reset_n). With these substitutions one
cluster makes each of the three likely fixes. The weak gates cannot drive a wide enable at SS, so such
a fix also takes the cluster's BUFx4, and a second repeater comes from the next cluster. The clusters
have no tie-high, so a constant 1 costs a gate, and a select across a field of several bits is
beyond one cluster. All spares are RVT, so they add nothing to the SLVT share.

Count and spread
----------------

Every standard-cell row site must lie within 25 um (Manhattan) of a spare of every kind, in the
slice's band between the macros and the pin edge and in its bank channels, and in the top's spine
and channels. The spares must also be 1% to 3% of the level's placed cells, taps and fillers not
counted.

The clusters sit on a checkerboard lattice of 17 um pitch, centred on the core. A checkerboard of
pitch *p* (points at (*i p*, *j p*) with *i* + *j* even) leaves no point farther than *p* from a
lattice point on an unbounded plane, and a cluster's cells spread a few microns along their rows.
Clipped to the rows, a point that falls on a macro moves to the nearest point of a row, and a site at
a row's end or in a narrow channel can then stay farther than *p* from any cluster. A fill-in step
therefore samples the row sites every 2 um along every other row and adds a cluster at the nearest
free row point of the farthest site, until no site is farther than 20 um from a cluster. The top
needs it beside the bus registers' fenced bands at the spine's ends, where no spare may stand. The
pitch was chosen for the spread with a few microns in hand. At 17 um the slice gets 29 clusters and
the top about 67 (12 of them filled in), about 1.6% and 1.9% of the placed cells (the release's
figures are in the run record).

Once a metal-only change has used spares, the routed check still counts every spare, and measures
the spread over the unused ones only. It then lists every row stretch that lies more than 25 um from
an unused spare of some kind, with its distance, and does not fail on them, since a used spare
leaves such stretches by design.

Ties, keeping and placement
---------------------------

The spares are placed by ``flow/common/spares.tcl`` at the end of the placement stage, after global
and detailed placement and before the clock tree. It reads the rows, cut where a fence crosses them,
and the placed instances, finds the free sites nearest each cluster's point (searching 2, then 6,
then 20 rows away), and places the cluster there, fixed, widest cell first. Two
``TIELOx1_ASAP7_75t_R`` cells a cluster drive its spare inputs, nine each. The outputs are left open.
Spares are named ``spare_<cluster>_<kind>`` and their ties ``spare_<cluster>_tie0`` and ``tie1``.

- The spares, their ties and the tie nets are marked don't-touch, so that the repairs of the later
  stages never resize, buffer or remove them. The mark lives in the database only, and the top's
  tree stage reads its placement from DEF, so that stage marks them again before the tree. Unmarked,
  the tree stage split the ties' nets with 871 new ties. The flops are marked only once the tree
  stands, since a tree builder may refuse to move a don't-touch clock pin.
- The spare flop's clock pin is joined to ``core_clk`` at each level before the tree is built, so the
  tree builder balances it like any register, and a fix that uses it needs only metal to its D and
  QN pins. A fix in the ``cfg_clk`` or ``bus_clk`` domain moves the clock pin to the nearest leaf net
  of that tree, which also needs no new cell. Spare flops can be chosen as the reference register of
  the ``core_clk`` port budgets, since the constraints take the register nearest the mean arrival.
  A fix that uses that flop but leaves its clock pin keeps the reference.
- The spare flops are in no scan chain. Their scan enable and scan input are tied low with D. The
  chains, their lengths and the scan benches stay as they are, and shift mode has no new hold path.
  A fix that uses a spare flop can stitch it into the nearest chain in metal (scan input from a chain
  flop's QN, its QN to the next scan input). Otherwise the flop stays unscanned, and its stuck-at
  faults remain untested.
- The router treats the tie nets as ordinary signal nets. A metal-only fix cuts a spare's inputs
  from its tie net, joins them to the nets of the fix and routes the nets that changed. It runs no
  repair and no placement, so every cell keeps its place (see Metal-only fixes in the integration
  notes).

Sign-off of the spares
----------------------

A cluster is 1.08 um2 with its ties, so the slice's 29 clusters raise its routed utilization by
about 0.4 points, which must stay between 52% and 54% (the project's own check holds 52.5% to 53.5%).
The spares' leakage is in each level's power figure, and so is the clock power of the spare flops and
of the tree branches that reach them. The sign-off's structure check reports no spare: a tied input
and an output with no net are neither an unread input nor a constant output of the level, so no
entry allows them. ``equiv`` proves the final netlist against synthesis with the spare flops in it,
since they drive nothing that is compared.

Hold buffers of the top
=======================

Release 1.3 has 2,206 hold buffers at the top and 160 in the slice (run 079). We grouped the top's
buffers by the registers that they serve, traced forward from each buffer on the routed database, and
timed the same layout's tree database at FF in the functional mode after global routing and the
design repair, the point at which the hold repair starts (run 080). That database already held 33
hold buffers from the tree stage's repair.

.. list-table::
   :header-rows: 1

   * - group
     - hold buffers
     - endpoints under 0 ps and under 4 ps before the repair
     - worst and mean slack of those under 0 ps (ps)
   * - bus inputs (``bus_in`` to the first stage)
     - 1,747
     - 544 and 544
     - -38.1, -33.7
   * - contributions (``in*_valid``, ``in*_data`` to the lanes' skid registers)
     - 254
     - 138 and 208
     - -27.8, -6.7
   * - AXI inputs (``s_axi_*`` to the slave's ``cfg_clk`` registers)
     - 188
     - 65 and 66
     - -35.7, -29.9
   * - completion data (the merge's input registers)
     - 8
     - 0 and 6
     -
   * - scan hops
     - 5
     - 1 and 1
     - -39.9
   * - others (event counters, the group table's access register)
     - 4
     - 0 and 3
     -

93 buffers serve endpoints that met 4 ps when the repair started (87 of them contributions). They
came from the setup repair between the two hold passes, not from padding, since the repair keeps
nothing in hand at endpoints that meet its margin. The causes lie in the clocks and in what the
repair sees.

- Bus inputs. The first stage stands at the west end of the spine and the second at the east end,
  so the ``bus_clk`` tree spans the die and reaches its registers 134 to 165 ps after the port at FF.
  An input budget counts from the reference register's early arrival, and the capture from the
  register's late arrival, so the 5% derate on each side costs about 15 ps, and the tree's skew to
  the reference register adds about 7 ps. With the hold uncertainty (8 ps), the flop's hold time
  (5.9 ps) and the margin (4 ps), each input needs about 40 ps of delay, and it has 2 ps. A buffer
  gives 12 to 15 ps at FF, so each input took three or four.
- Contributions. ``core_clk`` reaches the top's registers 140 to 220 ps after the port at FF, since
  the tree balances them against the slices' insertion delay, and the skid registers are clocked
  about 14 ps after the reference register. The derate costs about 19 ps.
- AXI inputs. The AXI budgets count from ``cfg_clk_out``, which leaves the divider's clock gate
  through its port buffer alone, while the slave's registers sit 46 to 58 ps below the gate on the
  ``cfg_clk`` tree.
- Every group. The input ports get the buffer that the sign-off asks for only after the hold
  repair, so the repair's first buffer on each input also serves as its port buffer.

Fixes
-----

H2, port buffers ahead of the hold repair
   Every input port that switches gets its buffer before the first hold pass, at the mean of its
   loads as before, so the repair times each input with the buffer that it keeps. Outputs that a
   gate drives get theirs at the same point (a clamp drove ``scan_out[22]`` bare in run 085). Behind
   a register, or the inverter after a scan flop's only output, the buffer stands beside the port;
   behind other logic it stands beside the gate, so that the buffer and not the gate drives the
   wire. Beside the port everywhere it left the weak gate behind the slices' scan-out clamps on that
   wire, and ``scan_out[22]`` at +5.2 ps of setup at SS (run 087); beside every driver the top took
   826 hold buffers (run 088) against 740 with this rule (run 090). The rule alone did not hold
   ``scan_out[22]`` at the +20 ps target (-0.31 ps in run 093): its BUFx4 of RVT, don't-touch like
   every port buffer, took 53 ps of the 174 ps that the path spends at the top. A buffer beside a
   gate is therefore free to the setup repair, which may size it and change its Vt, and is kept
   again after it. In run 095 the repair made it a BUFx6f of SLVT, and ``scan_out[22]`` met +34.1
   ps. Where the hold
   repair then puts a delay cell in front of an input's buffer, the port gets a buffer again, since
   the sign-off does not take a delay cell for a port buffer.
H3, the forwarded clock from the ``cfg_clk`` tree
   ``cfg_clk_out``'s port buffer is fed from the ``cfg_clk`` tree one level above the slave's
   register leaves (the root buffer's net, ``clknet_0``), in place of the clock gate's output. The
   AXI inputs gain that level's delay, and the AXI outputs, which had 68 ps of hold slack (run 079),
   lose it. Their setup has more than 470 ps to spare at SS.
H4, the kit's delay cells for the hold repair
   ``HB1xp67`` to ``HB4xp67`` give 12 to 34 ps at FF for the area of a BUFx2 to a BUFx4. They are barred
   with the other ``xp`` cells, and the hold repair alone may use them, so one cell stands where
   release 1.3 put a chain of three buffers. The setup and design repairs never use them.
H5, the top's margin at 2 ps
   The repair's margin at the top comes down from 4 to 2 ps. Release 1.3's flow read the top's hold
   1.1 ps under the sign-off (3.1 against 4.2 ps), and release 1.2's 0.4 ps under it, so 2 ps
   keeps the sign-off's hold above 0 with that offset in hand. The slice keeps 6 ps, since flat
   timing reads hold inside a slice 4 to 6 ps worse than the slice alone.
H6, a hold allowance on the crossing from ``cfg_clk`` to ``core_clk``
   With H5, four ends from the AXI slave's table write data to the group table's access register
   missed hold at FF by 0.28 ps (runs 090 and 093). The router's extraction puts 12% more
   capacitance on the AXI registers' ``cfg_clk`` leaf net than the sign-off's (8.77 against 7.85 fF),
   so the flow saw the launch late. Timed with the router's and the sign-off's SPEF in turn, 16 of
   the 17 hold ends under 5 ps on the sign-off's parasitics lie on that crossing and read 2.2 to
   4.0 ps better in the flow (run 094), while the median end of the top differed by 0.6 ps. The
   allowance just covers the largest of these differences, and the repair's margin of 2 ps stands
   on top of it. The flow alone times that crossing with 12 ps of hold uncertainty, 4 ps above the SDC's,
   in the top's routing and repair stages. It cost 12 hold buffers (run 095).

The repair of missed endpoints only stays, and so does the scan hops' order by clock leaf.

H1, the bus stages side by side, was planned and dropped. It placed both stages at the spine's west
end beside ``bus_in`` and ``bus_clk``, so that the tree stays next to its port. It halved the tree's
latency (64 to 90 ps at SS, against 140 to 166) and the bus inputs' need before the repair (-11.9 ps
mean with the port buffers, run 081), but it moved the die-long hop behind the second stage, which
has 522 ps for it where the hop between the stages had a whole period. At global route ``bus_out``
missed by up to 116.7 ps (run 081), and with a repeater in each gap between the tables still by 70.6
ps, since the tree stage reads its placement from DEF and dropped the repeaters' don't-touch (run
082). The shift mode also counts ``scan_out[6]`` and ``scan_out[7]`` from ``core_clk``'s reference
register, about 190 ps at FF, so the bus chains' ends, now beside their pins on a tree of about 45 ps,
needed some 150 ps of delay at FF (review finding T3). A cell's delay grows about 3.5 times from FF
to SS, so that delay costs more than the 390 ps that the functional budget leaves at SS, and
``scan_out[6]`` missed setup by 59.5 ps (run 082). Only a long wire gives hold at FF without that
cost, which is what the east end gives.

.. list-table::
   :header-rows: 1

   * - run
     - fixes
     - hold buffers at the top (bus inputs)
     - note
   * - 079
     - release 1.3
     - 2,206 (1,747)
     - routed
   * - 081
     - H1 to H3
     - 1,170 (890) at global route
     - ``bus_out`` -116.7 ps
   * - 082
     - H1 to H4, bus repeaters
     - 833 (604) at global route
     - ``bus_out`` -70.6 ps, ``scan_out[6]`` -59.5 ps
   * - 083
     - H2 to H4
     - 760 (583) at global route
     - release 1.3's slice
   * - 085
     - H2 to H4, spares
     - 794 (587)
     - routed; sign-off setup +35.7 ps, hold +4.2 ps
   * - 086
     - H2 to H5, spares
     - 753 (588)
     - routed
   * - 087
     - H2 to H5, spares, output buffers beside the port
     - 734
     - routed; sign-off setup +5.2 ps at ``scan_out[22]``
   * - 088
     - H2 to H5, spares, output buffers beside every driver
     - 826 (596)
     - routed; sign-off setup +33.5 ps, hold +2.5 ps
   * - 093
     - H2 to H5, spares, output buffers by the rule of H2
     - 740 (579)
     - routed; sign-off setup -0.31 ps at ``scan_out[22]``, hold -0.28 ps
   * - 095
     - H2 to H6, spares, the buffer behind the scan-out clamp sized by the setup repair
     - 756 (579)
     - routed; sign-off setup +27.0 ps (``scan_out[14]``), hold +3.5 ps

The bus inputs keep about one cell each. With the port buffer the need is about 25 ps at FF, and the
buffer gives about 17 ps, so no placement of the east-end tree removes the last cell. The release's
count by group is in the README.

Metal-only change of release 1.5
================================

Release 1.5 is a metal-only change of release 1.4's top, made with its spare cells. It holds part of
the lanes' table address while a lane has no contribution to read (design review finding S3). The
whole change of S3, every address bit of every lane, is more than the spares can make at the
specification's timing, so release 1.5 makes the part that they can: the upper four address bits of
lanes 2 and 3. The rest waits for the next all-layer spin. The slices, every cell and every wire on M5
and above stay as in release 1.4.

The change
----------

A lane loads ``in_data`` into its empty head entry (``skid_main``) in every cycle, whether or not a
contribution arrives, since release 1.3 took ``in_valid`` off the data registers' enables for timing.
The table address is eight of those bits (``skid_main.group[9:2]``, the registers ``skid_main[47:40]``),
so an idle lane moves the tables' address pins with its idle data: 12% more changes with held idle
data and 2.4 times as many with random idle data. The change puts ``in_valid`` back on the enables of
the held bits. In the branch that loads ``in_data`` they keep their value unless a contribution is
accepted (``push``)::

    else if (main_from_input) begin
      skid_main <= in_data;
      if (!push)
        skid_main.group <= (arriving.group & ~HELD_GROUP_BITS) | (skid_main.group & HELD_GROUP_BITS);
    end

``HELD_GROUP_BITS`` holds the upper ``HELD_ADDRESS_BITS`` of the group, a parameter of
``agg_ingress`` that is 0 by default. The top sets it to 4 in lanes 2 and 3, so there the registers
``skid_main[47:44]`` (``table_address[7:4]``) hold, and lanes 0 and 1 are unchanged. Every other output
of the lane stays as it is: a read needs a valid head entry, which only a push or the extra entry
fills, so ``pending``, the requests and the drops see the same values. Release 1.4's two files stand
in ``rtl/release-1.4``, and the base synthesis of both levels reads them in place of the design's
files of the same name (``tools/synth.mk``). That synthesis gives release 1.4's netlists byte for byte,
so every stage up to the routed top is release 1.4's. The design's RTL is synthesized as well
(``synth-change``), as the netlist that the changed top must equal.

Timing risk
-----------

The change adds a path from ``in_valid`` to the held registers' data pins. ``in_valid`` has an input
budget of 500 ps from ``core_clk``'s reference register, so it leaves its port buffer about 960 ps
after the edge at SS, and the address registers need their data by about 1,182 ps. About 220 ps
remain, of which the registers' own gates take 70 to 90 ps and the hold cells on some data pins
another 30 to 60 ps. In release 1.4 the sign-off reads +99.4 ps on the worst ``in_valid`` path (to
``skid_main_valid``) and +89.0 ps on the worst ``in_data`` path into the address registers (run 099).
We expected the spares to cost about 100 ps on the new path, which leaves it near 0 ps where the
lane's spares stand 40 um from its port buffer, against the +20 ps target.

Netlist form
------------

Synthesis built each register's data logic from a few AND-OR cells whose selects the 48 bits of the
head entry share, so the held registers need selects of their own. The form that the spares make
moves input pins of each register's own gates onto two new nets of the lane, and builds those nets
from spares of one cluster::

    hold_n = ~h & (extra_valid | in_valid & in_ready)      AO22 of ~h and extra_valid, and of in_valid and ~h & in_ready
    ~h & in_ready                                          AO21 with B on its tie
    hold_n for the loads                                   BUFx4
    hold = ~hold_n                                         INVx2, where a gate needs it

``h`` is release 1.4's own hold term (head valid and no read). In each held register's gates, the pin
that selected ``in_data`` with ``~h`` and the pin that held the register with ``h`` move onto
``hold_n`` or ``hold``. Where a gate had two pins on the net that lost one, the other moves too, since
two pins of one cell on two nets side by side left the router no room (run 102).
``scripts/address_hold_patch.py`` derives the edits from the routed top's netlist and placement
(``make change-patch``), and the change stage stops unless the committed
``flow/aqaba_agg/change_patch.tcl`` is its answer on the build's routed top. The script simulates
each changed register's logic on random vectors against the intended function and stops on a
mismatch. It takes each tap as near its source as the wiring rule below allows, and never a port's
own net, since every port must meet a buffer before any logic.

.. list-table::
   :header-rows: 1

   * - lane
     - spares
     - pins moved
     - nets
   * - 2
     - ``spare_33_ao21``, ``spare_33_mux``, ``spare_33_buf``
     - 12, all onto ``lane2_address_hold_n``, 12.2 to 20.6 um from the buffer
     - ``in_valid`` from its port buffer's net (40.9 um from the AO22), ``~h`` (15.7 um),
       ``extra_valid`` (10.6 um), ``in_ready`` (19.4 um from the AO21)
   * - 3
     - ``spare_29_ao21``, ``spare_29_mux``, ``spare_29_buf``
     - 12, all onto ``lane3_address_hold_n``, 3.2 to 7.8 um from the buffer
     - ``in_valid`` from its port repeater's net (5.5 um), ``~h`` (7.0 um), ``extra_valid`` (2.3 um),
       ``in_ready`` (4.3 um from the AO21)

The distances are Manhattan distances between the placed cells' origins (``change_patch.tcl``
gives each); a routed branch runs longer, such as ``port_net1330``, which grew from 0.6 to 43.2 um. Six spares are used, two clusters' AO21, AO22 and BUFx4, and no
inverter, since no gate of the held bits needs ``hold``.

Wiring
------

Only the changed nets are routed, on M2 to M4, in a routing session of their own in which every
other net's wiring is held as fixed metal. The router's own incremental route on the routed top
moved eight nets that the change did not touch and took new nets up to M7 (run 101). A net whose pins
change is routed again in full where its wiring keeps to M1 to M4. A net with wiring above M4 keeps
it: where it only gains a pin, a branch is routed from the new pin to its nearest old pin, and where
it only loses pins, the branches to those pins are cut from its wiring (``scripts/change_wires.py``).
Cutting every net left small pieces under the M2 minimum area (run 102), so only nets with wiring
above M4 are cut. In release 1.5 the change touches 22 nets: 6 new, 12 routed again (among them the
four spare ties, which lose pins) and 4 with a branch (``_17338_``, ``net41939``, ``net46404``,
``net46405``). No net is cut. The changed masks are M2 to M4 and V1 to V3, where the router drew the
new wiring, with the vias' M1 pads on the cells' own pins. The sign-off's frozen check holds the base layers, ports, pins, their order, the outline,
the clock tree, and every wire, via and fill on M5 to M9 and V4 to V9 against the routed top before
the change.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - form
     - worst setup slack of the held registers at SS (ps), lanes 0 to 3
   * - 103
     - eight bits, NAND2, AO21 and inverter, ``in_valid`` behind three cells
     - -136.5, -59.3, -96.9, -24.7 (flow)
   * - 104
     - eight bits, AO21, inverter, AO22 and XNOR2, without a buffer
     - -245.7, -103.8, -191.9, -182.6 (flow)
   * - 105
     - eight bits, AO22, BUFx4 and inverter, as above
     - -26.0, -11.8, -18.5, +28.4 (flow; lane 3 took its port's own net)
   * - 106
     - as 105, ``in_valid`` from each port's own net
     - +5.2, +25.1, +22.0, +28.5 (flow); sign-off +12.9 at lane 0, and its electrical check fails,
       since four ports then meet logic before a buffer
   * - 107
     - as 105, every port behind its buffer (``make change-trial``)
     - -28.3, -13.6, -15.4, -3.3 (flow); sign-off -26.4 at lane 0, 16 ends missing
   * - 108
     - four upper bits in every lane
     - -16.2, 0.0, +25.2, +28.6 (flow)
   * - 110
     - four upper bits in lanes 2 and 3 (release 1.5)
     - unchanged, unchanged, +26.2, +30.5 (sign-off); +17.5 and +20.9 in lanes 2 and 3 by the
       flow's final report, which counts the input budget from a later reference arrival

No form of the whole change meets +20 ps in every lane. The spares are x1 cells, the clusters that
are free near the lanes' port buffers are one (``spare_29``), and three lanes reach their next cluster
only 40 um away, while the path from the port buffer leaves about 220 ps for the spares, the
register's own gates and its hold cells. Four bits in lanes 0 and 1 still miss. A form without
``in_valid`` in the load condition would hold nothing while an open lane idles, since ``in_ready`` is
then high. The release's part is the largest that met the target in these runs. Its sign-off reads
+26.2 ps at lane 2's bit 47, now the top's worst setup, against release 1.4's +27.0 ps at
``scan_out[14]`` (run 110).

Checks
------

- ``equiv`` of the sign-off compares the changed top's netlist with the synthesis of the design's
  RTL, and ``rtl`` with the RTL.
- ``make address-hold`` proves from reset that a lane built as lanes 2 and 3 keeps
  ``table_address[7:4]`` in every cycle with neither a read nor an accepted contribution, and that a
  lane with all eight bits held (the next spin's) keeps all eight. The literal rule (unchanged in
  every cycle without a read) cannot hold for a lane that registers its address, since an empty
  lane that accepts a contribution must show its group before the read. ``make address-hold-bad``
  runs the proof on a lane built as lanes 0 and 1, which is release 1.4's lane, and fails: an idle,
  empty lane moves its address from ``9f`` to ``50`` with no read and no accept. Exit 2 (no answer)
  is a failure. Both run in CI.
- ``make equiv-ingress`` proves the lane as lanes 0 and 1 build it equal to release 1.2's, with the
  table address compared only in read cycles, and ``make sim-ingress`` compares the same lane with
  release 1.2's in simulation. Neither bench sets the parameter. With all eight bits held, as in the
  next spin, ``equiv-ingress`` passed, and ``sim-ingress`` fails by its own coverage rule with no
  mismatch: it requires idle cycles in which the two lanes' addresses differ, and a lane that loads
  the group bits only with a push, as release 1.2's does, gives none.
- The benches of the top run on the RTL and, for the scan chains, the reset, the clamps and BIST, on
  the changed netlist.

For the next all-layer spin the change goes in for every bit of every lane, with synthesis placing
the enable, and spare clusters are placed beside the lanes' port buffers as well as on the lattice.

Port budgets in the hand-off SDC
================================

Form
----

We hand off one SDC for each level, mode and corner, ``LEVEL.MODE.CORNER.sdc`` with the modes func
and shift and the corners ss, tt and ff. Each file holds plain SDC commands with numbers, in ps and
fF, written after the clock tree from the routed database and the parasitics of that corner alone.
No file sources a script, sets a variable or names a reference pin.

A port budget against ``core_clk`` or ``bus_clk`` is written as ``set_input_delay`` or
``set_output_delay -clock CLOCK`` with a number that already holds the clock's arrival at the
budgets' reference register at that corner:

.. list-table::
   :header-rows: 1

   * - constraint
     - value written
   * - ``set_input_delay -max``
     - budget + L
   * - ``set_input_delay -min``
     - budget + E
   * - ``set_output_delay -max``
     - budget - L
   * - ``set_output_delay -min``
     - budget - E

E and L are the early and late arrival of the clock's rising edge at the reference register, with
the SDC's derates, as the router times the routed top on that corner's parasitics. The reference
register is the rising-edge register of that clock (macros, clock gates and dividers left out) whose
arrival, taken midway between early and late, lies nearest the mean over the clock's rising-edge
registers at that corner. The file's header names the register with its E and L. Budgets against the forwarded clock ``cfg_clk_out`` count from the ``cfg_clk_out``
pin, as before, and carry no arrival.

Why it equals the sign-off's definition
---------------------------------------

The sign-off reads the project SDC in one session for each mode and corner. Its helper picks the
reference register by the rule above, and its timer then counts a ``-max`` budget from that
register's late arrival and a ``-min`` budget from its early arrival, at inputs and outputs alike.
At the top in func mode at SS, the register is ``u_counters.counts[61]``, the clock's mean is
345.1 ps, and the required time at ``scan_out[14]`` counts from the late arrival, 372.3 ps. Any
timer adds nothing at a port to a budget given against ``-clock`` alone, so a file holding E and L
is read as the sign-off reads the project SDC.

The numbers are not the sign-off's own: the router picks the register on the hand-off parasitics,
and the sign-off's timer averages over every register of the clock, so the two land a few registers
apart (``counts[290]`` against ``counts[61]`` for ``core_clk``, ``stage[165]`` against ``bus_out[236]``
for ``bus_clk``). We measured the result on release 1.4's top (run 109). With the hand-off SDC and the sign-off's own parasitics,
OpenSTA puts every one of the 1964 setup and 1730 hold paths that start or end at a port within
2.9 ps of the sign-off in func mode at SS. The rest is the choice of register, which is made on
the hand-off parasitics (``u_counters.counts[290]``, ``u_bus_pipe.stage[165]``) and lands a few
registers away from the sign-off's.

Why it is not kinder
--------------------

- A budget is neither loosened nor tightened, only moved by the choice of register and the router's
  arrival there, and the hand-off check holds every path at a port to within 5 ps of the sign-off's
  on the sign-off's own parasitics, and the worst to within 3 ps.
- No timer can credit the common clock path against a number. With a reference pin, the router
  counted an output's setup from the early arrival plus that credit and its hold from the late
  arrival less it. On release 1.4's hand-off that read the top's outputs 16 to 43 ps short, and
  another timer could take the same credit the other way.
- Each file holds one corner's arrivals. At the top, E is 319.3 ps at SS and 175.3 ps at FF, so an
  SS file read at FF would give inputs 144 ps more hold margin than the sign-off does. The corner
  is in the file's name and header, and the check times each file at its own corner only.
- ``make handoff`` times each file from the handed-off netlist, SPEF and Liberty alone, and fails
  when the router's worst setup or hold at SS or FF is negative, differs from the sign-off's figure
  by more than 3 ps without an explanation at each of its ten worst endpoints, or when a path at a
  port reads more than 5 ps kinder than the sign-off on its parasitics. ``make handoff-check-bad``
  shows it failing on output budgets 40 ps tighter and 40 ps looser, on input budgets 40 ps looser,
  and on the SS file read at FF.

The flow's reading in the next all-layer spin
---------------------------------------------

Since release 1.4, the stages after the clock tree read the project SDC with its reference pins,
and the router counts the output budgets from the early arrival with the common path credited.
It reads them 28 to 38 ps short, so its repair takes the scan outputs behind the slices' clamps
for out of reach. This release does not change the SDC that the base stages read.

In the next all-layer spin each stage after the tree will resolve the budgets as the hand-off
does, once for each scene. It reads the project SDC as now, picks the reference register at that
scene's corner alone, writes E and L into the delays and reads the result back before repair.
Since the arrivals move with every repair and ECO, the stage does this again at its start. The
router should then read the scan outputs within 3 ps of the sign-off, and we will hold the flow's
final report to the same comparison as the hand-off.

Known differences that are not budgets
--------------------------------------

- On internal paths the router's delay calculation and extraction differ from the sign-off's by up
  to 16 ps at the slice's SS. The check explains them endpoint by endpoint.
- In shift mode the router credits 12.8 ps less common path than the sign-off on the lockup latch
  ``scan_lockup_0_165``, whose launch and capture edges differ (24.4 against 37.2 ps at SS, on the
  same layout and parasitics, run 109). ``constraints/handoff_explained.txt`` records the measured
  difference at SS and FF, and the check accepts it while it stays within 1 ps of that.
- OpenSTA with the kit's clock-gate view, whose clock arc carries a ``when`` condition, loses
  ``cfg_clk``'s insertion delay in shift mode. An integrator on OpenSTA sees the top's hold from
  ``cfg_clk`` to ``core_clk`` at -160.6 ps at SS, and +11.8 ps once the condition is removed.

Verification
============

Two small Murphi models of the slot protocol and of the slice pipeline come before the slot
pipeline's RTL. Protocol models describes them, what they leave out and what they found. A reference
model of the whole block at transaction level serves as the bench's scoreboard.

One self-checking top-level bench, written from this specification, tests the slices where they
stand. A checker bound to every slice judges the slice's ports in every run as well: the hold of
``cpl_data``, the length of a slice's BIST run, the first running cycle after a clear, and when a
``bist_start`` may arrive. The bench's runs are these:

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - sustained load, every slice offered one contribution each cycle, bus random, prints
       ``FIGURE slice_rate_permille``
   * - ``+test=latency``
     - no contention, prints ``FIGURE latency_cycles``
   * - ``+test=reset_core``
     - core reset alone in mid-traffic, accesses in the first cycle after it ends, the cycles from
       each edge of the core pin alone and of both pins together to each port, at both phases of
       ``cfg_clk_out``, then core and configuration resets overlapping in mid-traffic in both orders
       of assertion and of release
   * - ``+test=reset_cfg``
     - configuration reset alone in mid-traffic, an AXI access in the first cycle after it ends, the
       cycles from each edge of the pin to the AXI port, and a table write held by BIST and cut by a
       configuration reset of 12 or 3 cycles at 24 offsets from its response, from deep in the test
       to after the core has made it, with a read of the entry at once and one after BIST
   * - ``+test=reset_cfg +access_at_release``
     - the same, with the master starting its read as soon as the AXI readys rise after the pin, so
       that after a 3-cycle pulse the port takes the read at the edge at which the reset arrives
   * - ``+test=reset_slice``
     - slice reset through ``power_down_request`` in mid-traffic, an access in the first cycle after it
   * - ``+test=power_cycle``
     - power-good loss in mid-traffic, power-down and power-up of VDD_AGG, release within 200 cycles
   * - ``+test=bist``
     - BIST of all 36 macros over AXI, clean and with a stuck bit in one macro, and started while
       contributions are on their way to slice 0; a core reset while a start waits for the clamps,
       and STATUS while a start waits behind a power-down request or power-good low
   * - ``+test=boundary``
     - slice boundary under hold, back-pressure and age-out
   * - ``+test=slot_rules``
     - execute, lane drop and ageing rules, slot numbering, table clear
   * - ``+test=table_write``
     - AXI table writes against stalled lanes, core reset during a table access
   * - ``+test=scanner``
     - scanner reach and bounds, scrubbing of a damaged word and of a forwarded result, and 448 slots
       of one slice aged together while its S0 takes a request every cycle
   * - ``+test=registers``
     - register map, SLVERR cases, field clamping, counters

Every run also checks ``cfg_clk_out`` from its startup reset on, through every reset. Outside the
resets each rise comes two ``core_clk`` periods after the one before, within 1%, and the clock never
pauses for more than 2.5 periods. From the fall of either reset pin until both pins have been high
for 8 ``core_clk`` edges, the clock may keep that period or stop, but only low, so no rise may come
less than two periods after the one before. Every high time is one ``core_clk`` high phase within
1%, and from the eighth ``core_clk`` edge of the startup reset on ``cfg_clk_out`` is never unknown.
When a configuration reset outlasts a core reset, the bench holds ``cfg_rst_n`` low for at least
three rises of ``cfg_clk_out`` after the core reset ends, because a stopped clock restarts only
then.

With all traffic in one bank a check op for a slot of that bank waits 64 cycles and enters S0 in the
cycle before the next forced scan stall, so the lane misses two cycles in a row (gaps of 67 and 1),
which the scrub case of ``+test=scanner`` relies on with its damaged words in the traffic bank. A
flagged slot of another bank enters one or two cycles after that stall.

The divider of the RTL freeze held its clock gate open while the core reset was asserted, so
``cfg_clk_out`` ran at the ``core_clk`` rate there and every run failed the period check in its startup
reset. The divider and the reset control were changed for that reason (see RTL freeze), and all
twelve runs pass on them in both simulators. The check also accepts a clock that keeps the 2 ns
period through every reset, as a copy of the divider showed in the four-state simulator. Design
review lists the cases that each run covers.

The period check was seen to fail on the following copies of the divider, in the four-state
simulator.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The divider of the RTL freeze
     - every run: ``cfg_clk_out rose 1.000 ns after its last rise, under its 2.000 ns period (core_rst_n
       0, cfg_rst_n 0)`` at cycle 4 of the startup reset
   * - The same behaviour from 1,000 ns on only, after the startup reset
     - the same message with ``core_rst_n 0, cfg_rst_n 1`` in ``+test=reset_core`` (cycle 1,448) and
       ``+test=table_write`` (cycle 3,316)
   * - The gate held open while ``cfg_rst_n`` is low, from 1,000 ns on
     - the same message with ``core_rst_n 1, cfg_rst_n 0`` in ``+test=reset_cfg`` (cycle 1,008), and
       with both pins low in the first overlap of ``+test=reset_core`` (cycle 5,316)
   * - The clock stopped high in the core reset
     - ``cfg_clk_out high for 1.000 ns (core_rst_n 0, cfg_rst_n 0)``
   * - Pulses of 0.2 ns, 2 ns apart, in the core reset
     - ``cfg_clk_out high for 0.200 ns, expected 0.500 ns (core_rst_n 0, cfg_rst_n 0)``

The reset reach checks of ``+test=reset_core`` and ``+test=reset_cfg`` assert the counts of Interface,
section Reset pins at the ports, exactly where the phase of ``cfg_clk_out`` leaves one value and
within the two values where it does not, and both phases are run. The held-write case judges every
AXI response and requires the read at once and the read after BIST to agree. Both kinds were seen to
fail in the four-state simulator on these inputs, made outside the repository.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - A group table that takes an access's fields as soon as its request rises and carries the
       access out after BIST even when the request has dropped
     - ``+test=reset_cfg``: ``entry 1018 reads 00000000 after a cfg reset -2400 cycles from the held
       write's response and 83a94400 after BIST`` (cycle 8,897)
   * - ``in_ready`` low expected 4 edges after ``core_rst_n`` falls
     - ``+test=reset_core``: ``core_rst_n fell: in_ready low after 5 core_clk edges, expected 4 to 4``
       (cycle 5,368)
   * - AXI readys high expected 3 edges after ``cfg_rst_n`` rises
     - ``+test=reset_cfg``: ``cfg_rst_n rose, AXI port free: AXI readys high after 4 core_clk edges,
       expected 3 to 3`` (cycle 2,193)

``+test=reset_cfg +access_at_release`` failed on release 1.1's RTL, in both simulators, at the cut
2 cycles before the held write's response with a 3-cycle pulse: ``AXI access 339 got no response in
6000 cycles`` (cycle 120,475 two-state, 120,649 four-state). The pin had risen before the reset
reached the configuration side, so the readys were still high, and the port took the read at the
edge at which the reset arrives. The next ``cfg_clk`` edge cleared it, and no response followed. The
readys cannot fall earlier, since only ``cfg_reset`` itself knows of the reset at a ``cfg_clk`` edge
and the ports change only on those edges. That edge now drops the accesses taken before it and
keeps the one taken at it, which is carried out after the reset (``aw_taken``, ``w_taken`` and
``ar_taken`` in ``agg_axi_regs``), and the run passes (run 056). The sign-off's bench runs the runs
of the design file, which leave it out.

The divider and the reset control also have a four-state bench of their own (``make sim-clocks``). It
drives the two reset pins in every order of assertion and release, with random lengths and overlaps
at random points of the core cycle, and checks each rule of Clocks and resets above: the pulse
shape, the period, the stop only while both resets are held, the restart and the end of a pause,
that the configuration side sees the core reset and takes its own before the clock stops, and that
``test_mode`` keeps the clock running. One episode in five releases one pin less than two core
cycles before the other falls, in either order. A pin change in the last 0.3 core periods before an
edge reaches the synchronizer only after that edge in half the cases, as a late resolution would,
so the bench reaches both bounds of the pause (8 edges and 4 periods). Without it every such pause
lasts 3 periods and ends at the seventh edge. Every pulse of the minimum width must reach its reset,
and odd seeds hold the power-up reset for exactly its minimum. Its copy of the configuration reset
register loads only on a known ``cfg_clk`` edge, as a cell does, so the power-up is judged as the
netlist would take it.

The checks of the pause and of the minimum pulse were seen to fail on these inputs, in seed 1 where
one run is named.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The bench's restart bound at 7 edges
     - every seed, 52 to 80 errors: ``cfg_clk rose at core edge 8 after cfg_rst_n rose, later than edge
       7``, first at 59.5 ns in seed 1
   * - The bench's pause bound at 3 periods
     - every seed, 1 to 6 errors: ``cfg_clk paused for 4.000 ns with the resets never held together,
       over 3 periods``
   * - A copy of the reset control that stops the clock two edges after the configuration pin's
       synchronizer, not four
     - 33 pauses in the reverse order, ``cfg_clk paused for 3.000 ns, but cfg_rst_n did not rise just
       before core_rst_n fell``, besides 291 ``cfg_clk stopped before a cfg_clk edge took the
       configuration reset``
   * - Core resets alone shorter than the minimum, within one core cycle
     - ``core_rst_n held for 0 core edges, and core_reset did not follow``, and ``core reset ended
       without a cfg_clk edge that saw it`` where the pulse was taken for one cycle only
   * - The bench without late resolution
     - pauses of 3.000 ns at most and first rises by edge 7, and ``no pause with the resets apart, no
       pulse of the minimum width or no late change judged``

The AXI slave has a four-state bench of its own as well (``make sim-axi-reset``), with the divider
and the reset control, against a master that ``cfg_rst_n`` resets. Each episode pulses the pin for 3
to 8 core cycles, half of them the minimum, at a random point of the core cycle, with the same late
resolution as above. The master abandons what it had open and, after the pin rises, at once starts
one of these: a read; a write with address and data together; a write whose data comes first after
an address taken before the pulse; a write whose address comes first after data taken before the
pulse; or nothing, with a response pending at the pulse, which it takes only from the third rise of
``cfg_clk_out`` after the pin rises. Each access must be made exactly once, with its own address and
data, and answered. After each episode both registers are written and read back in either order, and
every part must be taken at the first rise at which it is offered. Four seeds run 5,000 episodes
each, and in about a fifth of the episodes of the first four cases a part is taken at the rise at
which the reset arrives. It was seen to fail on these copies of the slave, made outside the
repository.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - At the arrival edge the slave keeps an address or data taken before it when the other half
       is taken at the edge (review finding M1's proposed change)
     - 896 to 910 errors a seed, first ``B taken with no write open whose address and data were both
       taken``
   * - A copy of the slave that drops at the next edge the access taken at the arrival edge, as
       release 1.1's slave did
     - 869 to 919 errors a seed, first ``write of 0x008 after a 3-edge pulse not answered within 30
       rises``
   * - Release 1.5's slave, which cleared the kept parts in a core reset
     - the core-reset episodes fail at offsets -2 and -1, 31 to 36 errors a seed, first ``write of
       0x008 after a configuration reset got no response within 30 rises``
   * - A reset control whose long-stop flag is never set
     - the long-stop episodes fail, 275 to 300 errors a seed, first ``response (bvalid 1 rvalid 0) 6
       rises after the reset arrived, after a clock stop of six cycles or more``

After the random episodes come two further kinds. In 144 a seed ``core_rst_n`` falls from two edges
before to three edges after the ``cfg_rst_n`` rise, held for 3 to 10 edges, with an access taken at
the arriving rise in each offset, and every access must be answered exactly once. In 200 a seed both
pins are held low together for 12 to 20 edges after an access was taken as the configuration reset
arrived; no response may come for it, and a fresh access afterwards is answered exactly once.

=======================
aqaba-agg specification
=======================

aqaba-agg is the reduction slot engine of the collective switch, and the switch carries two of them.
Contributions arrive from the ingress pipelines on four 48-bit valid/ready streams. The top looks up
each contribution's group in a group table, finds the group's slot window, and steers the contribution
by slot to one of four identical slices. A slice keeps a contributor bitmap for each of its 512 slots
and posts a completion when a slot has heard from every member of its group. The top merges the
completions onto one 96-bit valid/ready stream and counts drops in AXI4-Lite registers.

The block is built in ASAP7 for 1.0 GHz. The four slices are hardened partitions on the switchable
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
   * - slice
     - ``agg_slice``
     - ``u_slice0`` to ``u_slice3``
     - VDD_AGG
     - eight ``fakeregfile_128x64`` (1R1W)
     - 20,000 each
   * - top
     - ``aqaba_agg``
     - 
     - VDD
     - four ``fakeram_256x128`` (single port)
     - 17,000

The planned total is about 97,000 placed cells and 36 macros. The synthesized counts of each level
are recorded with the first synthesis run in the run table.

The completion queue depth ``CQ_DEPTH`` is the sizing parameter. It is a constant of the package
``agg_pkg`` (a hardened block is instantiated without parameter overrides), 8 for now, and it may lie
anywhere from 4 to 16. We choose it from the synthesized cell counts and record the choice with that
run. Throughput does not depend on it (see Throughput).

Modes are ``func`` and ``shift``. Clocks are ``core_clk``, ``cfg_clk`` with its forwarded copy
``cfg_clk_out``, and ``bus_clk``.

Units
=====

Top units
---------

``agg_ingress`` (four lanes)
   A skid buffer takes the lane's stream. The lane reads its own table copy, selects the 32-bit entry,
   computes the slot and applies the lane drop rules (see Slot rules). The selected entry and slot
   are registered, and a lane reads its table only when that register can take the result, so a
   stalled lane never depends on the macro's read data holding.

``agg_group_table``
   Four copies of the 1,024-group table, each one ``fakeram_256x128`` holding four entries a word,
   behind ``agg_sram_sp_256x128``. Entry g sits in bits [32k+31:32k] of word g / 4, with k = g mod 4. An AXI write of one entry is a read-modify-write of its 128-bit word,
   made on all four copies together, and it takes two lookup cycles from every lane. An AXI read
   reads copy 0. After a core reset and after BIST the controller writes zeros to all 256 words of
   every copy in parallel, which marks every group invalid.

``agg_steer``
   A 4x4 crossbar with a round-robin arbiter for each slice and a request register at each slice
   boundary. A lane is granted a slice only while the top holds a credit for that slice's request
   FIFO, and never while that slice's data clamps are closed.

``agg_completion_merge``
   A four-entry completion FIFO for each slice, bypassed when empty, which returns a credit to the
   slice for each entry popped. Each completion and drop event from a slice passes two qualification
   stages (see Power domains and the sequencer). A round-robin merge then writes the source slice
   number into slot bits [1:0] and drives the registered ``out_*`` stream.

``agg_clamp``
   AND gates on VDD on every slice output, in two groups (see Power domains and the sequencer).

``agg_power_sequencer``
   Isolates, waits for power-good, resets and clears the slices before it opens the data clamps.

``agg_counters``
   32-bit wrapping counters on ``core_clk``. Each takes at most four events a cycle.

``agg_axi_regs``
   The AXI4-Lite slave on ``cfg_clk``, the configuration registers and the table window.

``agg_table_bist``
   March test of the four table macros, started over AXI.

``agg_bus_pipe``
   Exactly two register stages on ``bus_clk`` between ``bus_in`` and ``bus_out``, with no reset and no
   other logic.

Wrappers
   ``agg_sram_sp_256x128``, ``agg_sram_1r1w_128x64``, ``agg_clock_gate`` (the ICG with test enable),
   ``agg_sync`` (two-flop synchronizer) and ``agg_clock_divider`` (the clock gate that makes
   ``cfg_clk``).

Slice units
-----------

A slice holds 512 slots in four banks. A bank is two ``fakeregfile_128x64`` macros behind
``agg_sram_1r1w_128x64``, one for each half of the slot word. Each half carries 57 data bits and a
(64,57) SEC-DED code.

``agg_slot_pipe``
   The read-modify-write pipeline, one op a cycle (see Slice pipeline).

``agg_scanner``
   Walks the banks and queues check ops for aged or damaged slots (see Ageing and the scanner).

``agg_completion_queue``
   ``CQ_DEPTH`` entries of 96 bits, sent while the slice holds a completion credit.

``agg_slot_clear``
   Writes FREE to all 512 slots after reset and after BIST, four banks at once in 128 cycles, then
   raises ``clear_done``.

``agg_slice_bist``
   March test of the slice's eight macros, with a fail bit for each.

Formats
=======

The contribution, group entry, completion and slot word are specified bit by bit in Interface,
section Formats. Two rules on them matter throughout.

- The slot of a contribution is ``(window_base + (sequence mod 2^window_log2)) mod 2048``, with a
  ``window_log2`` above 11 read as 11. Slot bits [1:0] pick the slice, bits [3:2] the bank and bits
  [10:4] the row, so consecutive sequences of a group spread over the slices.
- Epochs are 8-bit serial numbers. Epoch e is newer than f when (e - f) mod 256 lies in 1 to 127.
  It is older when the distance lies in 128 to 255, so a distance of exactly 128 counts as older.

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
first contribution. Every accepted contribution writes the current tick count ``age_now`` into the
slot's stamp. The slice does not check that p belongs to the group. It counts distinct ports only.

Ageing and the scanner
----------------------

``age_now`` is an 8-bit tick counter in the top, advanced every ``2^age_shift`` core cycles and sent to
all four slices, so every slice ages alike. The age of a slot is (``age_now`` - stamp) mod 256, and a
slot is aged when its age is at least ``age_limit``. ``age_shift`` lies in 10 to 15 and ``age_limit``
in 1 to 192 (see Interface, section Register map).

The scanner keeps a row pointer for each bank and visits the banks in strict turn, one slot a
cycle. It waits while S0 reads the bank whose turn it is. It registers the raw word and computes its
syndromes in the next cycle, and it queues a check op for an OPEN slot that is aged, for a DONE slot
that is aged, and for a word whose syndrome is nonzero in either half. The queue holds one op, and a
slot that finds it taken is read again on its bank's next turn. A check op executes in S3 on corrected and forwarded data, so it sees
every contribution that reached the slot before it:

.. list-table::
   :header-rows: 1

   * - slot read in S3 by a check op
     - outcome
   * - uncorrectable
     - write FREE, drop event of cause uncorrectable
   * - OPEN and aged
     - abandoned completion (kind 1) with the partial bitmap, write DONE with stamp = ``age_now``
   * - DONE and aged
     - write FREE, no completion
   * - anything else
     - write the corrected word back

Because an abandoned slot is stamped again, a late contribution to it is still dropped as late for a
full ``age_limit``. Because an aged DONE slot returns to FREE, an idle DONE slot cannot block its group
once the group's epochs move more than 127 ahead.

When the scanner has waited 64 cycles for a bank, or a check op has waited 64 cycles, the slice
leaves its request FIFO unpopped for one cycle to make room. A lap of all 512 slots therefore takes
at most 512 x 65 = 33,280 cycles.

Bounds
------

- A lap spans at most 33,280 / 1,024 = 32.5 tick periods, so a slot's age advances by at most 33
  between two visits. With ``age_limit`` at most 192 some visit sees an age from ``age_limit`` to 224,
  below the stamp's wrap at 256, so no aged slot escapes the scanner.
- With ``out_ready`` held high, an OPEN slot that gets no further contribution posts its abandoned
  completion within ``age_limit`` x ``2^age_shift`` + 33,280 + 128 cycles of its last accepted
  contribution. The 128 cycles cover the check op's wait and its path to ``out_valid``.
- A group must not advance 128 epochs or more within ``age_limit`` ticks plus one lap
  (``age_limit`` x ``2^age_shift`` + 33,280 core cycles). Otherwise a contribution can meet an idle
  slot of its own group that the scanner has not yet freed, find its own epoch older than the
  slot's, and be dropped as slot stale.
- An enabled floor must be advanced by software before the group's epochs reach 128 past it, since
  from there on every contribution of the group reads as older than the floor.

Windows
-------

A group uses ``2^window_log2`` consecutive slots from ``window_base``, wrapping at 2048, so a window
ranges from one slot (``window_log2`` = 0) to all 2048 (11 and above). Windows of different groups
may overlap. A contribution that finds an OPEN slot of another group is then dropped as conflict,
so software normally gives each group its own window.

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

When the completion queue cannot take a completion in the next cycle, a registered hold stops the
whole pipeline for that cycle. Every stage keeps its op, no macro is read or written, the macro's
read data holds, and the request FIFO is not popped. Ops keep their distances, so forwarding is
unchanged.

The slice boundary runs on credits in both directions. Valid, data and credit are registered on both
sides, and four entries cover that round trip: the slice's request FIFO ahead of S0 and the top's
completion FIFO for each slice. The top starts with four request credits for a slice when it leaves
reset, and the slice with four completion credits. Both FIFOs are bypassed when empty. The hold and
the check op act only behind the request FIFO, so nothing in flight across the boundary is lost.
The request FIFO is not popped during reset, clear and BIST.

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

This leaves no spare cycle. The boundary FIFOs must be bypassed when empty, and the paths through the
channels stay single-cycle (about 125 um in 400 ps). The bench's latency run measures it.

Throughput
==========

Each slice executes one op a cycle, so the block accepts up to four contributions a cycle. A slice
takes one contribution every cycle while it is offered one, except in these cycles:

- a cycle in which the scanner forces a stall or a check op takes the pipeline
- two lookup cycles on every lane for each AXI table write
- cycles of hold, which occur only when a slice's completions come faster than the top takes them

The merge delivers at most one completion a cycle for the whole block, and none while ``out_ready`` is
low. With group sizes of four or more and ``out_ready`` high the completions keep up with the
contributions on average, and the completion queue only absorbs bursts. Its depth therefore does not
set the sustained throughput. The specification's target is 1,000 contributions per slice per
thousand cycles in the bench's workload run, with every slice offered one contribution each cycle
and the bus toggling at random.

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
core cycle, so it pulses on alternate ``core_clk`` edges. The core reset holds the gate open, so
``cfg_clk`` runs at the ``core_clk`` rate during that reset and the configuration domain can take its own
reset at the same time. In shift mode ``test_mode`` holds the gate open, so
``cfg_clk`` follows ``core_clk``. Because ``cfg_clk`` is synchronous to ``core_clk``, paths between the two
are timed as ordinary single-cycle paths of 1 ns with no synchronizers. A signal that passes between
them is a level held for at least one ``cfg_clk`` period, and a table access uses a four-phase
request and acknowledge. ``bus_clk`` clocks only the two bus stages, and no path joins it to the
other clocks.

Every register has a synchronous reset, since the ASAP7 scan flops have none. The two bus stages are
the exception and have no reset. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous pins, each
synchronized into its own domain by ``agg_sync``.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - ``core_clk``
     - Resets all core logic of the top: lanes, steering, merge, counters, tick counter, the tables'
       controller and the sequencer. The sequencer closes both clamp groups and resets the slices. Once
       the reset ends, the tables and the slots are cleared again, so every table entry is lost.
       ``in*_ready`` stays low until both clears are done. A completion in the output register is lost.
       The configuration registers keep their values.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Resets the AXI slave and the configuration registers, so ``power_down_request``, ``age_shift``
       and ``age_limit`` return to their reset values. Counters, tables, slots and traffic go on. A
       table access already handed to the core side completes there, and its response is dropped.
   * - slice reset
     - the slices, from the sequencer
     - Asserted by ``power_down_request`` (or a power-good loss) and released by the sequencer. The
       slices are isolated, reset and cleared. Contributions not yet in a slice are discarded, and
       the table contents are kept.
   * - none
     - ``bus_clk``
     - The bus stages hold data only.

No port accepts a transfer while the logic behind it is in reset. ``in*_ready`` is low during the core
reset, the clears and BIST, and while the data clamps are closed. ``out_valid`` is low during the core
reset. The AXI port accepts nothing while either domain is in reset.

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
falls, and no scan register drives them in test mode, where VDD_AGG must be powered. While
``iso_data`` is closed the top holds in reset every register that faces the slices (completion FIFOs,
drop registers, credit counters), the lanes' skid, lookup and request registers and the steering
request registers, and ``in*_ready`` is low. ``agg_isolated`` is a registered copy of "``iso_data``
closed".

The sequencer starts isolated, with the slices in reset. When the synchronized ``agg_power_good`` is
high and no power-down is requested, it opens ``iso_status``, holds the slices' reset for 8 cycles,
releases it, waits for all four ``clear_done`` and then opens ``iso_data``. A loss of power-good, a core
reset or a power-down request closes both groups at once and asserts the slices' reset.

Power-good to release must take at most 200 core cycles. We count about 145: 3 for the synchronizer
and the sequencer's register, 8 of reset, about 6 for the reset and ``clear_done`` to cross the
boundary registers, and 128 for the clear.

The clamps close on the raw pin, asynchronously to ``core_clk``, so a completion or drop event that
the top captures as power-good falls may be partly clamped. Every completion and drop event from a
slice therefore waits two cycles in the qualification stages, and it goes on only if the
synchronized ``agg_power_good`` stayed high and ``iso_data`` stayed open through both. Otherwise it is
discarded. This path from ``agg_power_good`` through the clamps is asynchronous by design.

Test
====

Scan chains follow the clock domains and are stitched by location after global placement: four in
each slice and eight in the top, 24 in all, on ``scan_in`` and ``scan_out`` (see Interface, section
Top ports). A lockup latch is placed where a chain changes clock, and no chain ends on a
synchronizer's first stage. Clock gates have their test enable tied to ``scan_en``, and the divider's
to ``test_mode``. Shift runs at 100 MHz on every clock, with VDD_AGG powered and ``agg_power_good`` high.
The RTL ties the top's and the slices' scan outputs to 0, and the chains exist only in the netlist
after stitching.

Memory BIST covers all 36 macros with a March test that finds a stuck read data bit. It is started
and read over AXI, with a fail bit for each macro, and it ends by clearing the slots and the tables.
It must pass on the final netlist.

Floorplan
=========

Slice outline
-------------

The slice is 1.5 times as wide as it is tall and 53% utilized. Utilization is measured on the routed
slice by the project's own script, as standard cells without fill and decap, plus macros, over the
core area. We size the outline from synthesis and correct it once the first scan netlist is placed.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells at synthesis (estimate before the first run)
     - 2,400 um2
   * - x 1.25 for scan, taps, hold buffers on the macro inputs and the clock tree
     - 3,000 um2
   * - eight macros of 8.36 x 33.6 um
     - 2,247 um2
   * - core at 53%, (3,000 + 2,247) / 0.53
     - 9,900 um2
   * - outline at 1.5:1, 300 rows of 0.27 um
     - 122.04 x 81.00 um

Every pin is on the long edge that faces the spine, which is the south edge in the slice's own
orientation. The eight macros stand in a row along the north edge as four banks. Each bank's two
macros are mirrored so that their pin edges face a shared channel of about 6 um for that bank's
drivers and hold buffers. Logic fills the band between the macros and the pin edge.

Die and spine
-------------

The slices stand in two rows of two, with the spine of top logic between the rows. North-row slices
are placed R0 with their pins facing south, south-row slices MX.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
   * - die width 256 um
     - two slices of 122 um and a channel of 12 um
   * - spine height 96 um
     - the table macros' 84 um and a 6 um halo above and below, kept free of cells
   * - die height 258 um
     - two slices of 81 um and the spine

The channels between the slices of each row are at most 12 um wide. The contribution pins sit on the
north edge, centred on the north channel, and the completion pins on the south edge, centred on the
south channel. Contributions come down the north channel to the lanes at the spine's centre, requests
go out to the four slices, and completions merge at the centre and go down the south channel. A
channel offers about 770 vertical tracks on M3, M5 and M7, against 200 contribution nets in the north
and 98 completion nets in the south. The path from a pin to the spine's centre is about 125 um.

The tables stand in the spine, and each lane sits against its own table's pin edge so that only the
bus crosses a table. The bus runs west to east along the spine on M4 and M6, and only on M6 over the
tables, since the tables block M1 to M4 and M5 and M7 run north to south. Over a table the bus takes
544 of M6's 1,312 tracks. The two bus stages are in the spine on VDD. A bus port path has
909 - 27 - 360 = 522 ps for its wire and flop, and the path between the stages has a whole period.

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
slice. There the spine offers about 2,000 M4 and 1,500 M6 tracks on each edge. Slices route to M6
and the top to M7. M8 and M9 carry power only.

Power grid
==========

Bumps stand on a 50 um array, VDD_AGG over the slices, VDD over the spine and VSS between. Each rail
has its own grid. The project keeps a bump-to-rail map, and the sign-off's power sources are read
from it. VDD is fed only by the spine's bumps.

- Slice grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The M5 straps cross the bank
  macros' M4 supply pins.
- Top grid: M8 and M9 straps under the bumps, and M7 down to the slices' M6 pins and to the spine's
  grid. A macro grid crosses the table macros' M4 supply pins.

The static IR drop must stay within 3% per rail at 1.25 times the peak power. Since the drop scales
with the current, that is 2.4% at the peak workload. A slice's drop adds to that of the top's grid
above it, so we split the 2.4% into 0.8% in the slice and 1.6% in the top. The top takes the larger
share because VDD_AGG crosses M9 to M7 before it reaches the slices, and VDD comes only from the
spine's bumps. The peak workload has every slice busy every cycle and the bus toggling at random,
with 1.2 mW for each 1R1W macro and 2.0 mW for each table macro. The rails' peak power comes from the
activity of the bench's workload run.

Sizes and margins
=================

The figures below were estimated by hand before synthesis. Both macro models are typical only, so
their paths carry a 10% derate, and every figure that rests on them is an estimate. A register path
has 970 ps, the period less its 3% uncertainty.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - limit
   * - macro read and bank select (218 ps clock-to-output before derate)
     - about 600 ps of slack
     - 970 ps path
   * - execute loop at SS
     - about 650 ps
     - 970 ps path
   * - table read with entry select and slot add
     - about 660 ps
     - 970 ps path
   * - port paths over about 125 um
     - single cycle
     - external delays of Interface, section Top ports
   * - power-good to release
     - about 145 cycles
     - 200 cycles
   * - contribution to completion
     - 13 cycles
     - 13 cycles
   * - static IR drop at the peak workload
     - 
     - 0.8% slice, 1.6% top

The slice's port budgets are derived in Constraints and budgets. Measured figures are recorded with
the runs that made them.

Known risks
===========

- The same-slot loop and the SRAM read with its bank select each get one cycle.
- ``fakeregfile_128x64`` needs about 50 ps of hold at every corner, on about 640 inputs a slice.
- Contributions and completions reach the spine through channels of at most 12 um, beside the bus.
- VDD is fed only by the spine's bumps.
- The latency has no spare cycle.

Verification
============

Two small Murphi models of the slot protocol and of the slice pipeline come before the slot
pipeline's RTL. Protocol models describes them, what they leave out and what they found. A reference
model of the whole block at transaction level serves as the bench's scoreboard.

One self-checking top-level bench, written from this specification, tests the slices where they
stand. Its runs are these:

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
     - core reset alone in mid-traffic, accesses in the first cycle after it ends
   * - ``+test=reset_cfg``
     - configuration reset alone in mid-traffic, an AXI access in the first cycle after it ends
   * - ``+test=reset_slice``
     - slice reset through ``power_down_request`` in mid-traffic, an access in the first cycle after it
   * - ``+test=power_cycle``
     - power-good loss in mid-traffic, power-down and power-up of VDD_AGG, release within 200 cycles
   * - ``+test=bist``
     - BIST of all 36 macros over AXI, clean and with a stuck bit in one macro
   * - ``+test=boundary``
     - slice boundary under hold, back-pressure and age-out
   * - ``+test=slot_rules``
     - execute, lane drop and ageing rules, slot numbering, table clear
   * - ``+test=table_write``
     - AXI table writes against stalled lanes, core reset during a table access
   * - ``+test=scanner``
     - scanner reach and bounds, scrubbing of a damaged word
   * - ``+test=registers``
     - register map, SLVERR cases, field clamping, counters

Design review lists the cases that each run covers.

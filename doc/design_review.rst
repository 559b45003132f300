=============
Design review
=============

Before any design work the plan was reviewed against the requirements by working concrete cases
through it, and only a fault that could be shown with a failing case was recorded. The findings are
R1 to R13, and a second review of the same kind found C1 to C6. Each was taken as it stood, and the
specification was fixed before the RTL. Later, the protocol models found P1 to P3 while their sender
rules were settled, and the bench found B1 and B2 in the RTL, which was fixed. The last column names
the bench run (see the specification, section Verification), the model or the flow run that covers
each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ready registered on both sides of the slice boundary, a slice that holds at cycle t is
       seen by the top at t + 2, so the request loaded at t + 1 is overwritten. Size-1 groups into one
       slice with ``out_ready`` low lose two accepted contributions uncounted, and the top's single
       completion register is overwritten twice.
     - serious
     - Credits in both directions, a four-entry request FIFO ahead of S0 and a completion FIFO for
       each slice in the top (six entries since B2), both bypassed when empty. The hold and the check
       op act only behind the request FIFO.
     - ``+test=boundary``, and the pipeline model (every request enters S0 exactly once)
   * - R2
     - A group of size 1 arms a FREE slot with count 1 and never completes, since only the rule for an
       OPEN slot of the same epoch tested the count. The slot later ages out as abandoned.
     - serious
     - The count is tested after every accepted update, arm and re-arm included.
     - ``+test=slot_rules``
   * - R3
     - The clamp enables came from sequencer registers on the top's scan chains. In shift they follow
       the shifted data and zero the slice chains' ``scan_out``.
     - serious
     - Each clamp group's enable is ``agg_power_good & (test_mode | open)``, and VDD_AGG must be powered
       for scan.
     - scan shift simulation through all 24 chains with ``test_mode`` and power-good high
   * - R4
     - Power-good falls, and the clamps close only when the synchronized signal reaches the sequencer
       three edges later. In between, unknown slice outputs reach the completion register, the merge,
       ``out_valid``, the arbiters and the counters, and only the slices are reset afterwards.
     - serious
     - The raw pin gates both clamp enables, and the top's slice-facing registers are held in reset
       while the data clamps are closed. Power-good must fall before VDD_AGG leaves its range.
     - ``+test=power_cycle``, and the four-state simulation of the final netlist with slice outputs
       unknown
   * - R5
     - A group with a window of two uses one slot for epochs 6 to 132. The other stays DONE at epoch
       5, so from epoch 133 contributions to it read as stale and at 261 as late. Nothing completes
       and nothing is abandoned.
     - serious
     - The scanner returns an aged DONE slot to FREE with no completion, and the specification bounds
       the epochs of a group within a span of time, which P3 doubled.
     - ``+test=slot_rules`` (two completions at epoch 133), and the protocol model with 3-bit epochs
   * - R6
     - The slices have no index, so an abandoned completion from slice 2 for slot 0x146 reports slot
       bits [1:0] wrongly.
     - serious
     - The merge writes the source slice number into slot bits [1:0].
     - ``+test=slot_rules``
   * - R7
     - A lane that lost arbitration kept its lookup only on the macro's read data. An AXI
       read-modify-write of another word replaced it, and the lane took group 41's entry for group 9.
       The macro model also drives unknown data after a cycle without a read.
     - serious
     - Each lane registers its selected entry and slot, and reads its table only when that register
       can take the result.
     - ``+test=table_write``
   * - R8
     - The slice had no port for its drops. With one, raising ``epoch_floor`` mid-stream gives four
       floor-stale and four slot-stale drops in one cycle against a counter that takes four.
     - serious
     - ``drop_valid`` and ``drop_cause`` on the slice, clamped with the data, and separate floor-stale and
       slot-stale counters.
     - ``+test=slot_rules``, ``+test=registers``
   * - R9
     - With all traffic in bank 0 the scanner never visits that bank. With a tick every 2 cycles a
       lap is exactly 256 ticks, so every visit sees the same age and no slot ages out.
     - serious
     - A bank not reached for 64 cycles gets a forced stall, so a lap takes at most 512 x 65 cycles.
       ``age_shift`` is at least 10 and ``age_limit`` at most 192, so a lap spans fewer ticks than the
       stamp wraps in.
     - ``+test=scanner``
   * - R10
     - After power-up the table macros hold random words, half of them valid, so unconfigured groups
       arm random slots and real groups then drop as conflict. In four-state simulation X reaches
       ``in*_ready``.
     - serious
     - The table controller writes zeros to all four copies after a core reset and after BIST, and
       ``in*_ready`` stays low until that clear and the slot clear are done.
     - ``+test=slot_rules``, and the four-state run with no X on ``in*_ready`` or ``out_valid``
   * - R11
     - An outline of 116 by 77 um was 52% full at synthesis, but scan, taps, hold buffers on about
       640 macro inputs and the clock tree bring the routed slice to 58 to 60%. Two such slices and a
       12 um channel also need 244 um of die, not 242.
     - serious
     - Utilization is measured on the routed slice, and the outline is sized from the first placed
       scan netlist (see the specification, section Slice outline), since the rule of synthesis times
       1.25 already filled the slice to its target at placement. The die follows from the slice.
     - the utilization script on the slice's placements (runs 001 and 007) and on its routed run, and
       the CI floorplan check
   * - R12
     - Counting the slice's macro read edge and the top's completion register, acceptance to
       ``out_valid`` took 11 edges, not 9, and repeater stages would have given 15.
     - minor
     - The latency is counted edge by edge, the boundary FIFOs are bypassed when empty and the channel
       paths stay single-cycle. With C4 the count is 13, the limit.
     - ``+test=latency``
   * - R13
     - The tables block M1 to M4, and M5 and M7 run north to south, so over a table the bus and any
       table nets share M6, 62% used before the grid's vias.
     - minor
     - The bus uses M6 over the tables. The lanes are not fenced against their tables, since fences
       moved the outer lanes' other nets across the inner tables and made M6 busier (run 005), so the
       outer tables' read data crosses the inner tables. Met with that reason: in the routed top of
       run 019 (commit ``900d122``) signal wire fills at most 59.0% of M6 over a table, and the
       outer tables' read data keeps at least 113.6 ps of setup slack at SS (the specification,
       section Die and spine).
     - per-layer global-route usage over the table region at the top's placements (runs 003, 005,
       006 and 007), and ``make m6-use`` on the routed top of run 019
   * - C1
     - ``epoch_floor`` was always checked. A group that never uses the floor has its contributions
       dropped as floor stale once its epochs run 128 past the floor's value.
     - serious
     - The group entry gets ``floor_enable``, and the floor is checked only when it is set. An enabled
       floor must be advanced before the group's epochs reach 128 past it.
     - ``+test=slot_rules``
   * - C2
     - An abandoned slot became DONE with its old stamp, already aged, so the next visit freed it. A
       late contribution of that epoch then armed it again and was abandoned a second time.
     - serious
     - The check op writes ``age_now`` into the stamp when it abandons a slot, so late contributions are
       dropped as late for a full ``age_limit``.
     - ``+test=slot_rules``
   * - C3
     - While the data clamps were closed, the lanes and the steering kept contributions accepted
       before isolation and sent them after release to slices whose credits and slots had been reset.
     - serious
     - The lanes' skid, lookup and request registers and the steering request registers are held in
       reset with the data clamps, and ``in*_ready`` is low. Those contributions are discarded,
       uncounted.
     - ``+test=power_cycle``
   * - C4
     - The clamps close on the raw power-good, asynchronously to ``core_clk``, so the top could capture
       a partly clamped completion as power-good fell and deliver it.
     - serious
     - Each completion and drop event from a slice waits two cycles in the top and goes on only if the
       synchronized power-good held and the data clamps stayed open. The latency becomes 13 cycles.
     - ``+test=power_cycle``, ``+test=latency``
   * - C5
     - The scanner read raw words, so a slot whose stored state bit flipped was misjudged and never
       aged out, and single-bit errors were never written back before a second one made the slot
       uncorrectable.
     - serious
     - The scanner computes each word's syndromes and queues a check op for a nonzero syndrome as well
       as for an aged slot. The check op writes the corrected word back, or frees an uncorrectable
       slot and counts it.
     - ``+test=scanner``
   * - C6
     - A core reset during an AXI table access reset the table controller, and the access never got a
       response.
     - serious
     - The access ends with SLVERR, with ``rdata`` 0 for a read, and the controller discards it.
     - ``+test=table_write``
   * - P1
     - Two live groups share a slot. Group A completes epoch e, group B takes the DONE slot over and
       completes, and a resend of A's epoch e arms the slot again and posts a second completion for
       A, the slot and e.
     - serious
     - The windows of live groups must not overlap, a sender rule, and the specification states the
       outcome when they do.
     - the protocol model, which posts the repeat when a resend follows a takeover;
       ``+test=slot_rules`` takes a DONE slot over but sends no resend after it
   * - P2
     - A slot completes or abandons epoch e and, once aged, is freed by the scanner. A straggler of
       epoch e then arms it again, and the slot posts a second completion for the same group, slot
       and epoch.
     - serious
     - Contributions of a posted epoch must arrive within ``age_limit`` ticks of the posting, a sender
       rule, and the specification states the outcome when they do not.
     - the protocol model under the sender rules; ``+test=scanner`` (contributions racing the age-out,
       up to the slot's return to FREE, are dropped as late)
   * - P3
     - An abandoned slot keeps its epoch for ``age_limit`` ticks and a lap until it ages out, and,
       restamped as DONE, for as long again. Within R5's bound the group reaches 128 epochs past it in
       that time, and its contributions to the slot are dropped as slot stale. An older straggler that
       arms a FREE slot holds its epoch just as long.
     - serious
     - Contributions of one group that reach the slices within 2 x (``age_limit`` ticks + one lap) of
       each other differ by fewer than 128 epochs, a sender rule.
     - ``+test=slot_rules`` (epoch 133 sent once the restamped DONE slot has aged completes on both
       slots), and the protocol model
   * - B1
     - A BIST start written while the slices were clearing after a slice reset waited for the data
       clamps to open. In that gap ``in*_ready`` rose, and the lanes accepted contributions that would
       look up a table under test.
     - serious
     - A start that waits for the data clamps holds ``in*_ready`` low, with ``STATUS.bist_busy`` high,
       until the test and both clears are done.
     - ``+test=bist`` (a start during the clear after a slice reset)
   * - B2
     - The two qualification stages make the completion credit loop six cycles long. With four
       credits a slice that completed every contribution took 665 contributions per thousand cycles.
     - serious
     - Six completion credits for each slice and a six-entry completion FIFO for each slice in the
       top.
     - ``+test=boundary`` (one slice completing every contribution)

All three runs that waited for the layout have now run on the routed netlists that the sign-off runs 018 and 019 judged: the
scan shift through all 24 chains (R3, ``make scan-sim-final``), the four-state simulation of the
final netlist with the slice outputs unknown (R4, R10, ``make netlist-isolation`` and ``make
netlist-reset``), and the utilization of the routed slice (R11, 52.8%, ``make check-routed``). The
first isolation run failed on repair buffers between the slice outputs and their clamps, which the
layout then kept out (run 013 of the run table).


Review of the changed clock plan and top grid
=============================================

Two later changes of the architecture, ``cfg_clk`` through the resets and the top's grid sized for
the sign-off's power, were reviewed the same way against the requirements and the changed plan.
K1 to K6 concern the clocks and resets, G1 to G7 the grid.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan said the core logic enters reset two cycles after the configuration side sees it. Read
       as a ``cfg_clk`` register, that view is unknown in four states while the clock is stopped, so
       the core's controls would stay unknown through the start-up reset.
     - high (as read)
     - The view is ``core_reset_early``, a ``core_clk`` signal from the synchronizer, which needs no
       ``cfg_clk`` edge. The plan now says so.
     - ``make netlist-reset`` (top controls known from cycle 7 of the start-up reset)
   * - K2
     - A configuration reset released just before a core reset is asserted can pause ``cfg_clk``, and
       the plan gives that pause no bound once the 8-edge restart bound from the pin has run out.
     - medium
     - The pause ends as a restart does, with the first rise at most 8 ``core_clk`` edges after
       ``cfg_rst_n`` rises and at most 4 periods after the rise before it. The opposite order never
       pauses the clock. The plan derives both bounds from the RTL, and the interface states them.
     - ``make sim-clocks``, 8 seeds x 2000 episodes, pass, with both bounds reached under late
       synchronizer resolution. Each bound set one short fails in every seed
   * - K3
     - The delay from each reset pin to the ports is not given, so a transfer in the synchronizer's
       latency after a pin falls reads as one taken in reset.
     - medium
     - The interface gives the cycles from each pin edge to each port (Interface, section Reset
       pins at the ports). An access taken at the edge at which a configuration reset arrives is
       carried out after the reset (release 1.2).
     - ``+test=reset_core`` and ``+test=reset_cfg`` check every count at both phases of
       ``cfg_clk_out`` (seen failing on a count one short). ``+test=reset_cfg +access_at_release``,
       with an access at once after a 3-cycle pulse, passes (run 056)
   * - K4
     - The interface gives the reset pins only as asynchronous and active low. The power-up hold, the
       minimum pulse and the restart bound are only in the plan and the integration notes.
     - medium
     - The interface rows of both pins now give the minimum pulse of 3 edges, the power-up hold of 8
       cycles and the restart bound of 8 edges.
     - ``make sim-clocks``, 8 seeds x 2000 episodes, pass. Every pulse of the minimum width must
       reach its reset, and odd seeds hold the power-up reset for exactly 8 edges
   * - K5
     - BIST holds a table write that the configuration side has passed to the core. A configuration
       reset drops the request while the core keeps the write. A read of the same entry then raises
       the request again, and the write's acknowledge may be taken as the read's.
     - medium
     - Not a fault of the RTL: the core takes no access while BIST runs, so a write that waits behind
       BIST is withdrawn by the reset and never made, and a begun access ends before a new request
       can rise. The interface and the plan state the outcome (review E5, E6).
     - ``+test=reset_cfg``: a write held by BIST, cut at 24 offsets by pulses of 12 and 3 cycles,
       passes on release 1.0's RTL and on release 1.1's in both simulators. A table that carries a
       dropped write out after BIST fails it
   * - K6
     - The plan and the interface counted the core's hold after a configuration reset differently.
     - low
     - The interface now counts as the plan does.
     - documents
   * - G1
     - The plan gave no drop for the new grid, and scaling run 019 by layer leaves VSS at 1.85%.
     - medium
     - The estimate of each design on the placed top is given (Power notes, section Drop by layer):
       VSS 1.42%.
     - runs 030 to 034, and the closing run's drop check
   * - G2
     - The fixed M8 pattern places straps across the edges between the slices and the spine, and past
       the die.
     - medium
     - Each grid keeps only the straps that lie wholly within its area, and straps past the die are
       cut back to it; the plan now says so.
     - the stage checks' connectivity, the sign-off's grid, DRC and LVS in the closing run
   * - G3
     - The power strap beside the channels' continued VSS strap lies in the same keep-off.
     - low
     - It carries VDD, which no bump of the channels feeds, so it stays over the spine; stated.
     - documents
   * - G4
     - The distance from the bumps to the pins' ends beside the channels was given as 12 to 19 um; it
       is 44 um.
     - low
     - Corrected.
     - documents
   * - G5
     - "A strap of its rail within 0.7 um" fails for VDD_AGG at the pins' ends (1.15 um).
     - low
     - Corrected.
     - documents
   * - G6
     - "Eight times the bump pitch" for a 6.25 um pattern.
     - low
     - Corrected to an eighth.
     - documents
   * - G7
     - No M7 spacing rule was cited for the new straps, and the top's M7 wires over the slices' edges
       lose their place.
     - low
     - The rule (0.072 um) is cited, and those wires move into the channels.
     - the closing run's routing and DRC

Functional ECO of release 1.1
=============================

The reset of the core side's AGE_LIMIT copy, finding K5 and the plan and scripts of the functional
ECO were reviewed against the specification before the release run, independently of their
writing. The review worked the table handshake through a cycle model (11,880 cases of BIST end,
reset timing and the master's next read), compared the start and ECO layouts and timed the new
paths. The ECO's targets named below are those of release 1.1's commit (``83c061c``), and release
1.2, which lays the top out afresh, no longer has them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan read as if release 1.0's slices saw an unknown limit. They did not: the pins were
       unknown only while the slices were held in reset, and nothing a slice computes changes.
     - low
     - The plan now says so and gives the margin (the copy is reloaded ten core cycles before a slice
       first reads it).
     - documents; ``make netlist-reset-top``
   * - E2
     - The tightened netlist check was seen failing only in a commit message.
     - low
     - The failure on release 1.0's netlist is recorded in the run record and in Project checks.
     - ``make netlist-reset-top`` on release 1.0's netlist (8 failed checks)
   * - E3
     - Ageing and the scanner did not say that the copy holds 192 in the core reset.
     - low
     - Stated.
     - documents
   * - E4
     - The new paths from the AGE_LIMIT register to its copy are the top's worst hold paths (+10.5 ps
       at FF), since the 45 hold buffers of the old paths went.
     - low
     - Recorded with release 1.0's worst (+12.1 ps). The sign-off's slack check judges them.
     - the release run's slack check
   * - E5
     - K5's failing case cannot occur: the core takes no access while BIST runs, a begun access ends
       two core cycles after it is taken, and a new request rises four core cycles after the old one
       dropped at the earliest (two with an access kept through a configuration reset, see M2). No
       assertion states that margin.
     - medium
     - K5 closes with its test in ``+test=reset_cfg``, whose sweep covers the cuts before, during
       and after the core's access. In release 1.2 the margin is stated in the RTL by the table
       controller's assertion ``access_ack_for_held_request``: an acknowledge from the access's last
       state rises only for a request that was high through the access. It was seen failing on an
       access held eight cycles, in ``+test=reset_cfg`` and ``+test=reset_cfg +access_at_release``.
     - ``+test=reset_cfg``; the assertion in every bench run (run 056)
   * - E6
     - The specification said an access already handed to the core side completes there. An access
       still waiting behind the table clear or BIST is never made.
     - medium
     - The interface and the plan now say which accesses are made and which are not.
     - ``+test=reset_cfg``
   * - E7
     - Nothing showed the rebuilt start to be the released layout.
     - medium
     - The sha256 of release 1.0's DEF and GDS of both levels are committed, and the ECO stops on a
       rebuild that differs (seen failing on one changed digit).
     - ``make check-release-start``, part of the ECO
   * - E8
     - The patch generator walked a multi-output cell's other output as an input and would stop on a
       false loop behind a full adder.
     - low
     - It walks input pins only. The committed patch is unchanged.
     - ``make check-eco-patch`` in CI
   * - E9
     - The dead-gate sweep could remove a cell with one live output and read a net it had destroyed.
     - low
     - A cell goes only when none of its outputs drives anything, and destroyed nets are skipped.
     - the ECO stage's report (45 hold buffers removed, as before)
   * - E10
     - The ECO stage measures hold before the slew repair and repairs it only below 0 ps, not below
       its 4 ps margin.
     - low
     - Left as it was in release 1.1, since the ECO ran release 1.0's own repair stage and a change
       there would have changed the rebuilt start. Here the repair changed nothing and hold was
       +10.5 ps. In release 1.2 the ECO stage measures hold after the slew repair and repairs it
       below the margin.
     - the release run's slack check
   * - E11
     - The leaves' polarity rests on both syntheses keeping register polarity.
     - low
     - Stated in the plan. The equivalence check proves it.
     - the sign-off's equiv
   * - E12
     - No check holds the top's other wires, and the stage counts 37 rerouted nets where the sign-off
       counts 82.
     - low
     - The run record gives the comparison of the start and ECO DEFs (18 nets changed, 19 added, 45
       removed with their buffers, no other net's wiring changed) and explains both counts.
     - run record of the ECO
   * - E13
     - The ECO leaves the scan chains and the four-state behaviour to the project's runs.
     - low
     - ``make scan-sim-final`` and ``make netlist-reset`` run on the ECO'd netlists in the release run.
     - the release run's project checks
   * - E14
     - Dead code in the ECO stage.
     - low
     - Removed.
     - documents

Release 1.2
===========

The clock gates of the bank macros, the hold repair in both modes and the AXI port's behaviour after
a short configuration reset were reviewed in the same way, independently of their writing. The
review came after the development layouts of runs 054 to 060 and before the release layout. It
worked the AXI port through a unit bench of the divider, the reset control and the slave, timed the
gates' enables and the macros' read data on the final databases of the development build, and ran
the equivalence check on the placed slice with one gate's enable tied high (not equivalent).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A write whose address is taken before the configuration reset arrives and whose data is taken
       at the arrival edge leaves only the data in the port. Reads are then refused, and the next
       write's address is paired with the old data. The master that does this keeps driving its
       transfer while ``cfg_rst_n`` is low, which the integration notes only advised against.
     - serious
     - The interface now requires the master to be reset by ``cfg_rst_n``. For such a master every
       part taken before the arrival edge belongs to an access that it abandoned, since a pulse of
       the minimum length holds the pin low at the edge before, so the port's rule is exact. The
       proposed change to the RTL, which keeps the earlier half when the other half is taken at the
       arrival edge, was not made: it pairs an address taken before the reset with data taken after
       it.
     - ``make sim-axi-reset``, seen failing on the proposed change
   * - M2
     - The interface said that accesses taken before the arrival edge are dropped without a
       response. A read taken at the edge before is answered at the arrival edge, and the response
       is offered until the next edge. With an access kept through the reset, a new table request
       can rise two core cycles after the old one dropped, where E5 said four.
     - low
     - Both texts are corrected. ``access_ack_for_held_request`` still holds, since an acknowledge
       needs the request high on the two samples after the access starts.
     - ``make sim-axi-reset``; the assertion in every bench run
   * - M3
     - The top's tree stage reads the mode constraints before the tree and again after it, so at the
       second read the FF modes' port budgets count from a register chosen over both corners. The
       stage's setup repair also inserted 4 hold buffers at the top and 1 in the slice, although the
       stage repairs no hold.
     - low
     - None. The tree stage repairs setup at SS, whose reference is chosen over both corners in every
       stage. The FF modes reach only the repair's own hold check there, and the routing and ECO
       stages read the modes afresh in sessions of their own.
     - the release run's slack check; ``make count-hold-buffers``
   * - M4
     - ``pulse_needs_enable`` in ``agg_clock_gate`` passes when the enable is unknown, so a four-state
       run with an unknown enable is not flagged there.
     - low
     - None. The assertion is for the two-state bench runs, where it catches an enable stuck at 1.
     - ``make sim``

The review found no fault in the gates themselves. Each enable is the macro's own port enable of
the same cycle, from registers, and every use is covered (the pipeline's read with its bank select,
the scanner's read, the pipeline's write, every bank in the slot clear, BIST reads and writes). On
the development build's final slice the enables had +134.9 ps of setup at SS and +134.5 ps of hold
at FF, and the macros' read data +207 ps of hold at FF into the scanner's register. The hold repair
worked both FF modes at global route in the order hold, setup, hold, and the ECO stage's check
covered every scene, with one margin for each level in both stages (4 ps at the top, 6 ps in the
slice).

Release 1.3
===========

The plan of the 1.1 GHz grade (the specification, section Speed grade of 1.1 GHz) and the changes of
the constraints, the flow and the RTL were reviewed before the first layout of the grade, after run
070 had timed release 1.2's layouts at 909 ps. The review read the plan, the constraints and their
derivation, the flow and RTL changes and run 070's reports. It ran release 1.2's lane and the changed
one side by side in a bench of its own (1.4 million random cycles), counted release 1.2's top cells
by region, and ran synthesis and the grade script on bad inputs. It ran no layout, timing or power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The slice's sign-off configuration still asked for 600 ps outside the slice, so the
       constraints' 550 ps would have failed its port budget check.
     - serious
     - The configuration asks for 550 ps, the value derived in Constraints, section Slice port
       budgets.
     - run 071, the slice's ``sdc`` and ``slack`` checks
   * - S2
     - The plan called every output of the changed lane unchanged, but ``table_address`` follows the
       idle data when no read is issued (88,693 of 200,000 cycles in the review's run), and the
       evidence it named (the bench, and equivalence against the new RTL) cannot show the change.
     - serious
     - The plan states the exception and the invariant that carries the rest (``in_ready`` high only
       while the extra entry is empty). ``make sim-ingress`` runs release 1.2's lane beside the new
       one and compares every output each cycle, the address only in a read.
     - ``make sim-ingress`` (a CI step), seen failing on a reload of a full entry and on a dropped
       ``in_ready`` rule
   * - S3
     - The idle loads toggle the tables' address pins: 12% more changes with held idle data, 2.4
       times as many with random idle data, which the sign-off's workload does not show.
     - minor
     - Stated in the plan with its bound (under 0.3 mW for four lanes). The loads are not gated.
     - the plan's figure; run 071's power
   * - S4
     - The locked bench holds ``in_data`` while ``in_valid`` is low, so a mutant that reloads a full
       entry with the same data survives the sign-off's draws.
     - minor
     - None in the RTL or the bench. Such a survivor is listed in Mutants with this reason.
     - ``make sim-ingress`` catches the reload
   * - S5
     - The plan said part of the lookup registers stood in the southern channel, but in release 1.2
       all of them stood in the spine, so the channel rows gain nothing on the table read. The paths
       from the lanes' ``pending`` registers into the lookup registers (-1.4 ps, 8 endpoints below
       +20 ps at 909 ps) get nothing from the skew.
     - serious
     - The placement argument is dropped, and the ``pending`` paths are listed with synthesis of the
       adder as their fix.
     - run 071: the table read at +102.6 ps, the top's worst path +41.7 ps
   * - S6
     - The skew's expected 40 ps was not founded: the new feed is a lightly loaded buffer, and the
       common point of the two clock paths rises a level. Hold was argued for the functional mode
       only.
     - minor
     - The plan gives a pass bound (25 to 50 ps ahead, +20 ps of setup at the tables' inputs, no hold
       buffer in either mode) and a fallback to two levels.
     - run 071: tables 23 ps ahead of the lookup registers at SS, 41 ps moved; inputs +80.1 ps of
       setup; hold +48.5 ps into and +174.3 ps out of the tables at FF in both modes
   * - S7
     - The channel rows move 1,309 cells of the north channel's outer 50 um (408 of them hold
       buffers) into a band that they would fill to 93%, and the expected drop had no run behind it.
     - serious
     - The first layout was judged on its placement, routing and drop before the sign-off. The cells
       moved into the spine, which had room.
     - run 071: VDD 1.06%, routing and hold passing, 2,206 hold buffers at the top
   * - S8
     - The SLVT count and leakage figures were wrong (89 SLVT cells in the slice, not 524, and LVT
       leaks 0.77 nW a cell).
     - minor
     - Corrected from run 068 and the Liberty. The conclusion stands: SLVT at 28% would add 10 to
       40 uW.
     - run 071's SLVT shares
   * - S9
     - The skid registers hold 35 flops each after synthesis, not about 60, ``in_valid`` reaches four
       flops a lane, not three, and the enables still depend on the steering's grant.
     - minor
     - The counts are corrected, and the ports' and the grant's paths are timed on the first layout.
     - run 071's slack check
   * - S10
     - Synthesis only warns (SDC-002) when a constraint line cannot run, such as a clock whose period
       names a missing variable, and then times nothing.
     - low
     - The synthesis step stops on that warning.
     - seen failing on a copy whose slice constraints named an undefined period variable
   * - S11
     - Checked and found consistent: the port shares, the split margins, ``cfg_clk``'s edges, the
       asynchronous bound, the locked period as a longest period, and run 070's figures.
     - note
     - None.
     -

Release 1.4
===========

The specification's sections Spare cells and Hold buffers of the top, and the flow changes that
carry them, were reviewed before the first layout of release 1.4. The review read the plan, the flow
and constraint scripts, the sign-off's notes on spares and ECOs, release 1.3's routed layout and
run 080's hold reports. It read run 080's start database and release 1.3's routed top to count port
loads and the cells at the spine's west end. It ran no layout, timing or power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The port buffers ahead of the hold repair (H2) reach few contribution ports: 117 of the 140
       data ports that are read already drive one BUFx2 from the repairs, and the plan's mean slack
       was measured with them. 87 of the group's 254 buffers served endpoints that met 4 ps when the
       repair started. The group would keep 150 to 250 buffers and the top could cross 800.
     - serious
     - The estimate counts the group as it stands. The kit's delay cells serve the hold repair
       (H4), one cell an endpoint, and the top's margin comes down to 2 ps (H5), which the flow's
       own hold reading leaves in hand.
     - runs 083 to 085, ``make count-hold-buffers`` by group
   * - T2
     - Run 080's table counted endpoints under 0 ps where its heading said 4 ps, gave 99 buffers
       where the files give 93, and its shift report was the functional one again.
     - low
     - The table gives both counts and the 93, and says that run 080 timed the functional mode.
     - the specification, section Hold buffers of the top
   * - T3
     - With both bus stages at the west end (H1), chains 6 and 7 end beside their pins on a
       ``bus_clk`` tree of 40 to 60 ps, while the shift mode counts ``scan_out`` from ``core_clk``'s
       reference register at about 190 ps, about 110 ps of hold short at each port.
     - low
     - H1 was dropped after run 082, for this and for the ``bus_out`` hop (see the specification).
     - runs 081 and 082
   * - T4
     - The forwarded clock fed one level above the AXI leaves (H3) moves later by 30 to 45 ps, not
       25, and the rewire loads an inner ``cfg_clk`` net after the tree is built.
     - low
     - The shift is given as measured, and the AXI outputs' hold is read at FF in both modes.
     - run 085 and the release run's ``slack`` check
   * - T5
     - The spine's west end would take both bus stages, their buffers, the whole ``bus_clk`` tree and
       the wires of 165 other west pins, and the plan gave no pass bound for its congestion.
     - low
     - H1 was dropped, so the west end is as in release 1.3.
     - run 083's global route
   * - T6
     - The checkerboard covers to its pitch only on an unbounded plane. A point that falls on a
       macro covers nothing, the slice's bank channels and the gaps between tables lie farther
       than 25 um from any point, and a fixed pitch of 17 um could leave the slice under 1%.
     - low
     - Points move to the nearest row point, a fill-in step adds clusters until no sampled site is
       farther than 20 um, and the placed-design check measures the share and the worst distance of
       each kind.
     - ``make check-floorplan`` and ``check-floorplan-top`` on the release layout
   * - T7
     - A cluster is 1.08 um2 by the kit's LEF, not 2.5, and the plan left out the spare flops' clock
       power.
     - low
     - Corrected. The power figure includes the clock power of the spare flops and their branches.
     - the specification, section Spare cells
   * - T8
     - The spare flop has only an inverted output, so a bit registered once more also needs a gate,
       and the weak gates of the mix cannot drive a wide enable at SS.
     - low
     - The mix table states the substitutions (NAND2 at D with the reset, AO21 with a tied input as
       an AND, XNOR2 with a tied input as an inverter) and the BUFx4's role.
     - the specification, section Spare cells
   * - T9
     - The plan had no metal-only procedure. The project's ECO stage runs repairs and detailed
       placement, which add and move cells, so a fix made with it would break ``base_layers``.
     - serious
     - A stage of its own reconnects the spares, destroys the wires of the touched nets and routes
       them, with no repair, placement or filler change. The rehearsal runs it on both levels and
       the sign-off's ``frozen`` and ``routing`` checks judge it.
     - ``make rehearse-metal-fix`` (run record)
   * - T10
     - The structure check may need no entry for spares, ``equiv`` must take the extra registers,
       a spare flop can become the ``core_clk`` budgets' reference register, and the plan and the
       tree script disagreed on marking the flops.
     - low
     - The structure check and ``equiv`` pass with no entry (run 085). The plan states the
       reference register and that the flops are marked once the tree stands.
     - the sign-off's ``structure`` and ``equiv`` checks
   * - T11
     - Checked and found consistent: the bus output budget (522 ps), the latencies against run
       080's reports, the derate and skew terms of the example paths, the bus estimate of one buffer
       an input, and the spread arithmetic on an unbounded lattice.
     - note
     - None.
     -

Release 1.5
===========

The specification's sections Metal-only change of release 1.5 and Port budgets in the hand-off SDC
were reviewed before the release run, but after the trial layouts of the change (runs 101 to 108)
and the development layout of the release's part (run 110), not before the first change layout.
The review read the RTL against release 1.4's, the committed patch and its generator, the change
stage's scripts, run 110's change report, netlist and DEF against the routed top before the change,
the frozen section of the top's configuration, and the hand-off SDC's scripts and check. It traced
every moved pin and tap of the eight held registers in the netlist, compared the DEFs, and timed
kinder budgets through the hand-off check's comparison. It ran no layout and no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The specification gave the held registers' slack as +25.1 and +28.6 ps from a timing
       session of its own, while the flow's final report reads +17.5 ps at lane 2's bit 47, and no
       sign-off of the changed top was on record.
     - serious
     - The sign-off of run 110's layout reads +26.2 ps (lane 2) and +30.5 ps (lane 3), and the
       specification gives those with the flow's figures marked as such.
     - the sign-off's ``slack`` (runs 110 and 113)
   * - U2
     - Only the sign-off's ``equiv`` and ``rtl`` see the changed netlist's bits. An AO22 input on
       ``in_ready`` in place of ``in_valid`` would pass ``address-hold`` and every bench, since the
       address moves only between reads.
     - serious
     - ``equiv``, ``rtl`` and ``gatesim`` of the changed top are run and recorded; the generator's
       own simulation stops on such a patch, and the build stops when the committed patch is not
       the generator's.
     - the sign-off's ``equiv`` and ``rtl`` (runs 110 and 113)
   * - U3
     - The held-bit proof had one bad input, and no proof set the parameter that lanes 2 and 3 use
       against release 1.2's lane.
     - low
     - ``address-hold-bad`` also fails a lane whose held bits wait for ``in_valid`` alone, and
       ``equiv-ingress-held`` proves the lane as lanes 2 and 3 build it. Both run in CI.
     - ``make address-hold-bad``, ``make equiv-ingress-held``
   * - U4
     - The wiring script could cut metal above M4 without refusing, and re-encode a branch net's
       non-default rule away. Nothing in this release triggers either.
     - low
     - The script stops on both, and was seen stopping on a cut of ``_17199_``.
     - ``scripts/change_wires.py`` (run 110)
   * - U5
     - Record errors: run 107 listed twice, no rows for runs 101 onwards, a run cited that no record
       described, the patch's distances described as from the spare's centre, and M1 listed among
       the changed masks.
     - low
     - Corrected in the specification and the run record.
     - the run record
   * - U6
     - The hand-off check judged the worst slack alone, so a budget kinder than the sign-off's off
       the worst path passed: scan outputs read 4 to 6 ps kinder in release 1.4's check, and inputs
       made 40 ps kinder, or an SS file read at FF, passed the comparison.
     - serious
     - Every path at a port that reads more than 5 ps kinder than the sign-off on the sign-off's
       own parasitics fails the check. ``handoff-check-bad`` writes four wrong SDCs (outputs 40 ps
       tighter and looser, inputs 40 ps looser, the SS file at FF), and each fails.
     - ``make handoff-check-bad`` (run 114)
   * - U7
     - The specification's draft said the hand-off numbers are the sign-off's own arrivals. They are
       the router's, at a register that it picks on the hand-off parasitics (``counts[290]`` against
       the sign-off's ``counts[61]`` for ``core_clk``).
     - low
     - The text says so, and the check holds the result to the sign-off's figures.
     - the specification, section Port budgets in the hand-off SDC
   * - U8
     - Only the router and only SS and FF are judged, and the check does not confirm that the
       sign-off's report belongs to the handed-off layout.
     - low
     - Left as it is: OpenSTA with the kit's clock-gate view reads shift mode wrongly, and the
       release run writes the report from the same build. Listed as open.
     - open

Release 1.6
===========

The slice's check queue of release 1.6 (the specification, sections Ageing and the scanner and
Bounds) was reviewed before its first layout, against the requirements and the specification alone.
The review worked bursts of aged and damaged slots, holds, forced scan stalls, the slice's modes,
same-slot forwarding, and the scanner case of the bench through the plan cycle by cycle, and
recomputed the lap and abandon bounds. It found no fault in a burst without hold: the queue stays
within two entries, no slot is read twice, and the measured case of the release (448 aged slots,
S0 taking a request every cycle) comes to about 34,381 cycles against the bound of 34,432.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan stopped only the scanner's reads and counters in a hold. Three flagged reads in a row
       with a hold from two cycles after the third would bring a third op to a full queue in a held
       cycle.
     - serious
     - The specification states that a hold stops the scanner whole (its two stages behind the read
       and the queue keep their state, as the RTL already does), so the held op enters in the first
       cycle after the hold, which is never a stall.
     - ``a_queue_room`` in every bench run; ``+test=scanner``
   * - V2
     - The lap and the abandon bound count cycles without hold. With ``out_ready`` high a slice is
       still held when other slices' completions contend for the merge: two slices completing every
       contribution hold each about half of their cycles, and the abandon time reaches about 67,700
       cycles. This was so before the change too.
     - serious
     - The bounds are stated for a slice that is not held, and holds stay an open point of Bounds
       with the stamp's wrap and the sender rules' span.
     - open
   * - V3
     - The plan did not say what the scanner and the check queue do in reset, clear and BIST, where
       BIST reads every macro.
     - low
     - The specification states that the scanner runs only in normal running, and that reset, clear
       and BIST empty its stages and the queue (its enable is the running state).
     - no bench case of its own
   * - V4
     - The bench note on the 67/68 case said every check op misses two cycles in a row. A flagged
       slot of bank 1 or 3 enters one or two cycles after the stall instead.
     - low
     - The note names a slot of the traffic bank, where the scrub case puts its damaged words.
     - ``+test=scanner``

The AXI port's rule for an access kept through a configuration reset, and the reset control's flag
of a long clock stop, were reviewed against the requirements, the specification, the interface and
the three RTL files concerned, before the release run. The review worked the pin edges against
``core_clk`` cycle by cycle with late synchronizer resolution, both phases of the divider and any
order of the resets, in a cycle model of its own. It found that a stop after a kept access lasts at
most four cycles (pins falling three edges apart, the rise resolved late), so no kept access is
dropped, and that a power-up stops the clock for at least six, with no phantom access in 20,000
power-ups from random contents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The flag cleared the taken flags only in the configuration reset's branch, and after power-up
       ``cfg_reset`` is unknown at the only rise that sees the flag. In a four-state netlist whose
       multiplexer keeps an unknown select unknown, the taken flags, the readys and the responses
       stay unknown.
     - serious
     - The flag clears the taken flags at any rise, ahead of both branches.
     - ``make netlist-reset``, which passed before the fix as well, since its netlist resolves that
       multiplexer; no run holds the select unknown
   * - W2
     - In test mode ``cfg_clk`` runs through the stop, so the flag, cleared at every enabled cycle,
       never held, and a configuration reset from random contents could leave taken flags set.
     - low
     - The flag holds until the stop has ended, also in test mode.
     - no bench case of its own
   * - W3
     - The documents said a long stop needs both pins low together for longer than a pulse can pause
       the clock, and gave seven cycles for a power-up. A configuration pulse into a held core reset
       stops the clock for as long as the pulse; the bound is on the stop after a kept access.
       A power-up at the minimum hold stops the clock for six to eight cycles.
     - low
     - The specification and the interface state the bound on the stop after a kept access, and six
       to eight cycles.
     - the specification, section Clocks and resets

=================
Surviving mutants
=================

The sign-off's mutant check changes one bit of one operator, condition, constant or register in
the RTL and runs every bench run against the change. The RTL's assertions are left out there, so a
mutant counts as caught only when the bench sees a difference at the block's ports. The bench tests
the slices where they stand, inside the top. The sign-off's bench may not reach inside the design
(its design check fails on a ``bind``), so the module ``agg_slice_checks``, which checks each slice's
own ports, is bound to every slice only in the project's own runs (``make sim``, ``make sim-4state``,
through ``tests/bench/bench.f``) and is left out of the design files that the sign-off reads. In the
sign-off's draws only the top's ports count. A survivor that a slice port check catches is therefore
caught in the project's runs but stays a survivor of the draws, and one that no stimulus reaches
gets a bench assertion here that states the condition under which it cannot show.

We built each survivor into a copy of the RTL outside the repository, with the assertions switched
off, and ran all twelve runs against it in the two-state simulator. A survivor is listed as caught
only where a run was seen to fail on that copy, and the unchanged RTL passes all twelve runs. The
survivors of the earlier draw on the RTL of version 1.0 were instead built into the RTL of a working
copy for one build, each switched on by a plusarg of its own, and ``+test=bist`` was run with the
RTL's assertions off (``+verilator+noassert``). The RTL was restored afterwards.

Survivors with a new check
==========================

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - check that catches it
   * - ``agg_secded_enc``, line 57: check bit 4 of the scanner's high-half encoder stuck at 0
     - The scanner flags clean words whose high-half check bit 4 is set and queues check ops that
       scrub nothing. Under full traffic each one waits 64 cycles and then takes a request cycle.
     - ``+test=scanner``, forced scan stall period. Lane l feeds only bank 0 of slice l, every
       cycle, for 9,000 cycles. The scanner reads bank 0 only in its forced stall, then banks 1 to 3,
       and is then blocked for 64 cycles, so every lane must miss exactly one cycle in 68. Caught:
       lane 0 missed two cycles 67 apart.
   * - ``agg_scanner``, line 125: bit 0 of ``blocked_cycles`` inverted in slice 1
     - The counter advances by two, so slice 1 forces a scan stall after 32 blocked cycles.
     - Same check. Caught: lane 1 missed two cycles 36 apart.
   * - ``agg_slot_pipe``, line 47: ``age_wrap`` stuck at 0 in the S3 age test
     - While ``age_now`` is below ``age_limit`` the S3 test finds every OPEN or DONE slot aged, so
       a check op abandons a young slot.
     - ``+test=scanner``, scrub before the first age-out. One OPEN slot on each slice is armed in
       the first tick with ``age_limit`` 100, and a single upset in its high word makes the scanner
       queue a check op. The slot must be written back and later complete as kind 0. Caught: an
       abandoned completion 336 cycles after the contribution, below ``age_limit``.
   * - ``agg_secded_dec``, line 64: ``syndrome != 0`` stuck at 0 in the pipeline's low-half decoder
     - A double upset in ``u_ram_lo`` is not uncorrectable, so the check op writes back a bitmap with
       two wrong bits.
     - ``+test=scanner``, double upset in the low half of an OPEN slot. The scanner must free the
       slot and count one uncorrectable drop, and the slot then arms again. Caught: the slot was
       abandoned later with the two upset bits in its bitmap.
   * - ``agg_secded_dec``, line 60: ``syndrome == POSITION[k]`` stuck at 1 in slice 3's high-half
       decoder
     - Every single upset in the high half also flips data bit k.
     - ``+test=scanner``, single upsets at each of the 64 bits of the high word on all four slices,
       each between the first and second contribution of a size-3 group. A wrong state, group,
       epoch, count or bitmap bit shows in the outcome. A stamp bit is rewritten by the next
       contribution, so it shows instead in the scrub case above, where the slot would read as at
       least 128 ticks old and be abandoned at once. Caught for k = 0, 3, 7 to 15, 20, 22, 25, 30,
       35, 40 and 41, which covers every field. Not caught for k in the padding, see below.
   * - ``agg_slice_bist``, line 75: address bit 6 cleared in the gap cycle of slice 2's March
     - The two down elements start at row 63, so rows 64 to 127 are never visited going down.
     - ``+test=bist``, a coupling fault in slice 2, bank 0, low half: a write that sets bit 9 of
       row 100 also sets bit 9 of row 50. Only down(r0,w1) writes row 100 before it reads row 50,
       so ``BIST_FAIL_SLICE`` must read 0x00010000. Caught: it read 0. The fault package has a new
       hook, ``set_coupling``, for this fault.
   * - ``agg_slot_pipe``, line 47: ``age_wrap`` stuck at 0 in ``u_pipe.source_aged`` for one
       forwarded source
     - While ``age_now`` is below ``age_limit``, a check op that takes its slot from that source
       finds a young OPEN slot aged and abandons it. The scrub case above reaches only the read data.
     - ``+test=scanner``, scrub of a forwarded result. Lane l sends duplicates of port 0 to four
       young OPEN slots in rows 64 to 67 of bank 0 of slice l, in strict turn, so the slice stalls
       once in 68 cycles. An upset in each row's high word queues a check op, which waits 64
       cycles and then takes its slot from the op 1 to 4 cycles ahead of it. From one row's check
       op to the next in scan order the lane gets two contributions more than a multiple of four,
       so the four check ops take their slots from S4 and from each held result once, wherever the
       scanner starts. Each check op must cost the lane one cycle, 67 cycles after the stall before
       it, and each slot must complete as kind 0 afterwards. Built for each source alone and caught:
       slot 0x420 abandoned 978 cycles after its contribution (S4), 0x430 after 1036 (first held
       result), 0x400 after 862 (second) and 0x410 after 920 (third). On the read data the scrub
       before the first age-out catches it. The sign-off's draw has it on the second held result.
       The count of check ops failed on a copy whose scanner queues none for a code error (0 of 4),
       and the test of the gaps on one that forces a check op after 32 cycles (misses 35 apart).
   * - ``agg_completion_queue``, line 115: ``send`` stuck at 1 as the load enable of ``cpl_data``
     - ``cpl_data`` follows the queue's head while ``cpl_valid`` is low.
     - ``a_cpl_data_held`` in ``agg_slice_checks``: a slice's ``cpl_data`` changes only in a cycle
       with ``cpl_valid`` high. Caught in ``+test=bist`` at 396 ns, in slice 0: cpl_data changed from
       ``000000000000000000000001`` to ``0000c8020000000000000001`` with cpl_valid low. The mutants
       draw of 2026-12-21 13:54 UTC catches it in ``+test=latency``.
   * - ``agg_slice_bist``, line 68: gap flag set at the start of the March
     - Slice BIST ends one cycle later.
     - ``a_bist_length_empty`` in ``agg_slice_checks``: ``bist_done`` rises exactly 778 cycles after
       ``bist_start`` when the slots are as the last clear left them (no request has entered S0 since
       and no macro fault is set), so the pipeline is empty at the start (specification, section
       Test). ``a_bist_length_least`` holds every run to at least 778 cycles. Caught in
       ``+test=bist`` at 9,603 ns, in slice 1, which had taken no request since its clear:
       bist_done 779 cycles after bist_start with the pipeline empty, expected 778. The mutants draw
       of 2026-12-21 13:54 UTC catches it in ``+test=bist`` the same way.
   * - ``agg_scanner``, line 126: ``!enable`` stuck at 0 in the reset of ``blocked_cycles``
     - The counter keeps counting while the slice drains, tests and clears, and when bit 6 is set
       in the first running cycle the scan stall keeps S0 empty there.
     - ``+test=bist``, BIST with requests waiting. Lane 0 feeds size-1 groups in bank 0 of slice 0
       only, with ``out_ready`` high, so the scanner waits at that bank and forces a scan stall once
       in 68 cycles. The start is swept over that period in steps of 4 cycles. Contributions on their
       way to slice 0 at each start wait in its request FIFO through the test and the clear, and
       ``a_waiting_request_first`` requires the first of them to enter S0 in the first running
       cycle. Caught in the start 44 cycles after a stall, whose counter stood at 64 in that cycle,
       at 45,356 ns: a request waited through the clear, but none entered S0 in the first running
       cycle. The mutants draw of 2026-12-21 13:54 UTC catches it in ``+test=bist`` the same way.
       Up to two contributions taken just before each start are still in the lane's skid buffer when
       the test claims the table, so they are looked up after the table clear and count as unknown
       groups. The case counts them in the reference model, and ``check_counters`` must agree.
   * - ``agg_clock_divider``, line 17 of the earlier divider: the phase flop holds its value
       (stale, see below)
     - ``cfg_clk`` and ``cfg_clk_out`` follow ``core_clk`` instead of every second edge. The
       configuration logic works at either rate in a simulation without delays.
     - Stale. Every run, ``cfg_clk_out`` period. Once ``core_rst_n`` has been steady for 8
       ``core_clk`` edges, each rise of ``cfg_clk_out`` must come two ``core_clk`` periods after the
       one before, or one period while the core reset is held, within 1% of the period, and the
       clock must not pause for more than 2.5 periods. Caught in all twelve runs: the first rise judged after the
       startup reset came 1.000 ns after the one before. With the change switched on 5,000 ns into
       ``+test=reset_core`` in the four-state simulator, the run failed at that point, with a
       1.000 ns period or, where the flop held 0, no rise for 3 ns.
   * - ``agg_clock_gate`` in the divider, line 9: the test enable stuck at 1 (stale, see below)
     - The same as above.
     - Stale. The same check. Caught in all twelve runs as above, and 5,000 ns into
       ``+test=reset_core`` with a 1.000 ns period.

The two rows of the divider are stale. They were drawn and built on the earlier divider, which ran
``cfg_clk`` at the core rate while the core reset was held, and they quote the period rule of the
bench of that time. The divider and reset control have changed since (specification, section
Clocks and resets). The phase flop's toggle is now line 18 of ``agg_clock_divider``, and
``agg_clock_gate`` is unchanged. The bench now judges the period through every reset. No draw or
build of either mutant against the new RTL and bench is recorded, so the results in these rows are
not results of the current design.

Survivors that no stimulus reaches
==================================

The rows of the current draws name the bench assertion in ``agg_slice_checks`` that holds the
condition. Each holds on all twelve runs, and none can catch its mutant, since the case never arises.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - condition and assertion
   * - ``agg_slice``, line 79: reset value of ``age_threshold`` bit 0 set
     - The threshold during the slice's reset.
     - The threshold is loaded from the slice's port registers at the first edge after the reset,
       and only a running slice reads it. ``a_run_after_clear``: a slice raises ``clear_done`` no
       sooner than 128 cycles after ``slice_rst_n`` rises, so the reset value never reaches a
       decision.
   * - ``agg_scanner``, line 126: reset value of ``flight_valid`` set
     - In the second running cycle the scanner judges a stale raw word, which can queue a check op
       on a real slot.
     - That check op writes back the slot's own corrected word, and the row pointers end where they
       would have. It costs a request a cycle only if it waits 64 cycles behind requests.
       ``a_free_s0_at_start``: in at least one of the first 64 running cycles after a clear, S0 takes
       no request. In practice the requests that waited through a BIST run are at most four, and no
       new one arrives until the table test ends.
   * - ``agg_slice``, line 110: ``bist_pending`` stuck at 0 in slice 2 (top's draw)
     - A ``bist_start`` that reaches the slice during its slot clear is lost.
     - A start is taken only with the data clamps open and no test running. The clamps open only
       after all four slices show ``clear_done`` after a reset, and a BIST run is not done until
       every slice shows ``clear_done`` again after its own clear. ``a_start_while_running``: a
       slice sees ``bist_start`` only while ``clear_done`` is high.
   * - ``agg_secded_dec``, line 60, with k in the padding bits [56:42] of the high word
     - A padding bit is flipped on a corrected read.
     - The padding bits hold no field and are written back as 0, so nothing downstream reads them.
       No assertion, since this mutant is not in the current draws.

Latest draw
===========

The mutants draws of 2026-12-21 13:54 UTC on the slice and 14:02 UTC on the top (``signoff run
signoff/agg_slice.toml --only mutants -j 3 --out build/signoff-mutants-slice``, and the same for the
top) had the slice port checks in the sign-off's bench, which the sign-off's design check then failed
(``bench/inside: ... bind agg_slice``). With them the slice's draw caught 29 of 30 (96.7%) and 19 of
20 control mutants (95%, 80% before), and the top's 30 of 30 and 19 of 20. Those figures do not
stand. The draws of record are those of the release run, without the checks, on the RTL of
release 1.1 (run 050 for the slice, 051 for the top, in the run table).

The three survivors of the slice's draw that have a check (``agg_scanner`` line 126 ``!enable`` and
``agg_slice_bist`` line 68 in ``+test=bist``, ``agg_completion_queue`` line 115 in ``+test=latency``)
are caught by the project's runs with the checks bound, each seen failing when built in by hand
(above). The sign-off's draw cannot see them, since the sign-off's bench reads the top's ports only.

The top's draw of the release 1.1 RTL (CI run of the release commit) has a new survivor:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - condition and assertion
   * - ``agg_age_timer``, line 35: bit 1 of the reset value of ``age_limit_core`` stuck at 1
     - The core side's copy of AGE_LIMIT holds 194 instead of 192 during the core reset.
     - The copy holds its reset value only in the core reset, and it has taken AGE_LIMIT again
       before any slice leaves its reset (specification, section Functional ECO of release 1.1).
       ``a_slice_reset_in_core_reset`` in ``agg_slice_checks``: every slice is held in reset from the
       7th ``core_clk`` edge after ``core_rst_n`` falls through the 8th edge after it rises. It holds
       on all twelve runs in both simulators, and failed with the second bound set to 200 edges
       (``slice_rst_n is 1 0 edges after core_rst_n fell or 21 after it rose``, ``+test=reset_core``
       in the four-state simulator).

Every new check was seen to fail once on a bad input, built into the RTL in the same way:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - ``a_start_while_running``
     - the top takes a BIST start with the data clamps closed
     - bist_start while the slice is clearing its slots or testing, in ``+test=bist`` at 74,022 ns
   * - ``a_run_after_clear``
     - the slot clear after a reset starts at row 64
     - clear_done 66 cycles after the reset ended, before the slot clear, at 102 ns
   * - ``a_bist_length_least``
     - the March ends after its fifth element
     - bist_done 649 cycles after bist_start, under 778, at 1,763 ns
   * - ``a_free_s0_at_start``
     - a bound of 2 cycles in place of 64
     - S0 took a request in each of the first 2 running cycles, at 6,197 ns
   * - ``a_slice_reset_in_core_reset``
     - a bound of 200 edges after the release in place of 8
     - slice_rst_n is 1 0 edges after core_rst_n fell or 21 after it rose, in ``+test=reset_core``

With the checks bound, all twelve bench runs pass in the two-state simulator and in the four-state
one (``make sim-4state``, 53.6 s), apart from the listed miss ``+test=reset_cfg +access_at_release``
(specification, section Verification), which passes from release 1.2 on (run 056). The checks were not run at gate level.

Release 1.2
===========

The draws on the RTL with the bank macros' clock gates and the AXI change (run 058, commit
``be82587``) catch 28 of 30 mutants at each level, with 16 of 20 control mutants in the slice and 19 of
20 in the top. Beside the survivors above, each level has one new survivor of the same kind:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - check
   * - ``agg_clock_gate``, line 9: ``ren_in`` stuck at 1 at pin ENA of a read gate's cell
       (``u_banks.g_bank[3].u_read_gate_hi`` in the slice's draw, ``u_slice0``'s
       ``g_bank[2].u_read_gate_hi`` in the top's)
     - The macro's read clock pulses in every cycle. Without ``ren_in`` the macro does nothing on a
       pulse, so only the power changes, and no port shows it.
     - ``pulse_needs_enable`` in ``agg_clock_gate``: a gate pulses only with its enable or test
       enable high. With the read gates' cells' enable tied to 1 it failed at once in
       ``+test=workload`` (``Assertion failed in
       aqaba_agg_tb.dut.u_slice0.u_banks.g_bank[0].u_read_gate_hi.pulse_needs_enable``, 1,000 ps),
       and all thirteen runs of ``make sim`` pass with it (run 058). The sign-off's draws leave the
       RTL's assertions out, so the mutant stays a survivor there.


The release run's draws (runs 066 and 067) gave the same figures and the same survivors at both
levels.

Release 1.3
===========

The release run's draws on the RTL of the 1.1 GHz grade (runs 076 and 077) caught 28 of 30 mutants
at each level, with 16 of 20 control mutants in the slice and 19 of 20 in the top: the figures and
the survivors of release 1.2, each with its check above. The draws contain no mutant of the lines
that the ingress change touched. Review finding S4 names the kind of mutant that the locked bench
cannot catch there (a full skid entry loaded again with the same data, since the bench holds
``in_data`` while ``in_valid`` is low); ``make sim-ingress`` drives other data while ``in_valid`` is low and
compares the lane with release 1.2's each cycle; it was seen failing on a copy whose extra entry
reloads while it holds a contribution (Checks, the table of bad inputs of release 1.3).

Release 1.6
===========

The draws of release 1.6's sign-off (run 127) caught 28 of 30 mutants at each level, 17 of 20 control
mutants in the slice and 18 of 20 in the top. The slice's survivors are the read gate's enable stuck
at 1 and the reset value of ``age_threshold`` in the first draw, and in the control draw a reset
constant and ``!enable`` stuck at 0 in the reset of the scanner's read stages (now line 121 of
``agg_scanner``, line 126 above) and the gap flag of ``agg_slice_bist`` line 68. Three of the top's are
the read gate, the reset value of ``age_limit_core`` and ``bist_pending`` in slice 2. Each has its check
or condition above, which were not built again on this release's RTL. The fourth of the top's is new:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - check that catches it
   * - ``agg_reset_control``, line 90: ``cfg_enable & ~cfg_clock_stop`` stuck at 1 in the update of
       ``cfg_long_stop``
     - The long-stop flag is never set, so an access taken as a configuration reset arrives is kept
       through a reset of both domains, and after power-up the taken flags rest on the configuration
       reset's own branch.
     - ``make sim-axi-reset``, episodes of the sixth kind: both pins low together for 12 to 20 edges
       after an access was taken at the rise at which the configuration reset arrived, and no
       response may come for it. Built into a copy of the RTL, all four seeds fail (``response (bvalid
       1 rvalid 0) 6 rises after the reset arrived, after a clock stop of six cycles or more that drops
       the write of 0x004``), and the bench without these episodes passes it. With the master reset
       shared by the pin fall and these episodes (``c74689b``), all four seeds fail again with the same
       message, 275 to 300 errors each (run 131). The sign-off's draws run only the top bench, so the
       mutant stays a survivor there.

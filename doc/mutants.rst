=================
Surviving mutants
=================

The sign-off's mutant check changes one bit of one operator, condition, constant or register in
the RTL and runs every bench run against the change. The RTL's assertions are left out there, so a
mutant counts as caught only when the bench sees a difference at the block's ports. The bench tests
the slices where they stand, inside the top. A change that stays on a slice port which the top never
passes on therefore cannot be caught, and it gets a written reason here instead of a test.

We built each survivor into a copy of the RTL outside the repository, with the assertions switched
off, and ran all twelve runs against it in the two-state simulator. A survivor is listed as caught
only where a run was seen to fail on that copy, and the unchanged RTL passes all twelve runs.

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

Survivors that no port can show
===============================

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - reason
   * - ``agg_slice``, line 79: reset value of ``age_threshold`` bit 0 set
     - The threshold during the slice's reset.
     - The threshold is loaded from the slice's port registers at the first edge after the reset,
       and only a running slice reads it. A slice runs only after its slot clear of 128 cycles, so
       the reset value never reaches a decision.
   * - ``agg_scanner``, line 126: ``!enable`` stuck at 0 in the reset of ``blocked_cycles``
     - The counter keeps counting while the slice clears or runs BIST.
     - The first running cycle after a clear always finds S0 empty, because the pipeline is empty
       after a reset and drained for BIST. The scanner reads in that cycle and the counter starts
       again from 0. The only trace is a forced stall in that cycle when bit 6 happens to be set,
       which delays by one cycle a request that waited in the request FIFO through a BIST run. The
       length of a BIST run is not fixed at the ports to the cycle, since the table test ends later,
       so no run can show it. The RTL's assertion ``a_blocked_bound`` fires on this mutant.
   * - ``agg_scanner``, line 126: reset value of ``flight_valid`` set
     - In the first running cycle the scanner judges a stale raw word.
     - A stale flag can only queue a check op on a real slot, which writes back that slot's own
       corrected word. The row pointers end where they would have. At most a request that waited
       through a BIST run is delayed by one cycle, which no run can show, as above.
   * - ``agg_slice_bist``, line 68: gap flag set at the start of the March
     - Slice BIST ends one cycle later.
     - The slices finish their March and clear long before the table test and its clear, which
       decide when the run is done. A slice's own ``bist_done`` and ``clear_done`` never reach a port,
       and the slice sequence's length is given only up to its drain, so no run can tell the cycle.
   * - ``agg_slice``, line 110: ``bist_pending`` stuck at 0 in slice 2
     - A ``bist_start`` that reaches the slice during its slot clear is lost.
     - The top never sends one then. A start is taken only with the data clamps open and no test
       running. The clamps open only after all four slices show ``clear_done`` after a reset, and a
       BIST run is not done until every slice shows ``clear_done`` again after its own clear.
   * - ``agg_completion_queue``, line 115: ``send`` stuck at 1 as the load enable of ``cpl_data``
     - ``cpl_data`` follows the queue's head while ``cpl_valid`` is low. At every send it holds the
       same value as before.
     - The top takes ``cpl_data`` only with ``cpl_valid``, so ``out_data`` never shows the change.
   * - ``agg_secded_dec``, line 60, with k in the padding bits [56:42] of the high word
     - A padding bit is flipped on a corrected read.
     - The padding bits hold no field and are written back as 0, so nothing downstream reads them.

Latest draw
===========

With the checks above, the sign-off's mutant check (``signoff run signoff/agg_slice.toml --only
mutants`` and the same for ``aqaba_agg``) gave these figures. Every survivor left has its reason in
the table above, and no new survivor came up. The draw of ``aqaba_agg`` predates the change of the
divider and reset control, and no draw on the new RTL is recorded.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``agg_slice``
     - 29 of 30 caught, 1 more proved equivalent
     - 16 of 20 caught
     - ``agg_slice`` line 79, ``agg_scanner`` line 126 (two), ``agg_slice_bist`` line 68,
       ``agg_completion_queue`` line 115
   * - ``aqaba_agg``
     - 30 of 30 caught
     - 19 of 20 caught
     - ``agg_slice`` line 110 in slice 2

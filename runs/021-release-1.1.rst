===================================
050 to 053 The release run of 1.1
===================================

``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` ran as one command in a clean clone of commit
``83c061c`` with an empty build folder. It synthesized both levels, laid out the slice and release
1.0's top, checked both against release 1.0's sha256 (all four ``OK``), applied the functional ECO,
signed off the slice and then the top with the release bars, and ran the project's own checks.
Layout and the ECO took about 10 minutes, the slice's sign-off about 30 and the top's about 65.

An earlier attempt at commit ``22fc2d2`` was stopped during the top's run: the slice's sign-off had
failed its design check on the slice port checks, which were then in the sign-off's bench::

    FAIL  design       13 of 14 items passed, 58 s
            fail bench/inside: 1 places where the bench reaches inside the design: tests/bench/agg_slice_checks.sv:138 bind agg_slice

The checks left the design files and stay in the project's own bench runs (``doc/mutants.rst``).

Slice (run 050)
===============

::

    SIGNOFF PASS agg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout is release 1.0's, byte for byte. Setup +82.8 ps at SS and hold +5.2 ps at FF in both
modes, drop 0.38% on both rails at 60.85 mW, coverage 99.5% of lines and 99.4% of branches, mutants
29 of 30 (96.7%) and 16 of 20 control mutants (80%). The draw's survivors are ``agg_slice`` line 79,
``agg_scanner`` line 126 (two), ``agg_slice_bist`` line 68 and ``agg_completion_queue`` line 115; the
project's runs catch three of them with the slice port checks, and the other two have their
assertions. The lock check found no locked limits beside the clean clone and counted as not
applicable; ``signoff lock`` in the working checkout passed (``LOCK PASS``).

Top (run 051)
=============

::

    SIGNOFF PASS aqaba_agg: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 043)
     - release 1.1 (run 051)
   * - setup at SS, both modes
     - +77.7 ps
     - +77.9 ps
   * - hold at FF, both modes
     - +12.4 ps
     - +9.3 ps, ``u_axi_regs.age_limit[0]`` to ``u_age_timer.age_limit_core[0]``
   * - drop VDD, VDD_AGG, VSS (limit 1.6%)
     - 1.15%, 1.50%, 1.56%
     - 1.15%, 1.50%, 1.56% at 282.7 mW
   * - placed cells without taps and fillers
     - 29,204
     - 29,178
   * - synthesized cells
     - 19,164
     - 19,916
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC
     - none in 120 of 600 windows
     - none in 120 of 600 windows

The ECO's ``frozen`` check passed 6 of 6 (pins, pin order, outline, placement with its 45 listed
removals, clock tree, and no listed name left unmatched) with cells_added 19, cells_removed 45,
cells_resized 0, cells_moved 0 and nets_rerouted 82 (the 37 routed nets and the 45 removed with
their buffers). Equivalence with the synthesis of the current RTL, the RTL check, LVS, routing,
gatesim (24 of 24) and the levels check passed. The top's draw leaves two survivors: the reset value
of ``age_limit_core`` (bit 1 stuck at 1) and ``u_slice2.bist_pending`` stuck at 0, each with its
assertion. The ECO'd top's DEF and GDS have the same sha256 as the development build of run 047
(``d98b5720...`` and ``7dbd356f...``).

Project checks (run 052)
========================

``make check-routed`` failed on one figure of the flat timing::

    aqaba_agg  FF     shift  hold         -9.7  extracted
    flat_timing_hold_ff_shift  aqaba_agg -9.7 ps at u_age_timer.age_limit_core[0]$_DFF_P_/D

The path is the one that sets the sign-off's worst hold, from the AGE_LIMIT register on ``cfg_clk``
to its copy on ``core_clk``. The sign-off times it at +9.3 ps in shift mode at FF. The flat timing
sets ``cfg_clk``'s source latency to ``core_clk``'s arrival at the divider's clock gate, since the
timer passes no edge through a gate that its test enable holds open, so it leaves out the gate's own
delay: ``cfg_clk`` reaches the register at 156.2 ps there, against 169.9 ps through the gate in
functional mode. In shift mode the flop also takes SI, not D. Release 1.0 had 45 hold buffers on
these paths, which went with the old paths, and the ECO's repair times the functional mode only.
The miss stands: mending it takes hold buffers on these eight paths in the ECO and another release
run. Every other part of ``check-routed`` passed: SS setup +73.6 ps in both modes, FF hold +10.6 ps in
functional mode, SLVT 0.6% of the slice's and 3.6% of the top's cells, utilization 52.8%, and all 24
chains traced port to port.

``make scan-sim-final`` shifted all 4 chains of the slice and all 24 of the top, 256 bits each,
through the routed netlists. ``make netlist-reset`` passed on both levels: the top's controls are known
from cycle 7 of the reset, the slices' ``age_limit`` from the release of the pins, and
``cfg_clk_out`` rises 6 and 8 edges after the release. ``make netlist-isolation`` passed (release 143
cycles after power-good, 786 bus words, 4 of 4 completions), and ``make netlist-bist`` (36 of 36
macros, every fail bit clear, each slice's ``bist_done`` 778 cycles after its start; the injected
fault in exactly its two macros).

``make signoff`` ended with exit 2 after 6,728 s because of ``check-routed``.

Hand-off (run 053)
==================

``make handoff`` on the same build folder took 52 s. Every SDC check of both levels, both modes and
three corners found no unconstrained endpoint. The slice's GDS in the hand-off has release 1.0's
sha256 (``42319e16...``), and the top's GDS is the ECO's (``7dbd356f...``).

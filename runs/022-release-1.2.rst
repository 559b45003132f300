======================
054 to 069 Release 1.2
======================

Release 1.2 lays out both levels afresh from the current RTL. It gates the bank macros' clocks for
power, repairs hold only up to its margin for area, corrects the flat timing's model of the clock
gates, and closes release 1.1's three listed misses. Runs 054 to 060 were development runs on the
working checkout, runs 061 to 065 renewed the sign-off record and mended the slice's abstract, and
runs 066 to 069 are the release run.

Bank macro clocks (runs 054 and 055)
====================================

In release 1.1 a slice drew 60.85 mW at the workload (run 050), 53.8 mW of it in the eight bank
macros, whose two clock pins each took 1.345 pJ on every edge whether or not the port was used. A
clock gate now stands on each of the 16 pins, enabled by that port's use in the cycle (the
specification, section Bank macro clocks). From the count of clocked pins we expected about 33 mW.

The first layout (run 054) left the gates on the clock net, so the tree builder put them on the
register tree, where the gated branches set the tree's latency and every register was clocked
45 ps later at SS. The slice drew 29.76 mW, with +72.0 ps of setup and +4.8 ps of hold. In run 055 the
gates are taken off before the tree and hung after it, each beside its macro pin behind a buffer of
its own, the gates of a bank on a feed buffer three levels above the nearest register leaf.

.. list-table::
   :header-rows: 1

   * - figure (slice sign-off, slack and power)
     - release 1.1 (run 050)
     - run 054
     - run 055
   * - power at the workload
     - 60.85 mW
     - 29.76 mW
     - 29.75 mW
   * - setup at SS, both modes
     - +82.8 ps
     - +72.0 ps
     - +69.6 ps
   * - hold at FF, both modes
     - +5.2 ps
     - +4.8 ps
     - +8.7 ps
   * - enables, setup at SS and hold at FF
     - no gates
     -
     - +117.3 ps and +119.8 ps (+130.3 ps of setup after placement)

Gating gave away 13 ps of the slice's setup margin, less than half of it.

AXI port at a configuration reset's edge (run 056)
==================================================

``+test=reset_cfg +access_at_release`` failed in release 1.1: after a 3-cycle ``cfg_rst_n`` pulse the
port took a read at the ``cfg_clk`` edge at which the reset arrives, and the reset then dropped it
with no response. The readys cannot fall earlier, because only that edge knows of the reset and the
ports change only on ``cfg_clk_out`` rises, and the locked bench checks the readys' fall at exactly
that count. The edge now drops the accesses taken before it and keeps the parts taken at it, which
are carried out after the reset. ``make sim`` passed 13 of 13 runs, the failed one included, and
``make sim-4state`` 13 of 13 and ``make sim-clocks`` 8 of 8. The table controller's assertion for
review finding E5 was seen failing on an access held eight cycles.

Slice abstract at its pins (run 057)
====================================

The top's router left four M3 spacings at ``bist_fail[5]`` of each slice in release 1.1, against the
merged abstract, 3 nm from the pin with no real metal within 54 nm (run 048). The abstract is now
redrawn around each signal pin from the routed slice's own metal (``scripts/abstract_clearance.py``),
so no obstruction stands closer to a pin than the layer's spacing where the slice has no metal.
Release 1.1's top routed again on the new abstract left no router marker, and the sign-off's routing
check passed at both levels.

Function draws (run 058)
========================

The mutant draws of both levels with the gates: slice 28 of 30 and 16 of 20 control mutants, top 28
of 30 and 19 of 20, within the bars (26 of 30 and 14 of 20). One survivor is new at both levels, a
read gate's enable stuck at 1, which changes only power. The project's bench runs catch it with the
gate's assertion ``pulse_needs_enable`` (seen failing at 1,000 ps in ``+test=workload`` with the read
gates' enables tied high), which the sign-off's draws do not run. Coverage stayed at 99.5% and 99.4%
in the slice and 99.4% and 98.8% in the top.

Flat timing's clock gates (run 059)
===================================

Release 1.1's flat timing read -9.7 ps of hold in shift mode at FF at
``u_age_timer.age_limit_core[0]/D``, where the sign-off reads +9.3 ps (run 052). The timer passes no
rising edge through a gate whose test enable is high, so the script had given ``cfg_clk`` a source
latency at the gate's input and left out the gate's 13.7 ps. It now holds every gate's test enable
at 0, so the clocks pass the gate with its delay. On release 1.1's layout::

    FF  shift  hold  +10.6 ps  (release 1.1's script: -9.7 ps; sign-off +9.3 ps)
    FF  shift  hold   +9.3 ps  on the sign-off's parasitics

With one hold buffer on that path removed by hand the same run read -0.1 ps and failed.

Hold repair (run 060)
=====================

Release 1.1's top carried 4,231 hold buffers by ``make count-hold-buffers``. We read what the repair
saw. Its corner and margin were right, but its repair also padded endpoints that already met the
margin, the FF modes' port budgets counted from a register chosen over both corners (the inputs read
17.7 ps worse at FF than in the sign-off), the constraints were read before the wires, and 431
buffers went onto the AXI inputs at the tree stage, where the inputs and the forwarded clock have no
port buffers yet. Now each mode has its own scene at FF and the FF modes are read first, after the
wires. Hold is repaired at global route in both modes up to one margin a level (top 4 ps, slice
6 ps), with setup between two hold passes, and again on the routed database when hold is below the
margin. The tree stage repairs no hold, and the repair leaves endpoints that meet the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 060
   * - hold buffers, top
     - 4,231
     - 2,437
   * - hold buffers, slice
     - 190
     - 163
   * - top setup at SS and hold at FF, sign-off slack check
     - +77.9 ps, +9.3 ps
     - +59.9 ps, +4.5 ps in both modes
   * - slice setup and hold, sign-off slack check
     - +82.8 ps, +5.2 ps
     - +76.3 ps, +7.3 ps
   * - flat timing, setup and hold
     - +73.6 ps, -9.7 ps
     - +59.5 ps, +5.3 ps

The new top has 18 ps less setup margin than release 1.1's, which had been laid out with the
earlier repair, and keeps +59.9 ps. We did not separate the share of the gates from that of the
new layout.

Sign-off record and the slice's abstract (runs 061 to 065)
==========================================================

The main figures moved, so ``runs/signoff.csv`` was written again with ``--record`` from the
development build (bench, size, placement, slack, exceptions, power and routing; the top without
the bench). The slice's run passed (run 061: 29.75 mW, +76.3 ps, +7.3 ps). The top's run failed its
routing check twice, each time at the slice's pins:

::

    Lef58EolKeepOut/M5: _07091_ and inst:u_slice2 at 66.528 75.174 um        (run 062, 8 of them)
    Lef58EolKeepOut/M3: inst:u_slice2 and port_net4043 at 2.097 75.253 um    (run 063, 4 of them)

In run 062 the top's wire ends inside ``cpl_data[71]``. The slice's own wire of that pin runs 1.18 um
into the slice, and the redrawn abstract had joined it to the pin only within the halo, so the rest
stayed obstruction, abutting the pin's end inside the keep-out of the top's wire end. The pin's own
wires now join it out to the inner edge of the band. In run 063, on a new top, the top's wire ended
inside ``scan_in[2]``, and a coarse obstruction of the written abstract, with no metal under it, lay
in the corner keep-out of that end, just beyond the halo, which was grown by the spacing alone. The
halo now also reaches the layer's end-of-line keep-out (0.031 um on M3, 0.048 um on M4 to M7).
The top's routing check then passed (run 065). The router's own final check had found no marker in
these layouts. The script now also stops when a layer's end-of-line keep-out cannot be read (seen
with the extension taken out of M2's rule in a copy of the technology LEF), and its check of the
redrawn abstract covers the pin's own wires out to the band (seen failing with the last rectangle of
``cpl_data[71]``'s extension removed by hand); the redrawn abstract of the release is unchanged by
either.

The hold buffers of the top moved with the abstract, though the scripts did not:

.. list-table::
   :header-rows: 1

   * - top layout
     - hold buffers
     - on the bus inputs
     - on the lanes' inputs
   * - run 060 (abstract of run 057)
     - 2,437
     - 1,797
     - 6
   * - run 063 (own wires joined)
     - 2,792
     - 1,792
     - 302
   * - run 065 (halo with the keep-out)
     - 2,429
     - 1,803
     - 6
   * - release 1.1
     - 4,231
     -
     -

In run 063 the repair at global route found the lanes' inputs short of hold where the final layout
has them 20 to 55 ps above the margin, so the global routes' parasitics misled it there. We tried
reading the constraints after the global routes, so that the port budgets count from a register
chosen on those parasitics (run 064). It put 286 buffers on the lanes all the same, and the flow's
final timing fell to +9.5 ps of setup and -1.2 ps of hold, so it was not taken. The cause stays
open. The passing bus's inputs take about 1,800 buffers in every layout: their registers are
clocked through a tree that spans the die, whose 5% derate alone parts early and late arrivals by
about 15 ps, and an input port has no common clock path to credit.

The top's record (run 065) took every figure from its own run, but for power: a run of selected
checks gives the slices no power, so the top's ``power_mw`` is set to that run's figure for the top
alone plus four times the slice's 29.75 mW from run 061. The release run's record check compares it.

Release run (runs 066 to 069)
=============================

``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` ran as one command in a clean clone of commit
``6b8e463`` beside the locked limits, with an empty build folder, and took 104 minutes. Its DEFs and
GDS of both levels have the sha256 of the development build of run 065 (top DEF ``cd3e3c86...``,
slice DEF ``f6f1b47c...``).

::

    pass  agg_slice: SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  aqaba_agg: SIGNOFF PASS aqaba_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  check-routed
    pass  flat-compare
    pass  scan-sim-final
    pass  netlist-reset
    pass  netlist-isolation
    pass  netlist-bist

The lock check passed at both levels (3 of 3), where release 1.1's clean clone had found no locked
limits and counted it as not applicable. The record check passed 16 of 16 in the slice and 17 of 17
at the top, the top's power among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs 050 to 052)
     - release 1.2 (runs 066 to 069)
   * - slice power at the workload
     - 60.85 mW
     - 29.75 mW (macros 22.72 mW)
   * - top power, slices included
     - 282.7 mW
     - 158.1 mW
   * - setup at SS: slice, top, flat
     - +82.8, +77.9, +73.6 ps
     - +76.3, +70.2, +67.6 ps (slices +70.0 in the flat timing)
   * - hold at FF in both modes: slice, top, flat
     - +5.2, +9.3, -9.7 ps (flat, shift mode)
     - +7.3, +5.0, +5.3 ps (slices +8.0 in the flat timing)
   * - drop: slice; top VDD, VDD_AGG, VSS
     - 0.38%; 1.15%, 1.50%, 1.56%
     - 0.21%; 1.47%, 0.73%, 0.89%
   * - placed cells without taps and fillers: slice, top
     - 13,773 and 29,178
     - 13,674 and 27,303
   * - synthesized cells: slice, top
     - 12,393 and 19,916
     - 12,347 and 19,707
   * - hold buffers: top, slice
     - 4,231 and 190
     - 2,429 and 163
   * - slice utilization
     - 52.8%
     - 53.0%
   * - coverage, lines and branches: slice, top
     - 99.5% and 99.4%; 99.4% and 98.8%
     - 99.5% and 99.4%; 99.4% and 98.8%
   * - mutants, all and control: slice, top
     - 96.7% and 80%; 96.7% and 95%
     - 93.3% and 80%; 93.3% and 95%
   * - DRC
     - none in 120 of 600 windows
     - none in 120 of 600 windows

The draws' survivors are a read gate's enable stuck at 1 at both levels, ``agg_slice`` line 79,
``agg_scanner`` line 126 (two), ``agg_slice_bist`` line 68 and ``agg_completion_queue`` line 115 in
the slice, and the reset value of ``age_limit_core`` and ``u_slice2.bist_pending`` at the top, each
with its test or assertion in the project's bench runs.

VDD at the top drops more than in release 1.1 (1.47% against 1.15%), at the same power. Its worst
point is a hold buffer at the north end of the channel between ``u_slice0`` and ``u_slice1``, the
point of the VDD grid farthest from the spine's bumps, where the new layout placed cells. It is
within the top's 1.6% and above the grid's 1.4% aim.

The flat timing agrees with the sign-off on the paths that both time (``runs/022-flat-compare.rst``,
written by ``make flat-compare``): of 88 pairs, 50 agree within 2 ps, 36 differ by up to 11.3 ps and
agree within 2 ps on the sign-off's parasitics, and 2 cross a slice's boundary, where the top reads
the slice's timing view. The flat timing's own extraction reads every one of them worse than the
sign-off.

``make handoff`` took 41 s, and every SDC check of both levels, both modes and three corners found no
unconstrained endpoint. ``make count-hold-buffers`` read 2,429 hold buffers in the top and 163 in the
slice, and ``make sim`` and ``make sim-4state`` on the release's checkout passed all 13 runs each,
``+test=reset_cfg +access_at_release`` among them (run 069).


====================================================================
035 to 039 The new grid and the changed divider routed and checked
====================================================================

Before the closing run from a clean checkout, the top was routed with the grid of runs 030 to 034
and then with the changed clock divider and reset control, and the sign-off's checks that need no
slice run were run on the results. Layouts used six threads, the sign-off four to six.

Grid, routed (runs 035 and 036)
===============================

With grid C the top routed with no router marker. The denser M5 cost setup: the flow's final slack
fell from +57.0 ps (run 027) to +29.7 ps, and hold repair at global routing added 1,766 buffers
against 1,099. ``signoff run --only ir`` (run 036) read VDD at 1.05%, against 0.97% estimated.
Its VDD_AGG and VSS figures (0.00% and 0.69%) do not count: without the ``levels`` check the slices
drew no power, and ``levels`` could not run, since no run of the slice had judged its GDS after the
merge stopped writing time stamps::

    FAIL  levels       0 of 1 items passed, 0 s
            fail agg_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slices' rails are therefore judged only by the closing run.

Divider and reset control (runs 037 to 039)
===========================================

The first routed netlists of the changed divider failed every four-state top run. Both resets
were released together, and the core logic left its reset four core cycles after the release while
the configuration registers took theirs only at the second ``cfg_clk`` rise, eight cycles after it.
The power sequencer and the age timer read unknown configuration values in between and kept them
(run 037, ``doc/checks.rst``). The reset control now holds the core logic in reset until three core
cycles after the configuration side has taken its reset, and the runs pass on the new netlists
(run 038): ``netlist-reset``, ``netlist-isolation``, both BIST runs and, with the sign-off, ``equiv``
(6 of 6) and ``slack`` (36 of 36, setup +68.8 ps, hold +7.4 ps).

The same run failed ``electrical``::

    fail slew/func/SS: 5 pins over; worst u_power_sequencer.clear_done_seen[0]$_DFF_P_/SE 0.3723 ns (at most 0.32)

One INVx1 that the repair had put on the scan-enable tree drove four SE pins. Both modes hold
``scan_en`` by case analysis, so no repair of the flow sees slews there, and the flow's timer read
0.267 ns at that pin where the sign-off reads 0.372 ns. The ECO stage now takes every INVx1 that
drives scan-enable pins to INVx3 (20 cells at the top, none in the slice), and also repairs slew
and capacitance within 15% of a limit on the extracted wires. ``electrical`` then passed (13 of 13)
and ``slack`` too, with setup +40.5 ps and hold +7.4 ps (run 039).

.. list-table::
   :header-rows: 1

   * - run
     - top
     - flow setup / hold (ps)
     - sign-off
   * - 035
     - grid C, RTL of the freeze
     - +29.7 / +8.8
     - VDD 1.05% (036)
   * - 038
     - divider, reset hold
     - +62.3 / +7.3
     - equiv, slack pass; electrical 5 SE pins over
   * - 039
     - ECO on the scan-enable inverters
     - +38.0 / +7.4
     - electrical, slack pass

Not checked here: the slices' drop at the top, DRC, LVS and every check that needs a slice run;
the closing run (``make signoff``) covers them.

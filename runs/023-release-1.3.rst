=======================
070 onwards Release 1.3
=======================

Release 1.3 is the 1.1 GHz grade: ``core_clk`` at 909 ps at SS, with the same function, memories,
outlines and pipeline as release 1.2. The plan, with the classes of paths and their fixes, is in the
specification, section Speed grade of 1.1 GHz.

Release 1.2's layouts at 909 ps (run 070)
=========================================

Before any change we timed release 1.2's routed layouts (the development build whose DEF and GDS the
release run rebuilt byte for byte) with only the period changed: the sign-off's timing and parasitics
checks at each level (``signoff run --only timing``, release 1.2's slice views at the top) and
``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1000 ps (runs 066 to 068)
     - the same layouts at 909 ps (run 070)
   * - slice setup at SS
     - +76.3 ps
     - -14.7 ps, 1 of 6,536 endpoints
   * - top setup at SS
     - +70.2 ps
     - -20.8 ps, 20 of 13,818 endpoints
   * - top minimum period of the slices' views
     - met
     - -22.1 ps
   * - flat setup at SS, top and slices
     - +67.6 and +70.0 ps
     - -23.4 and -21.0 ps
   * - hold at FF, slice, top and flat
     - +7.3, +5.0 and +5.3 ps
     - unchanged

The worst paths::

    slice  u_pipe.held_slot[2][81]/QN -> u_pipe.s4_slot[76]/D                     -14.7 ps
    top    u_group_table.g_copy[2].u_ram.u_macro/rd_out[13] -> g_lane[2].u_ingress.lookup_main[37]/D   -20.8 ps
    top    in1_valid -> g_lane[1].u_ingress.skid_extra[41]/D                      -2.5 ps

The classes of paths, their causes and fixes are in the specification's section. In short: the
slice's execute loop and correction are built of RVT cells, the tables are clocked 18 ps after the
lookup registers that take their read data, which then passes a ripple adder, and ``in*_valid`` steers
the load enables of 120 skid registers a lane behind two hold buffers. Nothing else comes within
+20 ps: the slice's ports had +71 ps, and the flat timing's paths between slice and top registers
+414 ps.

First layout of the grade (run 071)
===================================

Both levels laid out afresh at 909 ps with the plan's fixes: synthesis at the new period, the
ingress change, the tables one tree level higher and the channels' rows kept to 25 um from the
spine. The first top placement stopped (run 071a): a placement blockage over the channels' ends
left 748 fixed end caps under it, and the detailed placer's check failed. The rows themselves are
therefore removed before the taps. The sign-off's timing, power and drop checks then ran at each
level (``signoff run --only timing,power,ir``), with the flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 070 (release 1.2 at 909 ps)
     - run 071
   * - slice setup at SS, hold at FF
     - -14.7 ps, +7.3 ps
     - +63.1 ps, +6.0 ps
   * - top setup at SS, hold at FF
     - -20.8 ps, +5.0 ps
     - +41.7 ps, +4.2 ps
   * - flat setup, top and slices
     - -23.4 and -21.0 ps
     - +33.0 and +50.5 ps
   * - flat hold at FF, both modes, top and slices
     - +5.3 and +8.0 ps
     - +4.4 and +8.0 ps
   * - slice power at the workload
     - 29.75 mW at 1.0 GHz (run 066)
     - 31.57 mW
   * - top's own power (a run of selected checks gives the slices none)
     - 39.08 mW at 1.0 GHz (run 067)
     - 40.89 mW
   * - VDD drop at the top
     - 1.47% at 1.0 GHz (run 067)
     - 1.06%, a bus stage in the spine's north-west corner
   * - VSS drop at the top (slices without power)
     - 0.89% with the slices (run 067)
     - 0.76%
   * - slice drop
     - 0.21% (run 066)
     - 0.19%
   * - hold buffers, top and slice (``make count-hold-buffers``)
     - 2,429 and 163 (run 069)
     - 2,206 and 160
   * - SLVT share, slice and top
     - 0.7% and 2.4% (run 068)
     - 1.7% and 4.4%

The table read to the lookup registers went from -20.8 ps to +102.6 ps. The tables' clock pins are
now 23 ps ahead of the lookup registers at SS (286.0 ps against 309.2 ps), where they were 18 ps
behind. Their inputs keep +80.1 ps of setup at SS, and hold is +48.5 ps into the tables and
+174.3 ps out of them at FF in both modes, with no hold buffer on either side. The top's worst
paths now end at the scan outputs of the slices' chains through the clamps, and the flow's own
report gives the skid registers +35.1 ps. The slice's worst path is still the execute loop.

Whole sign-offs of the development build (runs 072 and 073)
===========================================================

``signoff run signoff/agg_slice.toml -j 6 --record`` on the development build of run 071 ended
``SIGNOFF PASS`` (run 072) and wrote the slice's figures into ``runs/signoff.csv``: the period
0.909 ns, setup +63.1 ps, hold +6.0 ps, 31.57 mW, 12,525 synthesized cells and 117,840 um of wire.
Its mutants caught 28 of 30 (16 of 20 control), with the survivors of release 1.2, and its drop was
0.18% on VDD_AGG and 0.19% on VSS.

The top's whole run with ``--record`` (run 073) had passed lock, size, structure, design,
placement, equiv, parasitics, grid, electrical, slack, crossings, corners and lvs when the machine
stopped, and ended without a verdict. The build folder did not survive the stop, so the top's
record was not written.

First release run (runs 074 and 075)
====================================

``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit ``4f32f1e``
beside the locked limits, with an empty build folder, in 59 minutes (run 074). The slice ended
``SIGNOFF PASS`` with 29 checks and the figures of run 072. The top passed 29 checks and failed
one, ``record``: the record still held release 1.2's top figures, since run 073 had not written
them::

    fail core_area_um2: 34810, recorded as 58702 (within 1.17e+03)
    fail excepted_endpoints: 1876, recorded as 1868 (within 0.02)
    fail period_ns: 0.909, recorded as 1 (within 0.02)
    fail power_mw: 167.16, recorded as 158.06 (within 3.16)
    fail setup_slack_ns: 0.041662, recorded as 0.070198 (within 0.0182)

Every project check of the run passed. The core area is the bounding box of the top's rows: with
the channels' rows beyond 25 um from the spine removed, the rows span y = 50.22 to 196.56 um over the
die's full width (237.87 x 146.34 um), where release 1.2's rows spanned the die. The die is
unchanged (58,702 um2).

``signoff run signoff/aqaba_agg.toml -j 6 --record`` on that run's build, in a folder of its own,
wrote the top's figures (run 075). The release run was then made again from the commit that holds
them.

Release run (runs 076 to 079)
=============================

``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` ran as one command in a clean clone of commit
``2a06646`` beside the locked limits, with an empty build folder, and took 62 minutes (04:37 to
05:39 UTC). Its DEFs, GDS, netlists and the slice's Liberty views have the sha256 of the first
release run's build (run 074): top DEF ``899d9c9b...``, slice DEF ``5aada98f...``, top GDS
``28b2f4dd...``, slice GDS ``289fb9cf...``.

::

    pass  agg_slice: SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  aqaba_agg: SIGNOFF PASS aqaba_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  check-routed
    pass  flat-compare
    pass  scan-sim-final
    pass  netlist-reset
    pass  netlist-isolation
    pass  netlist-bist

The lock check passed at both levels (3 of 3), and the record check passed 16 of 16 in the slice
and 17 of 17 at the top.

Items of the two runs' reports (``build/signoff/LEVEL/report.json``: worst setup, output setup,
minimum period and hold, drop, power, mutants and the DRC deck), as the sign-off printed them::

    agg_slice slack    setup/func/SS          0.063075 ns (at least 0), u_pipe.s2_word[55]$_DFFE_PP_/QN to u_pipe.s3_slot[51]$_DFFE_PP_/D
    agg_slice slack    output_setup/func/SS   0.14632 ns (at least 0), u_pipe.s3_epoch[2]$_DFFE_PP_/QN to scan_out[2]
    agg_slice slack    min_period/func/SS     0.752 ns (at least 0), u_banks.g_bank[0].u_ram_hi.u_macro/rclk
    agg_slice slack    hold/func/FF           0.005999 ns (at least 0), req_data[6] to request[6]$_DFF_P_/D
    agg_slice slack    hold/shift/FF          0.005999 ns (at least 0), req_data[6] to request[6]$_DFF_P_/D
    agg_slice ir       drop/VDD_AGG           0.18271 % (at most 0.8), 1.28 mV at _18535_ (55.674, 11.07)
    agg_slice ir       drop/VSS               0.18843 % (at most 0.8), 1.32 mV at _18161_ (55.62, 11.34)
    agg_slice power    total                  31.57 mW on the run test=workload, mode func, corner TT
    agg_slice mutants  all                    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    agg_slice mutants  control                80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    agg_slice drc      deck                   ran 258 rules
    aqaba_agg slack    output_setup/func/SS   0.052787 ns (at least 0), u_power_sequencer.status_open$_DFF_P_/QN to scan_out[20]
    aqaba_agg slack    setup/func/SS          0.041662 ns (at least 0), u_power_sequencer.data_open$_DFF_P_/QN to u_completion_merge.out_data[55]$_DFFE_PP_/D
    aqaba_agg slack    min_period/func/SS     0.040539 ns (at least 0), u_slice0/core_clk
    aqaba_agg slack    hold/func/FF           0.004175 ns (at least 0), in1_data[22] to g_lane[1].u_ingress.skid_main[22]$_DFFE_PP_/D
    aqaba_agg slack    hold/shift/FF          0.004175 ns (at least 0), in1_data[22] to g_lane[1].u_ingress.skid_main[22]$_DFFE_PP_/D
    aqaba_agg ir       drop/VDD               1.0554 % (at most 1.6), 7.39 mV at u_bus_pipe.stage[130]$_DFF_P_ (7.29, 168.21)
    aqaba_agg ir       drop/VDD_AGG           0.77886 % (at most 1.6), 5.45 mV at u_slice0 (56.511, 193.848)
    aqaba_agg ir       drop/VSS               0.882 % (at most 1.6), 6.17 mV at clkbuf_leaf_31_core_clk (79.488, 169.02)
    aqaba_agg power    total                  167.2 mW on the run test=workload, mode func, corner TT
    aqaba_agg mutants  all                    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    aqaba_agg mutants  control                95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    aqaba_agg drc      deck                   ran 258 rules

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.0 GHz (runs 066 to 069)
     - release 1.3 at 1.1 GHz (runs 076 to 079)
   * - setup at SS in func mode: slice, top, flat
     - +76.3, +70.2, +67.6 ps (slices +70.0 in the flat timing)
     - +63.1, +41.7, +33.0 ps (slices +50.5 in the flat timing)
   * - hold at FF in both modes: slice, top, flat
     - +7.3, +5.0, +5.3 ps (slices +8.0)
     - +6.0, +4.2, +4.4 ps (slices +8.0)
   * - slice power at the workload
     - 29.75 mW (macros 22.72 mW)
     - 31.57 mW (macros 23.92 mW, leakage 1.04 mW)
   * - top power, slices included
     - 158.1 mW
     - 167.2 mW
   * - drop: slice VDD_AGG, VSS; top VDD, VDD_AGG, VSS
     - 0.21%, 0.18%; 1.47%, 0.73%, 0.89%
     - 0.18%, 0.19%; 1.06%, 0.78%, 0.88%
   * - placed cells without taps and fillers: slice, top
     - 13,674 and 27,303
     - 13,938 and 27,125
   * - synthesized cells: slice, top
     - 12,347 and 19,707
     - 12,525 and 19,522
   * - SLVT share: slice, top
     - 0.7% and 2.4%
     - 1.7% (237 of 13,938) and 4.4% (1,184 of 27,125)
   * - hold buffers: top, slice
     - 2,429 and 163
     - 2,206 and 160
   * - slice utilization (routed)
     - 53.0%
     - 52.9%
   * - coverage, lines and branches: slice, top
     - 99.5% and 99.4%; 99.4% and 98.8%
     - 99.5% and 99.4%; 99.4% and 98.8%
   * - mutants, all and control: slice, top
     - 93.3% and 80%; 93.3% and 95%
     - 93.3% and 80%; 93.3% and 95%
   * - DRC
     - none in 120 of 600 windows
     - none in 36 of 96 windows (slice) and 120 of 600 (top)

The worst paths at SS in func mode are the slice's correction (``u_pipe.s2_word`` to
``u_pipe.s3_slot``, +63.1 ps) and, at the top, the power sequencer's ``data_open`` register to the
completion merge's output register (+41.7 ps). Each class of the plan has its worst endpoint in the
specification, section Speed grade of 1.1 GHz, Outcome.

The flat timing agrees with the sign-off on the paths that both time (``runs/023-flat-compare.rst``,
written by ``make flat-compare``): of 88 pairs, 48 agree within 2 ps, 38 differ by up to 13.1 ps and
agree within 2 ps on the sign-off's parasitics, and 2 cross a slice's boundary, where the top reads
the slice's timing view. The flat timing's own extraction reads every one of them worse than the
sign-off.

VDD at the top drops 1.06% at a bus stage in the spine's north-west corner, against 1.47% in
release 1.2 at 1.0 GHz at the north end of the channel between ``u_slice0`` and ``u_slice1``: no
cell stands there now, since the channels' rows beyond 25 um from the spine are removed (Power notes,
section Sign-off drop).

On the release's checkout (run 079): ``make handoff`` took 27 s, and every SDC check of both levels,
both modes and three corners found no unconstrained endpoint. ``make count-hold-buffers`` read 2,206
hold buffers in the top and 160 in the slice. ``make sim`` and ``make sim-4state`` passed all 13 runs
each at ``+period_ns=0.909``, ``+test=reset_cfg +access_at_release`` among them, and ``make
sim-ingress`` passed 4 of 4 seeds of 500,000 cycles.

Two readings that the release run does not judge:

- The hand-off check times the top alone from the hand-off SDC, the netlist, the SPEF and the slice's
  Liberty view, for information. At SS in func mode it reads +6.7 ps at ``scan_out[20]``, from
  ``u_power_sequencer.status_open`` through the clamps, where the sign-off reads +52.8 ps at that
  output. The hand-off SDC counts that output's budget from ``g_lane[0].u_ingress.lookup_extra[19]``
  (``-reference_pin``), a register chosen over SS and FF, whose clock arrives with that of
  ``u_completion_merge.g_slice[0].second_data[94]``, the sign-off's reference, within 0.1 ps. A
  session of that check with ``report_checks -format full_clock_expanded`` shows the reference
  register timed as a capturing clock path, at its early arrival under the SDC's 5% derate
  (312.6 ps, against 367.4 ps late), less 11.1 ps of reconvergence credit: 43.7 ps of the 46 ps. An
  integrator who times the block from the hand-off SDC with OpenSTA sees the lower figure.
- The bench runs ``core_clk`` by waiting half the period at the simulator's 1 ps precision, so
  ``+period_ns=0.909`` gives a period of 910 ps, as the sign-off's power check reports ("runs
  core_clk at 0.91 ns"). The power at the workload is therefore about 0.1% below that at 909 ps
  (about 0.03 mW in the slice). The bench is locked, and the check passes.

After the release, a comment of the top's clock tree script was corrected (the tables' lead as
measured, 23 ps, in place of the plan's 40 ps). ``make final THREADS=6`` on the release build
with that script redid the top from the tree in 2.5 minutes and wrote the same DEF, GDS, netlist and
SS view, byte for byte.

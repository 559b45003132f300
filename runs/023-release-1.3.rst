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

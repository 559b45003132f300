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

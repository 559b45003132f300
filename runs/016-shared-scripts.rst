====================================================================
020 to 024 Layout scripts shared and GDS written without time stamps
====================================================================

The merged GDS of either level changed with every rebuild, even from the same routed database, so
the top's check of the slice's sign-off run asked for that run again after each finish stage. The
two levels' stage scripts also repeated their placement repair, clock tree and routing steps line
for line, with a few settings apart. Every run here used four threads, one layout at a time.

GDS time stamps
===============

The merge saved with KLayout's default options, which write the time of writing into the library
header and into every structure. Two merges of the slice's DEF a few seconds apart differed in 278
bytes, all of them in those date fields. Nothing else in the files varied: no path, no date and no
cell order.

The merge is now our own KLayout script (``flow/common/merge_gds.py``), which saves with
``gds2_write_timestamps`` off. Its output matches the earlier merge's record for record, apart from
the date records (the library's and those of 138 structures at the slice and 246 at the top). Each
level's finish stage was then run twice from the same routed database (runs 020 and 021), and both
GDS files came out the same each time:

.. list-table::
   :header-rows: 1

   * - level
     - sha256 of ``6_final.gds``, both rebuilds
     - before, with time stamps
   * - slice
     - ``60080467fbdcc6b76ab6035b01ed11de81de257023146e0cd29615fbfb89252b``
     - ``a2ef2231...``
   * - top
     - ``0bf3b904c213af39b87c076afee4cfacc52d134a3127483d6b2c9e0caf51823d``
     - ``2eaf2b10...``

The finish stage itself also repeats exactly: ``6_final.def`` and ``6_final.odb`` were the same in
both rebuilds and the same as before.

Shared stage scripts
====================

Placement repair with its reports and checks, the clock tree with its repair, and global and
detailed routing now stand once in ``flow/common/place.tcl``, ``cts.tcl`` and ``route.tcl``, as the
ECO and finish stages already did. Each level's script reads its database, does its own steps
(global placement, the top's clamps, pin clearance and the top's forwarded clock buffer) and sets
the stage's values before it sources the shared part:

.. list-table::
   :header-rows: 1

   * - setting
     - stages
     - slice
     - top
   * - ``macro_masters``, the macros taken off the clock tree
     - clock tree
     - ``fakeregfile_128x64``
     - ``fakeram_256x128``
   * - ``max_skew``
     - clock tree
     - 25 ps
     - 30 ps
   * - ``hold_margin``
     - clock tree, route, ECO
     - 6 ps
     - 4 ps
   * - ``top_routing_layer``
     - route, ECO
     - M6
     - M7

The stage rules list the shared scripts, so a change to any of them reruns the stages that source
it. The top's floorplan stamp now also lists ``port_grid.tcl``, which its floorplan sources.

Both levels were rebuilt from the floorplan to GDS with the shared scripts (runs 022 and 023, 2 and
4 minutes). Every database, netlist, SPEF, LEF and Liberty file of both levels came out identical
to the build before the change, from ``2_floorplan.odb`` to ``6_final_ff.lib``, and so did every
report under ``reports/``. Only the GDS changed, by its time stamps as above. The slice's placed TT
and FF views (``agg_slice_tt.lib``, ``agg_slice_ff.lib``), which ``make abstract-slice`` wrote again
afterwards, differ from the ones before, because those were older than the placement they stood
beside. The SS view, which the top's synthesis reads, was identical.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, before
     - slice, shared scripts
     - top, before
     - top, shared scripts
   * - sha256 of ``6_final.def``
     - ``e69b01ca...``
     - the same
     - ``407cffe9...``
     - the same
   * - placed setup WNS (ps)
     - +86.3
     - +86.3
     - +2.9
     - +2.9
   * - clock tree setup / hold WNS (ps), instances
     - +67.6 / +7.0, 15554
     - the same
     - +25.4 / +4.0, 32273
     - the same
   * - global route setup / hold WNS (ps), instances
     - +60.1 / +9.9, 15663
     - the same
     - +6.2 / +6.6, 33516
     - the same
   * - extracted setup / hold WNS (ps)
     - +72.3 / +9.5
     - the same
     - +42.1 / +8.6
     - the same
   * - cells without fillers, utilization
     - 15655, 52.8%
     - the same
     - 33508, 75.5%
     - the same
   * - router faults after the final check
     - 0
     - 0
     - 4 (M3 spacing)
     - 4

The routed checks (``make check-routed``, run 024) passed on the rebuilt DEFs, with the flat figures
of the databases before::

    ss_func: worst setup slack 54.7 ps with extracted parasitics, 769 unannotated drivers on dangling nets, 0 elsewhere, 4 unconstrained endpoints (0 in the slices)
    ff_func: worst hold slack 8.4 ps with extracted parasitics, 769 unannotated drivers on dangling nets, 0 elsewhere, 4 unconstrained endpoints (0 in the slices)
    ff_shift: worst hold slack 8.4 ps with extracted parasitics, 769 unannotated drivers on dangling nets, 0 elsewhere, 4 unconstrained endpoints (0 in the slices)
    routed checks passed

Not checked
===========

- No sign-off run was made on the new GDS. The slice's GDS now has other bytes than the one that
  run 018 judged (its time stamps are gone), so the top's check of the slice's run needs one more
  run of the slice before it passes. Later rebuilds from an unchanged database keep the bytes.
- The same DEFs are shown for four threads only. Other thread counts were not tried.

==================================
004 First placement of both levels
==================================

Both levels went through floorplan, scan swap, taps, grid and global placement from the synthesis
of the RTL as it stood when the blocks' RTL was declared ready (slice 9,981 cells, top 17,012 cells
with the slices as black boxes). Timing is at SS with the SDCs' 5% derates and 3% setup
uncertainty, on ideal clocks, after the placer's timing-driven repair, repair_design and
repair_timing. The top is timed with the slice's SS view, written from this placed slice.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed (taps)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - global route
   * - slice, 109.78 x 73.17 um
     - 11,202 (1,850)
     - 49.8% of the core, macros included
     - +109.2
     - 0
     - not run
   * - top, 231.55 x 242.46 um
     - 25,673 (5,140)
     - spine and channels only
     - +57.6
     - 0
     - no overflow, 3.2% of the die above 100%

The slice's worst paths run from the scanner's registered raw word to its row pointers
(``u_scanner.raw_word`` to ``u_scanner.row_pointer``); the top's are the lanes' slot computation into
``g_lane[3].u_ingress.lookup_main``, a carry chain of full adders::

    g_lane[3].u_ingress.lookup_main[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  927.7  870.1   57.6 (MET)

Placement repair added 9,181 cells at the top, 8,121 of them buffers. The bus alone takes about
2,700: each of its 544 bits crosses the spine between the two fenced stages through five or six
repeaters. The top therefore stands at 25,673 placed cells against the specification's ceiling of
34,000 before the clock tree and hold repair.

Over the tables only M6 runs east to west. The nets that cross each table's middle on M6
(``reports/table_crossings.rpt``) use 36, 46, 41 and 53% of the 1,312 tracks that a table's height
holds, and M2 and M4 carry next to nothing there.

The flow's checks passed at both levels: no unconstrained endpoint, no constraint that matches
nothing, macros fixed inside the die and apart, every supply pin on a net, and VDD, VDD_AGG and VSS
each whole by check_power_grid. The floorplan check passed at both levels. Both placed DEFs passed
the sign-off command's early run (lock, taps, sdc, constrained, exceptions), the top's with the
slice's SS, TT and FF views::

    PASS  placement    2 of 2 items passed, 9 s
            note: only taps were judged, by the rows and by the 25673 of 25673 cells that lie on one
    SIGNOFF PARTIAL aqaba_agg (not signed off): 5 passed; ...

Not run or not checked: detailed routing, the clock tree, hold at any corner, the scan chains (not
stitched yet) and IR drop.

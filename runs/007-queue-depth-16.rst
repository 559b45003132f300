=========================================
007 Slice outline for a 16-entry queue
=========================================

The completion queue depth was raised from 8 to 16 entries (the sizing choice in the
specification), and the top's completion FIFOs grew from four to six entries per slice. The slice
synthesized to 12,401 cells with 2,940 registers, against 9,981 and 2,201 before. On the old outline
the placed slice stood at 55.3%, which the hold buffers and the clock tree would have taken to
about 59% once routed::

    ok    utilization 55.3% (placed, bounds 40.0-56.0%)

We sized the outline again by the same rule as run 001: 2,243 um2 of placed cells and taps, 280 um2
of hold buffers and 30 um2 of clock tree beside the macros' 2,202 um2, at 53% and 1.5:1. That is 287
rows by 2,153 sites (116.26 x 77.49 um). The top's floorplan follows the slice's abstract, so its die
grew from 231.55 x 242.46 um to 244.51 x 251.10 um with the same 11.988 um channel.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed utilization
     - WNS (ps)
     - TNS (ps)
     - placed components (taps)
   * - slice, depth 16 on the old outline
     - 109.78 x 73.17
     - 55.3%
     - +73.8
     - 0
     - not counted
   * - slice, depth 16 on the new outline
     - 116.26 x 77.49
     - 49.5%
     - +109.4
     - 0
     - 15,226 (1,914)
   * - top, on the new slice views
     - 244.51 x 251.10
     - 75% (slices as blocks)
     - +70.5
     - 0
     - 29,324 (5,204)

Global routing of the placed top (``make congestion-top``) leaves 4.0% of the die above 100% of what
detailed routing can fill, the tightest spot at (214.3, 76.4) um, next to the east end of the spine.
Use of M6 across tables 0 to 3 is 21, 42, 43 and 47% of the tracks. Neither level has a clock tree,
hold repair or routing yet, so the routed utilization of 53% is still an estimate.

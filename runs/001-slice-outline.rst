==========================================
001 Slice outline from the first placement
==========================================

The slice outline was first sized by the plan's rule: synthesized cell area times 1.25 plus the
macros, at 53% and 1.5:1. Synthesis of the slice gave 9,733 cells and 1,443 um2 of cells beside the
eight macros' 2,202 um2, so the rule asked for 7,560 um2, or 263 rows by 1,972 sites
(106.49 x 71.01 um). That netlist was placed through the whole floorplan stage (scan swap, taps,
grid) and global placement.

The placed slice already stood at 52.7% before the clock tree and the hold buffers::

    ok    utilization 52.7% (placed, bounds 40.0-56.0%)
    [INFO GPL-0047] Routing estimate: top 1% at 1.241 of the target, top 5% 0.967 horizontal

Its standard cells came to 1,738 um2, 20% over synthesis before any tree or hold repair:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - scan flops (SDFH), 0.073 um2 each over DFFHQN
     - 2,141
     - 782
   * - taps and end caps
     - 1,818
     - 53
   * - tie cells on the macros' write masks
     - 512
     - 22
   * - buffers from placement repair
     - 425
     - 43

The hold buffers on the 640 macro inputs (five BUFx2 each, 280 um2) and the clock tree (about
30 um2) still have to come, which would have brought the routed slice to about 56%. We therefore
sized the outline from the placed scan netlist instead: 1,738 + 280 + 30 um2 of cells and 2,202 um2
of macros at 53% need 8,030 um2, which is 271 rows by 2,033 sites (109.78 x 73.17 um, 1.500:1).
The four banks then leave an 18.9 um gap in the middle of the macro row, wide enough for tapped
rows.

.. list-table::
   :header-rows: 1

   * - outline
     - netlist
     - placed utilization
     - WNS (ps)
     - TNS (ps)
   * - 263 x 1,972 sites (106.49 x 71.01 um)
     - 9,733 cells (first synthesis)
     - 52.7%
     - +60.6
     - 0
   * - 271 x 2,033 sites (109.78 x 73.17 um)
     - 9,980 cells (a later synthesis)
     - 49.7%
     - +93.4
     - 0

Both rows are placements at SS with ideal clocks, the SDC's 5% derates and 30 ps of setup
uncertainty, at a placement density of 0.65. The two netlists differ by 247 cells, so the second
row is not a clean comparison of the outline alone.

Not checked: the routed utilization, which the hold buffer and tree estimates above only foretell.
The top's die follows from the slice: 231.55 x 242.46 um with a 11.99 um channel and a 96.12 um
spine, against the plan's estimate of about 256 x 258 um.

===============================
009 Top to global route
===============================

The top was taken through its clock trees, repair and global routing on the routed slice's views
(run 008). Detailed routing cannot start on the current floorplan, because the router finds no
access to the pins of the two eastern slices. On a copy of the floorplan with the channel one site
wider, the top routes with 9 violations left, and the finish stage then stops on the power grid
check. The top therefore has no GDS, no views and no extracted timing yet.

.. list-table::
   :header-rows: 1

   * - floorplan
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - router violations
   * - committed
     - placement
     - +38.9
     - not run
     - not run
     - not run
   * - committed
     - clock trees and repair
     - +31.8
     - +4.0
     - not run
     - not run
   * - committed
     - global route and repair
     - -23.7 (TNS -144.2)
     - +4.9
     - 1,608 tracks over the adjusted capacity, none over the real one
     - no access to 216 pins
   * - channel of 223 sites
     - placement
     - +51.5
     - not run
     - not run
     - not run
   * - channel of 223 sites
     - clock trees and repair
     - +73.6
     - +4.0
     - not run
     - not run
   * - channel of 223 sites
     - global route and repair
     - -9.1 (TNS -24.6)
     - +5.2
     - 1,391 tracks over the adjusted capacity, none over the real one
     - 9

All rows have the scan chains stitched and use the power grid script as it stood during the run,
and TNS is 0 where the WNS is positive. The rows with the wider channel come from
scratch copies of the floorplan and placement scripts under ``build/pnr_try``.

At global route the committed top misses setup on the lanes' skid registers, which are fed from the
contribution ports::

    -23.7 g_lane[3].u_ingress.skid_main[6]$_DFFE_PP_/D  (from in3_valid)

The core_clk tree clocks these registers at 360 ps, 54 ps before the reference register of the
port budget (414 ps), and the path carries four hold buffers from the two repairs. The tree's
latency spans 191 to 388 ps over registers, table and slice pins, so the lanes need a tree that is
balanced to the port budget's reference, or less hold padding on the port paths. This was not
worked on further, since detailed routing is blocked in any case.

Clock trees on the placed slice views
=====================================

The first tree was built against the slice's views from placement, which have no clock tree. Their
clock pin therefore carries the load of 2,940 flop clock pins, and the tree builder drove it as a
single sink::

    [INFO CTS-0901]  Latency 1215.7 - 1237.2 ps, skew 21.5 ps, largest slew at a register 2447.0 ps

On the routed slice's views the core_clk tree comes to 213 to 363 ps at SS, which spans the slices'
pins, whose own insertion of 164 to 222 ps lies inside, and the top's registers. bus_clk comes to
287 to 305 ps. The tables' clock pins hang on the register tree as in the slice, with a BUFx12f each.

Pin access to the slices
========================

The slice's abstract blocked each layer whole, and its edge rails' via stacks reach 23 nm beyond
the outline, so the blockage also covered every slice pin (470 pins without access). The routed
slice's abstract now keeps its real metal within 1 um of the outline, and the top's stages read the
placement from DEF with that abstract. That left 230 pins, all on ``u_slice1`` and ``u_slice3``::

    [ERROR DRT-0073] No access point for u_slice1/req_credit (agg_slice). 230 pins have none

The eastern slices stand at x = 128.250 um, which is 3,562.5 M3 pitches and 2,671.875 M5 pitches,
so their M3 and M5 pins lie between the top's tracks. A channel of 223 sites (12.042 um) puts them at
x = 128.304 um, exactly 3,564 M3 and 2,673 M5 pitches, and widens the die to 244.566 um. With that
channel every pin was reached.

Ports against the grid
======================

The top's ports, like the slice's, were placed before the grid. The route stage cuts the supply
shapes back at each port and at each slice pin, as in run 008. With the channel of 223 sites the
detailed route left 9 violations: four M5 spacings between the top's wires and the slices' own
metal beside pins at x = 86.76 and 215.11 um, and five VDD straps of the channel that reach 9 nm
beyond the die on M5, M7 and M9::

    Violations left: 4 Metal Spacing on M5, 2 Outside Die on M5, 2 Outside Die on M9, 1 Outside Die on M7.

The ECO stage found hold met on extracted wires (+4.2 ps). The finish stage then stopped, because
the cut at the contribution and completion ports took the last vias between the channel's edge rows
and their VDD straps::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 8 cell and 0 block pins. The largest: (117.288, 0.000) - (127.278, 0.540) um, ...

An earlier pass on the grid of the last commit left 21 shorts between the M6 bus ports and the M6
straps' ends on the west and east edges instead. Cutting the grid does not serve at the top. The
ports have to be placed clear of the straps, or the grid kept off the port edges, in the floorplan.

Open
====

- The eastern slices must stand on the track grid (channel of 223 sites), a change of the top's
  floorplan and of the die width in the specification.
- The top's ports and the slices' pins must be placed clear of the grid's straps, or the grid kept
  off them. The cut in the route stage cannot keep the channel's edge rows on the grid.
- The channel's VDD straps reach 9 nm beyond the die on M5, M7 and M9.
- The lanes' skid registers miss setup at global route by up to 24 ps.
- The top has no fill, GDS, views or extracted timing, and the sign-off was not run on it.

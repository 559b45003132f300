===================================
003 Top: where the bus stages stand
===================================

The passing bus has two register stages on bus_clk and 544 bits. Placed freely, the placer put both
stages in the 6 um margins above and below the four tables, where they share M2 and M4 with the
lanes, and the placer's routing estimate was over target across the spine::

    [INFO GPL-0047] Routing estimate: top 1% at 1.351 of the target, top 5% 1.247 horizontal, 0.786 vertical

We fenced the first stage into the spine's west end, between bus_in and table 0, and the second into
its east end, beside bus_out (inclusive regions, so other cells may share them). The registers are
found by their clock and by whether a port drives their D pin. The one long hop between the stages
then runs straight along the spine, on M6 over the tables.

Both placements used the same netlists (a synthesis of each level made for this trial) and the same
slice abstract. The top's SDC had input delays added on agg_power_good, core_rst_n and cfg_rst_n and
an output delay on cfg_clk_out, because the flow's own check stopped on those endpoints at the time.
The global route is the one of ``congestion-top``.

.. list-table::
   :header-rows: 1

   * - bus stages
     - WNS (ps)
     - first-route overflow (tracks)
     - die above 100%
     - wire length (um)
     - M6 use across tables 0 to 3
   * - placed freely
     - +91.3
     - 13,549
     - 4.0%
     - 431,483
     - 26, 46, 41, 16%
   * - fenced at the spine's ends
     - +98.5
     - 8,171
     - 3.3%
     - 473,007
     - 33, 48, 42, 53%

The fences cut the first routes' overflow by 40% and the crowded share of the die from 4.0 to 3.3%,
for 10% more wire, which is the bus hop's fixed length. The placer's own estimate read worse with the
fences (top 5% horizontal 1.34 of target against 1.25), but the global route, which both runs end
with no overflow, is the better judge. M6 over table 3 rises to 53%, since every bus bit now crosses
every table. That stays below the 62% that the design review (finding R13) expected there before the grid's vias.
We kept the fences.

Not checked: detailed routing, and the bus_clk hop's timing after the clock tree (at placement the
worst bus_clk endpoint has over 200 ps of slack).

===================================
010 Bump grid and first IR estimate
===================================

The top's grid had M8 and M9 with all three nets every 25 um, not aligned to any bump, and M7 with
all three nets over the whole die. We wrote the bump map (Power, section Bump array), rebuilt the
top's M7 to M9 as a core grid on VDD and VSS over the spine and channels and one grid a slice on
VDD_AGG and VSS, and estimated the static drop of both placed levels with ``analyze_power_grid`` at
the peak workload (flat activity of 0.2, 0.5 on the bus, TT at 0.70 V, 1.2 mW a register file
macro and 2.0 mW a table macro). The top was fed at the 200 feed points under its bumps, the slice
over its M6 pins.

The first bump-aligned grid had straps on M8 and M9 only under the bump rows and columns, every
50 um. The top then dropped far over its share on VDD::

    Net              : VDD
    Worstcase IR drop: 2.95e-02 V
    Percentage drop  : 4.21 %

The worst VDD pins were flops of the lane 0 ingress in the north channel, at y = 232 um, which only
M7 reached from the spine, since the channels' M8 straps carried VDD_AGG to the slices' tie. We
added strap pairs halfway between the bump rows and columns (pairs every 25 um, which shortens the
M7 runs), made the channels' M8 power straps VDD apart from one tie row for each row of VDD_AGG
bumps, and fed the channels over a VDD strap on M9 along their middle, at 1.6 and then 2.4 um. On
that grid VDD still stood at 1.62%. With M8 and M9 made ideal it fell to 0.90%, and with M6 and M7
ideal to 0.80%, so no one layer held it, and the channel's own path was the cheapest to mend. Two
more VDD straps on M7 in each channel brought it within its share.

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD
     - VDD_AGG
     - VSS
   * - M8 and M9 under the bumps only, every 50 um
     - 4.21%
     - 1.41%
     - 1.94%
   * - pairs every 25 um, channel VDD on M9 of 1.6 um
     - 2.45%
     - 1.10%
     - 1.57%
   * - channel VDD on M9 of 2.4 um
     - 1.62%
     - 1.10%
     - 1.51%
   * - two more VDD straps on M7 in each channel (kept)
     - 1.34%
     - 1.10%
     - 1.54%

The kept grid, from ``make ir-estimate``:

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - power (mW)
     - worst drop (mV)
     - drop
     - limit
   * - slice
     - VDD_AGG
     - 17.0
     - 5.47
     - 0.78%
     - 0.8%
   * - slice
     - VSS
     - 17.0
     - 5.22
     - 0.75%
     - 0.8%
   * - top
     - VDD
     - 26.9
     - 9.36
     - 1.34%
     - 1.6%
   * - top
     - VDD_AGG
     - 68.0
     - 7.71
     - 1.10%
     - 1.6%
   * - top
     - VSS
     - 94.9
     - 10.75
     - 1.54%
     - 1.6%

The top's stage checks find all three nets whole (``All shapes on net VSS are connected``), every
feed point lies on an M9 wire of its net (``power_sources: 200 points on M9 wires of their nets``),
and the floorplan check passes on both levels. The placed top stood at +38.9 ps and 46,120 um2 on
this grid, and its global route left 3.7% of the die above 100% against 4.0% in run 007.

The figures are estimates: the activity is flat, the macro models are typical only, neither level
has a clock tree, and M8, M9 and V9 carry resistances that the kit does not give. The slice keeps
only 0.02% of its share. The sign-off's own drop analysis, DRC on the new straps and the UPF
(which the sign-off does not judge) were not run.

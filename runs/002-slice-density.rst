===========================
002 Slice placement density
===========================

At a density of 0.65 the slice's logic formed one block in the middle of the band south of the
macros, leaving the outer quarter of the width and the channels of banks 0 and 3 almost empty. The
global route of that placement had no overflow, but 9.9% of the die was above what detailed routing
can fill, with the tightest gcells at the foot of bank 2's channel::

    [INFO GRT-9011] Tightest area (78.7, 50.2) (80.9, 52.4) um: 122% of what detailed routing can fill; 9.9% of the die is above 100%.

We placed the same floorplan database at three densities and routed each globally. The netlist is
the 9,980-cell slice on the 271 x 2,033 outline (run 001).

.. list-table::
   :header-rows: 1

   * - density
     - WNS (ps)
     - first-route overflow (tracks)
     - die above 100%
     - wire length (um)
     - final overflow
   * - 0.65
     - +93.4
     - 6,813
     - 9.9%
     - 107,270
     - 0
   * - 0.5
     - +135.6
     - 6,512
     - 8.4%
     - 112,862
     - 0
   * - uniform
     - +58.3
     - 8,449
     - 7.7%
     - 137,977
     - 0

A density of 0.5 has fewer crowded gcells than 0.65 for 5% more wire. A uniform spread crowds fewer
gcells still, but costs 29% more wire and 35 ps of slack. The flow now places the slice at 0.5, and
a rerun of the make target gave the same +135.6 ps, so a placement repeats exactly.

The next synthesis (9,981 cells) moved the slack of the same flow by 26 ps, so we placed that netlist
with three seeds of the placer at each of the two densities:

.. list-table::
   :header-rows: 1

   * - density
     - WNS for seeds 1, 2, 3 (ps)
     - placer's estimate, top 5% horizontal, for seeds 1, 2, 3
   * - 0.65
     - +152.2, +66.7, +63.7
     - 0.91, 0.92, 0.89
   * - 0.5
     - +109.2, +62.6, +75.3
     - 0.82, 0.84, 0.84

The seed moves the slack by up to 90 ps, far more than the density does, so slack does not decide
between them. The routing estimate is lower at 0.5 for every seed, and that keeps 0.5.

Not checked: a detailed route at either density.

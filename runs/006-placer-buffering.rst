=====================================
006 Buffering during global placement
=====================================

After the first placement the top held 29,304 cells against the specification's ceiling of 34,000,
before the clock tree and hold repair. The synthesized netlist had 16,994. Most of the growth came
from the timing-driven placer, which buffers and sizes the netlist at two points of a rough
placement and keeps what it added::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1335.076 um^2 (+47.53%)

We ran global placement with ``-keep_resize_below_overflow 0``, which leaves the netlist alone, so
that only repair_design and repair_timing on the finished placement add cells. Same netlists,
floorplans and slice views in each pair of rows:

.. list-table::
   :header-rows: 1

   * - level
     - placer's buffering
     - cells added
     - WNS (ps)
     - first-route overflow (tracks)
     - die above 100%
     - M6 use across tables 0 to 3
   * - top
     - kept
     - 13,522
     - +142.6
     - 6,038
     - 3.1%
     - 36, 49, 41, 57%
   * - top
     - left out
     - 3,658
     - +78.7
     - 10,577
     - 3.5%
     - 26, 45, 40, 48%
   * - slice
     - kept
     - 1,268
     - +109.2
     - not run
     - not run
     - no tables
   * - slice
     - left out
     - 830
     - +115.2
     - not run
     - not run
     - no tables

At the top, 9,900 fewer cells cost 64 ps of slack, which still leaves 79 ps, and somewhat more
congestion at the first routes, which the global route clears (no overflow at the end). At the slice
both the cell count and the slack improved. Both levels now place with the placer's buffering left
out.

The slice's views changed with its new placement, and the top rebuilt on them reached +57.8 ps with
3,760 cells added (20,670 placed cells without taps). Its worst path is now inside the counters
(``u_counters.counts[9]`` to ``counts[31]``). Both placed DEFs of this state passed the floorplan
check and the sign-off command's early run again.

Not checked: whether the clock tree and hold repair keep the top under its ceiling; on the estimate
of five hold buffers for each of the 552 table inputs and a few hundred tree buffers, they will.

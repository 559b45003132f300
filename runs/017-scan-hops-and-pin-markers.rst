=====================================================================
025 to 029 Hold buffers on scan hops, and the markers at bist_fail[5]
=====================================================================

Run 013 left two items at the top: about 1,200 hold buffers from global routing, thought to sit
mostly on scan hops, and four M3 spacing markers of the router against the slice's abstract beside
``bist_fail[5]``. Figures below are the flow's own (setup at SS, hold at FF, 8 ps hold uncertainty,
4 ps repair margin) unless a timer session is named.

Hold buffers
============

We timed the top of run 019 again up to the hold repair of its global route stage (run 025), in a
session that repeats that stage's steps and reproduced its 1,158 buffers. Before that repair no end
missed hold. Nine ends stood under the 4 ps margin, all functional (three bus inputs, five
``core_clk`` registers fed from ``cfg_clk`` and one slice output), and the worst was +0.9 ps. The
repair still added 1,158 buffers at about 690 ends, because it also pads ends that already meet the
margin. A trial that pads only the ends under the margin needed 8 buffers (run 026, not kept). The
1,158 buffers went to these ends:

.. list-table::
   :header-rows: 1

   * - ends
     - buffers at global route
     - hold slack before the repair (ps)
   * - completion data from the slices (``cpl_in_data``)
     - 660
     - +4.9 to over +30
   * - scan inputs (SI)
     - 113
     - +6.5 to +25.1
   * - table access registers fed from ``cfg_clk``
     - 109
     - +1.3 to +23.0
   * - passing bus inputs
     - 56
     - +0.9 to +9.2
   * - others
     - 220
     - mixed

Every end on the completion data with under 30 ps was padded (305 of 305), against 56 of the 451 bus
input ends under 10 ps, so the padding follows the paths launched inside the slice more than the
slack. Scan hops took 113 of the 1,158, and 99 more of the clock tree stage's 2,357. Every padded
scan hop joined two flops on different leaves of the clock tree. A hop goes from QN straight to SI,
about 0.2 ps of wire, so its margin is the flop's clock-to-output less SI's hold time and the
uncertainty, less the skew between the two leaves. Of the 1,577 hops that crossed leaves, 341 had
under 20 ps, against 39 of the 4,909 hops inside a leaf, and none of those was padded.

The stitch runs before the tree exists, so the chains are now ordered once more in the top's clock
tree stage (``flow/common/scan_reorder.tcl``). Inside each stretch of a chain between its ports and
its lockup latch, the flops are grouped by the leaf buffer that clocks them, and the groups keep
their order along the curve. The end flops stay, so the ports, the latch and the scan output buffer
keep their nets. The stage writes the new order to ``scan_chains_cts.txt``. Hops across leaves fell
from 1,577 to 242 (run 027)::

    scan reorder: hops across clock leaves 1577 before, 242 after

.. list-table::
   :header-rows: 1

   * - top
     - hold buffers, tree stage
     - hold buffers, global route
     - on scan hops
     - worst SI hold before global route repair (ps)
     - global route setup / hold (ps)
     - final setup / hold (ps)
   * - run 019 (run 025)
     - 2,357
     - 1,158
     - 212
     - +6.45
     - +6.2 / +6.6
     - +42.1 / +8.6
   * - chains regrouped by leaf (run 027)
     - 2,263
     - 1,099
     - 28
     - +8.74
     - +16.2 / +6.8
     - +57.0 / +8.6

All hold buffers of the routed top fell from 3,517 to 3,364. Most of the rest stand on the passing
bus's inputs (1,714) and on the completion data from the slices (679). The scan wire grew by about 3
mm, counted between cell centres (mean hop 1.8 to 2.3 um), and global routing's overflow against the
adjusted capacity rose from 756 to 1,066 tracks, none over the real capacity. Setup improved at
every stage.

Markers at bist_fail[5]
=======================

The slice's routed abstract keeps its metal within 1 um of the edge, but the abstract writer grows
those shapes to merge them. The merged M3 obstruction ran from x = 77.904 to 86.994 um at the pin
edge and covered the slice's own M3 pins, ``bist_fail[5]`` among them. The router's check on the
routed top of run 019 reproduced the four markers::

    violation type: Metal Spacing
            srcs: net:_07116_ inst:u_slice2
            bbox = (78.8370, 75.2930) - (78.8400, 75.3300) on Layer M3

With the M3 obstruction over the pin taken out, the marker went. The abstract is now written with
its edge shapes as drawn, not merged (11,193 shapes in place of 2,166, run 028). The same check of
run 019's routed top against the new abstract found none (run 029). The top was then built again
from its floorplan, whose script had changed since run 019 in a check alone (its placement and
chains came out the same), and it routed with no marker. Its route stage's ``route_drc.rpt`` and the
finish stage's ``final_drc.rpt`` are empty::

    [INFO DRT-0199]   Number of violations = 0.

The slice itself is unchanged: +72.3 ps of setup, +9.5 ps of hold and no router marker.

Checks
======

- ``make check-routed`` passed. Its chain trace reads 24 chains from ``scan_in`` to ``scan_out``, the
  top's 8 through all 6,494 scan flops, and its flat timing gives +66.9 ps of setup at SS and
  +8.1 ps of hold at FF in both modes.
- ``make scan-sim-final`` passed (``SCAN PASS``) on both routed netlists, 4 and 24 chains, with the
  top's list from the clock tree stage. The bench checks each chain's length and polarity only, and
  the regrouping changes neither. The order was compared flop by flop with a trace of the routed
  DEF, which matched ``scan_chains_cts.txt`` on all 8 chains and differed from the placed list on
  all 8.
- The regrouping stops with an error when a bit net feeds other than one scan input. Fed a chain
  list with one flop named twice, it stopped: ``chain 1, net _05541_ feeds 0 scan inputs``.

Not checked
===========

- The sign-off command was not run on the new layouts, so neither its DRC nor its hold figures
  are known for them.
- The padding of ends that already meet the margin was only tried (run 026). Whether final hold
  stays above 0 without it is not known, and the flow keeps it.
- The completion data from the slices and the passing bus inputs keep their hold buffers. The
  first are padded because they are launched inside the slice, the second because of their zero
  minimum delay against the spread of ``bus_clk``'s tree. This record changes neither.

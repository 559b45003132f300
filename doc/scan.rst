====
Scan
====

Every flop of both levels is a scan flop. Layout swaps each ``DFFHQNx<n>`` for ``SDFHx<n>`` after the
floorplan, with SI on the flop's own D net, and ``flow/common/scan_stitch.tcl`` stitches the chains
after the first global placement, before the placement repair. The RTL declares the scan ports and
ties the scan outputs low, and the stitch replaces those ties. The slices' chains reach the top's
ports through the status clamps, so they shift at the top only while ``agg_power_good`` is high and
``test_mode`` holds the clamps open (see the specification, section Test).

Chains
======

We stitch four chains in each slice and eight in the top, 24 at the top's ports. Chain
8 + 4s + c of the top is chain c of slice s.

.. list-table::
   :header-rows: 1

   * - level
     - chains (ports)
     - flops
     - clocks
     - length
     - lockup latches
   * - slice
     - 0 to 3
     - 2,940
     - ``core_clk``
     - 735
     - none
   * - top
     - 0 to 5
     - 5,411
     - ``core_clk`` (5,246), ``cfg_clk`` (165)
     - 901 (chain 0), 902 (chains 1 to 5)
     - one, in chain 0 between its 165 ``cfg_clk`` flops and its 736 ``core_clk`` flops
   * - top
     - 6 and 7
     - 1,088
     - ``bus_clk``
     - 544
     - none

The longest chain at the top is 902 flops, so a full load takes 902 shift cycles, 9.0 us at the
specification's 100 MHz. The counts and lengths are from the chain lists of the routed netlists
with the changed divider and reset control, followed by ``make scan-sim-final``. Both reset pins
are now synchronized on ``core_clk``, which moved the configuration reset's two synchronizer flops
from ``cfg_clk`` to ``core_clk``. The reset control also gained five flops, three delay flops and a
flag on ``core_clk`` and the registered configuration reset on ``cfg_clk``. The lengths follow from
the flop counts alone, so they change only with the RTL.

Order
=====

Chains follow the clock tree, not the hierarchy. The stitch groups the flops by the nearest clock
defined in the SDC up each clock net, found through buffers and clock gates, so the divider's gate
output counts as ``cfg_clk``. It also notes the clock port that the net finally reaches (the root).

- Flops of one root share chains. The largest clock leads, and a chain that passes from one clock
  to another gets a ``DLLx1_ASAP7_75t_R`` lockup latch. The latch is clocked by the launching flop's
  clock and is transparent while that clock is low, so it adds no shift cycle and covers skew of up
  to half a period either way.
- Each root gets its own chains, shared out so that the longest chain is as short as it can be.
- Within a clock the flops follow a Hilbert curve over the die, turned so that both its ends lie on
  the edge with the scan ports (south in the slice, west at the top). Consecutive flops therefore
  stand close together. In the slice the mean step between flops is 1.3 to 1.8 um, and at the top
  1.4 to 2.1 um for the core chains and 3.2 to 3.6 um for the bus chains, which run from the east
  stage to the west stage and back.
- Each chain is cut from that sequence and starts at its end nearer the ports. A root's chains take
  its range of ports in the order of their first flops along the edge.
- At the top the chains are ordered once more after the clock tree is built. Within each stretch
  of a chain between its ports and its lockup latch, the flops are grouped by the leaf buffer that
  clocks them, and the groups keep their order along the curve. The flops at both ends of each
  stretch stay in place, so the ports, the latch and the scan output buffer keep their nets. A hop
  from QN straight to SI has almost no data delay, so the skew between two leaves takes most of its
  hold margin. The regrouping cuts the hops between leaves from 1,577 to 242 and the scan hold
  buffers from 212 to 28, and lengthens the mean hop from 1.8 to 2.3 um (run 027).
- No chain starts or ends on a flop whose D comes from an input port through buffers alone. That
  covers the first stage of each synchronizer (``agg_sync``), which the stitch swaps one place into
  the chain if the cut leaves it at an end.

The last flop drives its scan output through a ``BUFx2`` of its own, and the tie and the buffers
behind it are removed. ``scan_en`` reaches every SE pin through a tree of ``BUFx4`` buffers with at most
24 loads each, 129 buffers in two levels in the slice and 283 at the top, where the slices'
``scan_en`` pins are loads of the tree too.

Bus stages
==========

The two bus stages (1,088 flops on ``bus_clk``) have no reset and carry data only. We put them on
chains so that they are loaded and observed like every other flop. Off the chains their D and Q
would be seen only through the bus ports over two cycles. They get chains 6 and 7 to themselves and
are not joined to a ``core_clk`` chain through a lockup latch. ``bus_clk`` is asynchronous to the
core clocks in functional mode, and the timer checks SI whatever ``scan_en`` holds, so such a chain
would add a timed path between asynchronous clocks. For the same reason the functional SDC counts
the ports of chains 6 and 7 from ``bus_clk``.

In shift the tester drives ``bus_clk`` from the same source as ``core_clk``, as the specification's
"every clock" asks. A capture on the bus chains needs a ``bus_clk`` pulse of its own.

Polarity
========

``SDFH`` has only QN, and each flop's QN drives the next flop's SI, so every flop holds its
predecessor's value inverted. The lockup latch does not invert. Counting flop positions from 0 at
the scan input, the flop at position p holds the bit shifted in inverted p times, and a chain of L
flops gives the bit that entered L cycles earlier inverted L times. The chains of odd length (735
and 901 flops) therefore invert, and those of even length (902, and the bus chains' 544) do not.
Pattern generation must apply the same rule to every flop.

Chain list
==========

The stitch writes ``$(BUILD)/LEVEL/scan_chains.txt``, and the top's clock tree stage writes the
regrouped order to ``$(BUILD)/aqaba_agg/scan_chains_cts.txt``. Neither is committed. Each has one
line per chain and then one per flop and lockup latch, in shift order:

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``chain``
     - chain (port index), length in flops, 1 if the chain inverts
   * - ``flop``
     - chain, position, instance, clock, 1 if the flop holds the input bit inverted
   * - ``lockup``
     - chain, position of the flop after the latch, instance, launching clock

Shift simulation
================

``make scan-sim`` (rules in ``tools/scan.mk``) shifts a random pattern through every chain of the
placed netlists (and ``make scan-sim-final`` through the routed ones, with the top's list from the
clock tree stage), in the simulator with cell models written from the PDK's Liberty, at the 10 ns
shift period. ``scan-sim-slice`` runs the slice alone, and ``scan-sim-top`` runs the top with its four
slices, with ``scan_en``, ``test_mode`` and ``agg_power_good`` high and ``bus_clk`` on ``core_clk``. The
bench reads the chain lengths and polarities from both chain lists, shifts 256 bits beyond the
longest chain, and checks that each scan output shows the bit set L cycles earlier with the chain's
polarity. A failing chain is reported with the length and polarity it shows, or as cut when none
fits. A run passes only if the bench prints ``SCAN PASS`` and exits 0. ``SCAN_LAYOUT`` points the rules
at another build of the levels.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice, 4 chains
     - pass
   * - top, 24 chains through the clamps
     - pass
   * - slice, chain 2 listed as 736 flops
     - fail: chain 2 shifts as 735 flops, inverted
   * - slice, SI of the flop at position 300 of chain 1 tied low
     - fail: chain 1 matches no length and polarity
   * - top, chain 6 listed as 543 flops and inverting
     - fail: chain 6 shifts as 544 flops, not inverted

The clock gate's model (``ICGx2_ASAP7_75t_R``) and an empty tap cell are in ``tests/models``, because
the Liberty gives the gate as a state table and has no tap cell.

The simulation has no delays. It shows that every chain is connected, has its listed length and
polarity, and that the clamps pass the slices' chains in test mode. It does not show hold margins
between flops, that the lockup latch covers the real skew between ``cfg_clk`` and ``core_clk``, nor
capture. Those are for the timer after the clock tree, in the shift mode, and no capture mode is
timed yet.

Timing
======

Both modes time the scan ports. In shift every port has 4000 ps in and out, 40% of the 10 ns shift
period. In functional mode ``scan_en`` (and ``test_mode`` at the top) are held at 0 and the scan
ports have the contributions' budget of 500 ps, except the bus chains' ports, which have the passing
bus's 360 ps against ``bus_clk``. With the stitch, ``check_setup`` finds nothing in the slice in either
mode. At the top it reports in either mode only what the flow's stage check accepts:

- ``agg_power_good``, ``core_rst_n`` and ``cfg_rst_n`` without an input delay, since the SDC bounds them by
  ``set_max_delay``, and the first stages of their three synchronizers as unconstrained endpoints
- ``cfg_clk_out`` without an output delay and as an unconstrained endpoint, since it carries a
  generated clock

In shift mode that holds once the four completion bits that the slice ties low (``cpl_data[64]``,
``[83]``, ``[84]`` and ``[95]``) are stated as constants, since with the clamps open nothing else
reaches the eight registers behind them.

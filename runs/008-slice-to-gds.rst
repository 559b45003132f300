================================
008 Slice from placement to GDS
================================

We took the slice from placement through the clock tree, repair, routing, a hold check on
extracted wires, fill and the GDS merge (``make finish-slice``), with the scan chains now stitched
after global placement. Setup is read at SS and hold at FF. Both corners are loaded in one session,
and the final figures come from extracted wires read back as SPEF. The routed slice meets timing
with no router violation and stands at 50.2% utilization.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - router violations
     - cells
   * - placement, chains stitched
     - +73.6
     - not run
     - 0
     - not run
     - not counted
   * - clock tree and repair
     - +68.5
     - +7.6
     - not run
     - not run
     - 15,668
   * - global route and repair
     - +83.0
     - +12.6
     - 21 tracks over the adjusted capacity, none over the real one
     - not run
     - 15,793
   * - routed, filled, extracted
     - +106.5
     - +12.4
     - 
     - 0
     - 15,785 without fillers

TNS is 0 at every stage for setup and for hold. The clock tree has 95 buffers in four levels and
5 ps of skew among the registers, with a latency of 182 to 187 ps at SS. The routed slice has
2,272 um2 of cells and taps and the macros' 2,247 um2 on a 9,009 um2 core (50.2%). The hold check
on extracted wires found hold met, so the ECO stage handed the routed database on unchanged. The
check of antenna rules finds nothing, which is expected, since the kit's technology LEF states none.

The sign-off's own view of this slice (slack, electrical, clocks, routing and placement, run on a
scratch copy of the configuration that points at ``6_final.def`` and ``6_final.gds``) passed every
item except the two rows in ``signoff/pending`` that no longer hold::

    figures: ... setup_slack_ns=0.10365 hold_slack_ns=0.013233

Macro clocks
============

The memories' clock pins are taken off the clock net before the tree and joined to it afterwards.
Our first try hung each pin straight on the nearest leaf net. Those leaves stand 30 to 50 um away,
since the clock pins sit at the far end of the macros' pin edges, and each memory clock pin loads
25 fF. The macros were then clocked 165 ps after the registers at SS, and hold repair at their
inputs took setup down to +0.4 ps::

    351 source latency u_banks.g_bank[0].u_ram_lo.u_macro/rclk ^
   -164 target latency u_scanner.raw_word[10]$_DFFE_PP_/CLK ^

A buffer beside each bank's clock pins, fed from the net above the leaves, was still 80 to 100 ps
late, and on extracted wires the write addresses missed hold by 20 ps at FF. The flow now gives
each macro a BUFx12f of its own, fed from two levels above the nearest leaf, which brings the
macros to within a few ps of the registers. These three rows are from the slice before the chains
were stitched.

.. list-table::
   :header-rows: 1

   * - macro clock
     - hold buffers after the tree
     - setup WNS after the tree (ps)
     - final hold WNS at FF (ps)
   * - on the nearest leaf net
     - 1,559
     - +0.4
     - not run
   * - BUFx12f a bank, one level above the leaves
     - 239
     - +108.4
     - -20.4
   * - BUFx12f a macro, two levels above the leaves
     - 137
     - +92.7
     - +3.7

Router violations at the macro pins
===================================

The first detailed route ended with 758 violations, 740 of them in two pin columns, those of
``g_bank[0].u_ram_hi`` and ``g_bank[1].u_ram_lo``, mostly M4 spacing against the macros' supply pins::

    Violations left: 410 Metal Spacing on M4, 94 Lef58SpacingEndOfLine on M4, 91 Lef58EolKeepOut on M4, ...

In those two columns an M5 track crosses the 24 nm pins, and the router dropped a via on each pin,
whose M5 landings then clash with those of the neighbouring pins. An M5 obstruction along every
macro pin column sends the pins out on M4 instead. The same global route then finished with 12
violations, all at the slice's own ports.

Ports against the grid
======================

The ports were placed before the grid, and five of them touch a VSS strap or the via stack at the
edge rail. Those are shorts that the router cannot mend, and extraction refuses them::

    [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

The route stage now cuts back the supply shapes on a port's own layer within 0.1 um of its sides
and 0.25 um of its ends, vias that land on that layer included (23 straps shortened and 38 vias
removed). Both supply nets pass ``check_power_grid`` in the finish stage. A first version also
removed the M1 to M2 via arrays near the ports, which left the bottom row's rails floating, and
the check found it. The proper cure is to place the ports clear of the straps in the floorplan.

Extracted timing
================

Our first finish stage read timing right after ``extract_parasitics``, and the timer quietly went
on without parasitics::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

Its report showed a hold miss of 0.7 ps on a scan input that the SPEF puts at +12.2 ps, and setup
20 ps better than it is. The stages now write the extraction as SPEF and read it back, and the
slice's timing views are written the same way.

Views and GDS
=============

The views are written from the final database, one session a corner. The edge rails' via stacks
stand 23 nm outside the outline, so an abstract that blocks whole layers also covers every port,
and the top's router then finds no way into them. The final abstract keeps the slice's real metal
within 1 um of the outline. The GDS is merged by KLayout with the platform's layer map, and the
empty ``fakeregfile_128x64`` cells are allowed.

Not checked
===========

- The sign-off's drc, lvs, antenna, grid and power checks were not run on this GDS.
- The rows ``agg_slice:routing`` and ``agg_slice:clocks`` in ``signoff/pending`` no longer hold,
  which the sign-off reports as a failure until they are removed.
- Scan shift was not simulated on the routed netlist.

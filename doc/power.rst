=====
Power
=====

aqaba-agg runs on two supplies and a shared ground. The top (``aqaba_agg``), its four group tables,
the passing bus, the clamps and the sequencer are on VDD. The four slices (``u_slice0`` to
``u_slice3``) are on VDD_AGG, which the board's regulator turns off in products that run no
reduction. Both rails are 0.70 V at TT, so no level shifter is needed. Each rail has its own grid,
fed from a 50 um bump array over the die.

Bump array
==========

The array is centred on the die, so its middle column stands on the channel between the slices and
its middle row on the middle of the spine. With the die of 237.87 x 246.78 um this gives five
columns (x = 18.935 to 218.935 um) and five rows (y = 23.39 to 223.39 um), and every 16 um pad lies
on the die. The rows next to the middle one then fall 1.94 um inside the slices, across the edges
between the slices and the spine.

Each bump carries a rail by where its pad lies:

- a pad wholly over one slice carries VDD_AGG
- a pad wholly over the spine carries VDD
- a pad across an edge between a slice and the spine, or across the channel, carries VSS

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - where
   * - VDD_AGG
     - 8
     - rows A and E, columns 1, 2, 4 and 5 (two a slice)
   * - VDD
     - 5
     - row C, over the spine
   * - VSS
     - 12
     - rows B and D along the spine's edges, and A3 and E3 over the channels

Rows are lettered from the south and columns numbered from the west. The map is
``power/bumps.csv`` (name, centre, rail, pad size), which ``make bump-map`` writes with
``scripts/bump_map.py`` from the slice outline, the channel and the spine height in the two
floorplan scripts. VDD is fed only by the five bumps of row C, as the specification's known risks
say. Every VSS bump sits between bumps of the other rails, so each rail's current has a VSS bump
within about 50 um.

The top's grid script reads the map, and each bump becomes a pin of its rail on the M9 straps of
that rail under its pad, so the placed top has no supply pins elsewhere.

Grids
=====

Slice
-----

The slice's grid is on VDD_AGG and VSS: followpin rails on M1 and M2, M5 straps of 0.12 um every
2.7 um, and M6 straps of 0.288 um every 5.4 um. The M6 straps are the slice's supply pins, and the
top lands on them from M7. The M5 straps cross the bank macros' M4 supply pins, which is the only way
current reaches a macro.

Two changes came from the slice's sign-off runs (runs 012 and 013 of the run table):

- Each macro's clock buffer (a BUFx12f) stands under the nearest M5 strap pair. At the end of a row
  between two macros it was the worst point of VSS, 0.96% against the slice's 0.8%.
- The M5 straps were every 5.4 um, so one or two of each rail crossed a macro, and the macros became
  the worst points of both rails (VDD_AGG 0.87%). At 2.7 um both rails drop 0.38% at the workload's
  60.8 mW.

Top
---

The top has a core grid over the spine and the channels, one grid over each slice, and a macro grid
over each table. We size it for the sign-off's power, the larger of the two figures below, and aim
at 1.4% or less on every rail, under the top's share of 1.6%.

.. list-table::
   :header-rows: 1

   * - power
     - slice
     - top's own cells
     - tables
     - top, VSS
     - source
   * - sign-off, workload at TT
     - 60.8 mW, of which 53.8 mW the eight bank macros (5.5 mW Liberty clock power and the limits'
       1.2 mW each)
     - 20.1 mW
     - 4.8 mW each
     - 282.7 mW
     - runs 018 and 019 (sign-off power check)
   * - specification's macro estimates
     - 16.6 mW (7.0 mW of cells and 1.2 mW a bank macro)
     - 20.1 mW
     - 2.0 mW each
     - 94.5 mW
     - the same runs, with the macros at the requirements' estimates

At 0.70 V a slice then draws 87 mA from VDD_AGG and returns it on VSS. Each slice has two VDD_AGG
bumps, on its outer row, and four VSS bumps share its return with the spine's own current. The
sign-off draws a slice's current at the middle and both ends of each of its 14 M6 supply pins of
each rail, tied together, so the current must reach those points across the top's straps.

The grid's layers, from the bumps down:

- **M9 and M8** carry nothing but supply at the top, so both are filled: straps of 2.0 um, the
  layers' widest, 1.125 um apart (the wide-metal spacing is 1.0 um), alternating the power rail and
  VSS every 3.125 um. That gives each rail 32% of both layers, an effective 1.25 ohm a square in each
  layer's direction against 3.1 with the earlier 1.6 um pairs every 25 um (13%). The pattern
  repeats every 6.25 um, an eighth of the bump pitch, so it stands the same under every bump: the
  power rail at -1.56 and +4.69 um from a bump line and VSS at +1.565 and -4.685 um, and each 16 um
  pad covers two whole straps of whichever rail it carries. A slice's 87 mA leaves two bumps, about
  43 mA a bump, and spreads on M9 along y and on M8 along x to the supply pins' middles and ends.
  The middles and the ends at the die's edge lie 12 and 19 um in x from the nearest VDD_AGG bump
  column, the ends beside the channels 44 um, and the pins up to 49 um in y from the bump row.
- **M7 over the slices** carries none of the top's signals (the routed top of run 019 has 0.4 mm of
  M7 over the four slices, all within 1 um of the channels), so it alternates VSS and VDD_AGG every
  0.675 um in 0.544 um straps, the layer's widest, 0.131 um apart (the wide-metal spacing of M7 is
  0.072 um): 40% of the layer for each rail. VDD_AGG stands on each slice's middle line and VSS is
  the outer strap at both ends, 0.47 um from the pins' ends, so every point where the sign-off draws
  a slice's current has a strap of its rail within 0.68 um in the middle and 1.15 um at the ends.
  The top's few M7 wires that ran over the slices' channel edges move into the channels.
  Each M7 strap crosses every M6 pin of its rail, with a V6 array at each crossing.
- **M7 in the spine** keeps the 0.544 um pairs every 10.8 um, since the top's routing takes 26 mm of
  M7 there, and VDD's M7 share of its worst drop was 0.4 mV (run 019).
- **M5 in the spine and channels** has 0.12 um straps every 2.7 um, as in the slices. The bus stages
  along the spine's ends draw most of VDD's current, and their rails carried it up to 2.7 um to the
  nearest M5 strap: M1 and M2 took 5.1 mV of VDD's 14.1 mV in run 019.
- **M6** keeps narrow straps every 10.8 um, because the bus runs on M6 over the tables.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - nets
     - where
   * - M1, M2
     - followpin rails
     - VDD, VSS
     - spine and channels
   * - M5
     - 0.12 um every 2.7 um
     - VDD, VSS
     - spine and channels, crossing the tables' M4 pins
   * - M6
     - 0.288 um every 10.8 um
     - VDD, VSS
     - spine and channels
   * - M7
     - 0.544 um every 10.8 um
     - VDD, VSS
     - spine and channels, and two more VDD straps in each channel
   * - M7
     - 0.544 um every 0.675 um
     - VDD_AGG, VSS
     - over the slices, down to their M6 pins
   * - M8, M9
     - 2.0 um every 3.125 um
     - VDD or VDD_AGG, and VSS
     - whole die; VDD over the spine and channels, VDD_AGG over the slices

Every strap of a rail meets every crossing strap of that rail with a via array: cut pitch 0.078 um
from M6 to M7 and 0.114 um from M8 to M9, because the generator's own arrays break the kit's
spacing there, and as many cuts as fit from M7 to M8.

The four slices' VDD_AGG grids must be joined in metal for the grid check, although the package
alone would join their bumps. In each channel every second VDD strap on M8 between the slices'
rows is given to VDD_AGG without its vias, and joins the slices' straps on either side. A VDD_AGG
strap on M7 along the channel's middle, with a via to each of those, joins the north and south
slices across the spine. The tie carries only the difference between the slices' currents.

The grids are built with the trim of unconnected strap ends turned off, and the core grid keeps
1 um off each slice's grid. Collinear VSS and VDD_AGG straps on M8 and M9 that meet across that gap
are then joined with a piece of the same strap. Until then the grid generator reports parts of VSS
and VDD_AGG as cut off, and the floorplan log shows those warnings. The outer VSS strap under each
bump of the channels' column lies in that keep-off at the slices' height, so it is continued from
the spine to the die's edges. The power strap that mirrors it carries VDD, which no bump of the
channels feeds, so it stays over the spine. Each grid keeps only the straps that lie wholly within
its area, so no strap crosses an edge between a slice and the spine, and straps from M5 up that
reach past the die are cut back to it. The stage checks after placement find every shape of the
three nets connected.

Drop by layer
-------------

``make drop-parts`` takes a sign-off run's drop apart. It writes the grid's resistors from the
run's own layout (``power/grid_spice.tcl``) and reads the run's current and voltage files
(``power/drop_path.py``). For a slice, the power lost in each layer inside its outline, divided by
its current, adds up to its drop whatever path the current takes. For a cell it follows one current
path from the worst cell to a bump. Run 019, on the earlier grid:

.. list-table::
   :header-rows: 1

   * - rail, worst point
     - drop
     - M9
     - M8
     - M7
     - M6 (slice pins)
     - vias M6 to M9
     - below M6, or outside the slice
   * - VDD_AGG, ``u_slice1``
     - 23.2 mV
     - 3.6
     - 7.4
     - 2.8
     - 7.9
     - 1.5
     - 0.0
   * - VSS, ``u_slice2``
     - 31.0 mV
     - 5.0
     - 4.8
     - 3.3
     - 10.7
     - 1.1
     - 6.1 (the spine's part, up to the bumps)
   * - VDD, first bus stage
     - 14.1 mV
     - 3.8
     - 1.2
     - 0.4
     - 0.6
     - 0.2
     - 7.8 (M1 and M2 5.1, M5 1.7, the rest in M4 and the vias)

The pins' M6 took a third of each slice's drop: a strap of the rail crossed a pin only every 10.8 um,
so the current ran along the pin's 0.288 um to the points where the sign-off draws it. M8 and M9
took most of the rest, at 13% of each layer for each rail.

With the grid above, the project's estimate on the placed top, each slice at 60.8 mW, reads VDD
0.97%, VDD_AGG 1.50% and VSS 1.42% (run 033), where it read the earlier grid at 1.84%, 3.29% and
4.40% (run 030), within 0.2 points of the sign-off. Of design C's 10.4 mV on VDD_AGG, M8 takes 4.5,
the pins' M6 2.2, M7 1.3, M9 0.9 and the vias 1.4. The designs tried are runs 031 to 034 of the
run table.

IR drop
=======

The specification (Power grid) shares the static drop limit out as 0.8% in a slice and 1.6% in the
top at the peak workload. ``make ir-estimate`` runs OpenROAD's ``analyze_power_grid`` on both placed
levels at TT (0.70 V) and fails when a rail is over its level's share.

- Activity is flat, because the workload's own activity comes only with the sign-off: 0.2 toggles
  a cycle on every net and input, and 0.5 on ``bus_in``, which toggles at random.
- Each ``fakeregfile_128x64`` draws 1.2 mW and each ``fakeram_256x128`` 2.0 mW, as the specification
  says, in place of their own Liberty power.
- The slice is fed over its M6 pins. At the top each slice is a block that draws the slice's own
  estimate, and the rails are fed at the sign-off's feed points under the bumps (below).
- M8 and M9 take the sign-off's 0.4 ohm a square, since the kit gives them no resistance. V9 takes
  V8's resistance.

The figures below are from run 010 of the run table. They are estimates, because both macro models
are typical only, the activity is flat and neither level has a clock tree.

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

Every rail is within its share, the slice's with little room. The worst VDD drop is in the north
channel, far from row C, and the worst VSS drop in the spine above table 1.

Sign-off sources
----------------

The sign-off's feed points are read from the map by ``scripts/power_sources.py``
(``make power-sources``), which prints the ``[power]`` lines of ``signoff/aqaba_agg.toml``. Each bump
gives four points along each of the two M9 straps of its rail under its pad, 2.5 and 6.5 um either
side of its centre, 200 points in all, since M9 is thin and one point a bump overstates the drop.
The same points, as 1.6 um squares, feed the estimate above. ``--check DEF`` fails unless every
point lies on an M9 wire of its net in a placed DEF.

UPF
===

``power/aqaba_agg.upf`` declares PD_TOP on VDD and PD_AGG on VDD_AGG for the four slice instances,
with VSS shared, and the power states of VDD_AGG (on at 0.70 V, and off). ``power/agg_slice.upf``
declares the slice alone on VDD_AGG. Both are written by hand against the RTL's names.

The clamps stand for the isolation. Each ``g_clamp[s].u_clamp`` is a group of AND gates on VDD in the
top, already in the RTL, with two enables:

.. list-table::
   :header-rows: 1

   * - strategy
     - slice outputs
     - enable (high passes)
     - clamp
   * - ``iso_status_s``
     - ``clear_done``, ``bist_done``, ``bist_fail``, ``scan_out``
     - ``agg_power_good & (test_mode | status_open)``
     - 0
   * - ``iso_data_s``
     - ``req_credit``, ``cpl_valid``, ``cpl_data``, ``drop_valid``, ``drop_cause``
     - ``agg_power_good & (test_mode | data_open)``
     - 0

The strategies name the clamps' enable nets (``status_enable`` and ``data_enable``) with
``-location parent`` on VDD, so they describe cells that exist and must add none. An enable passes
the outputs while high and clamps them while low, so every strategy has ``-isolation_sense low``.
``make check-upf`` (a CI step) compares each strategy's signal, sense, clamp value and elements with
the clamp's assigns and the slices' connections in the RTL, and ``make check-upf-bad`` sees it fail on
a copy with the sense high. In the netlist the clamps stay a module of their own, and synthesis
keeps the two enables as nets of those names, so each clamped output is one AND gate.

OpenROAD's ``read_upf`` was tried on the placed top, one command at a time. It reads
``create_power_domain PD_AGG -elements {...}``, and it refuses the rest:

- ``upf_version``, ``set_design_top``, the supply ports and nets, ``connect_supply_net``,
  ``set_domain_supply_net``, ``add_port_state``, ``create_pst`` and ``add_pst_state`` are not commands
  there
- ``create_power_domain -include_scope`` and ``set_isolation -elements`` are unknown options

A ``set_isolation`` without ``-elements`` and the isolation supplies is read, so OpenROAD can hold the
strategies only for a whole domain. On the placed slice it reads none of ``power/agg_slice.upf``,
since the slice's domain is declared with ``-include_scope``. The layout takes its supplies from the
grid scripts, not from the UPF, and no step asks for isolation cells. The sign-off judges neither UPF nor which supply a cell is
on, nor missing clamps, so the clamps rest on the RTL, the four-state simulation and the
equivalence check.

Sign-off drop
=============

The sign-off's own drop check runs on each routed level at the workload's activity, fed at the
points of the bump map. At the top each slice draws the power of its own sign-off run, and the
drop of the top's grid is judged against the top's 1.6%; the 1.1 GHz grade aims at 1.4% on every
top rail, VDD included. The figures are from release 1.3's run (runs 076 and 077 of the run table),
with release 1.2's (runs 066 and 067) beside them. The grid is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - power (mW)
     - worst drop
     - where
     - release 1.2 at 1.0 GHz
   * - slice
     - VDD_AGG
     - 31.6
     - 0.18%
     - a logic cell at the middle of the slice's south edge (55.7, 11.1 um)
     - 0.21% at 29.7 mW
   * - slice
     - VSS
     - 31.6
     - 0.19%
     - the cell beside it (55.6, 11.3 um)
     - 0.18% at 29.7 mW
   * - top
     - VDD
     - 40.9
     - 1.06%
     - a bus stage in the spine's north-west corner (``u_bus_pipe.stage[130]``, 7.3, 168.2 um)
     - 1.47% at 39.1 mW, a hold buffer at the north end of the channel between ``u_slice0`` and
       ``u_slice1``
   * - top
     - VDD_AGG
     - 126
     - 0.78%
     - ``u_slice0``
     - 0.73% at 119 mW
   * - top
     - VSS
     - 167
     - 0.88%
     - a clock buffer at the spine's north edge (``clkbuf_leaf_31_core_clk``, 79.5, 169.0 um)
     - 0.89% at 158 mW

Every rail meets its level's share and the 1.4% aim, so each drops less than 3% end to end (the
slice's 0.19% and the top's worst 1.06% add to 1.25%).

VDD's worst point in release 1.2 was a hold buffer at the north end of the channel between the two
northern slices, the point of the VDD grid farthest from the spine's bumps, and its drop rises with
the clock (about 1.6% at 1.1 GHz, specification, section Speed grade of 1.1 GHz). The cause was what
stood there: the lanes' skid registers and their hold buffers had been placed in the channel's
outer end. In release 1.3 the channels' rows beyond 25 um from the spine are removed before the
taps, so no cell stands where the grid is weakest, and those registers and buffers stand in the
spine, which the bumps feed (run 071: 1.06%, against 1.47% at 1.0 GHz in run 067). The grid's
straps are unchanged. The worst VDD point is now a bus stage in the spine's north-west corner, as
in release 1.1.

Idle workload
=============

The sign-off's workload holds a contribution's data while ``in_valid`` is low, so it does not show
what an idle lane's random data costs at the tables' address pins (design review finding S3).
``make power-idle-gain`` measures it on the routed top with one fixed workload, before release 1.5's
change (the routed top of the same build, release 1.4's layout byte for byte) and after it.

- The bench (``tests/power/idle_workload_tb.sv``) drives the routed top netlist with the routed slice
  netlists inside it. Every lane feeds two groups in turn, each of 16 slots of two contributions, and
  idles 0 to 7 cycles before each contribution with a new random ``in_data`` in every idle cycle
  (the bench's own generator, seed 1). The passing bus is held at zero, and the bench checks every
  completion.
- The four-state simulator writes each net's toggles and its time at 0, 1 and X over 4,000 cycles
  from cycle 1,000, at the grade's 909 ps.
- OpenROAD reads the layout, the TT views and the typical parasitics, puts each net's activity on its
  driver, and reports the power of the top's cells, the table macros and the cone from the lanes'
  registers to the tables' address pins. The table macros' view gives an address pin 0.013 pJ a
  transition that the report leaves out, so that power is counted from the toggles and given beside
  the totals.

.. list-table::
   :header-rows: 1

   * - figure (run 112)
     - release 1.4
     - release 1.5
   * - address toggles at the table pins in the window, lanes 0 to 3
     - 15,512, 15,630, 15,421, 15,606
     - 15,512, 15,630, 7,768, 7,901
   * - the top's cells and table macros, as reported
     - 27.0819 mW
     - 27.0514 mW
   * - the table address pins, outside the report
     - 0.2223 mW
     - 0.1674 mW

Release 1.5 saves 0.031 mW in the report and 0.055 mW at the address pins, 0.085 mW together, from
holding half the address bits of two lanes. The whole change of S3 saved 0.131 mW and 0.221 mW on
run 107's trial layout (toggles 62,169 to 222), above the plan's bound of 0.3 mW once the pins are
counted. The simulation has no delays, so glitches are not counted; nets that stay unknown count no
toggles (6.8% of the top's net time, mostly the tables' read data between reads); the slices' figure
(62.5648 mW in both) leaves out storage that this workload never writes. The sign-off's 167.78 mW
comes from another workload and gives each table macro a fixed 2 mW, so the two are not compared.

Open points
===========

- The sign-off takes the bank macros' power from their Liberty (1.345 pJ on each edge of each clock
  pin, with the limits' 1.2 mW), so a macro whose clocks are gated draws that energy only in the
  cycles in which its port is used. The slices' share of the top's drop depends on the workload's
  use of the banks.
- VDD at the top (1.06%) leaves 0.54 point to the top's share. Cells placed again at the channels'
  outer ends would raise it: the rows there are removed by the top's floorplan.

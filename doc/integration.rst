=================
Integration notes
=================

aqaba-agg is delivered as one hard block, ``aqaba_agg``, with an outline of 237.87 x 246.78 um. The
top and its four group tables are on VDD. The four slices (``agg_slice``, instances ``u_slice0`` to
``u_slice3``) are hardened inside it on VDD_AGG, which the board's regulator turns off in products
that run no reduction. VSS is common to both. The switch carries two of these blocks, and each passes
a neighbour's 544-bit bus from its west edge to its east edge. The ports are specified in Interface,
section Top ports, and the design in the specification.

Changes in release 1.6
======================

Release 1.6 repairs five faults of release 1.5 in the RTL and the UPF, and both levels are laid out
again from the new RTL. Ports, outlines, bump map, power grid, clock periods and layers are
those of release 1.5. For integration:

- An AXI access taken at the ``cfg_clk_out`` rise at which a configuration reset arrives is answered
  after the reset also when a core reset comes during it (a register access as usual, a table access
  with SLVERR). The port drops it only after a reset of both domains that stops ``cfg_clk_out`` for
  six ``core_clk`` cycles or more, as every power-up does (Interface, section Reset pins at the ports).
- A core reset withdraws a BIST start that waits for the data clamps, and a start written while the
  AXI side sees a core reset has no effect. ``STATUS.bist_done`` reads 0 from the write of 1 to
  ``start``, also while that start waits. A run whose slice status was taken as power-good fell reads
  every bit of ``BIST_FAIL_SLICE`` as 1, as a run cut by the clamps does.
- The UPF's isolation strategies give the clamp enables ``-isolation_sense low``: an enable passes the
  slice outputs while high. Release 1.5's UPF gave them high, which a power-aware tool reads as
  isolating every slice output while the slices run.
- A slice's check queue holds two ops and forces its head into S0 while full. In a burst of aged or
  damaged slots a slice takes fewer contributions until the queue drains (486 per thousand cycles in
  the bench's burst of 448 aged slots), and every abandoned completion comes within the
  specification's bound (1,494 cycles in that burst, against 34,432).
- Every view is new, from the new layouts. The slices' and the top's Liberty views, abstracts,
  netlists, SPEF and GDS all changed; the clamps' enable nets keep their names in the top's netlist.

Changes in release 1.5
======================

Release 1.5 is a metal-only change of release 1.4's top. Cells, their places, ports, pin order,
layers from M5 up, outlines, bump map, power grid, clocks and the slices are those of release 1.4,
byte for byte in the slices' views. For integration:

- Lanes 2 and 3 hold the upper four bits of their table address (``table_address[7:4]`` into their
  table copies) while no contribution arrives, so an idle lane's random ``in_data`` no longer moves
  those address pins. Every port behaves as in release 1.4. The design review's finding S3 asks for
  this in every bit of every lane, which the spares could not make at the timing of ``in_valid``
  (specification, section Metal-only change of release 1.5); it waits for the next all-layer spin.
- Six spare cells of the top are used (``spare_29`` and ``spare_33``: AO21, AO22 and BUFx4), and the
  spare list marks them. The top's M2 to M4 wiring and its V1 to V3 vias changed on 22 nets.
- The top's views are new: netlist, GDS, SPEF, Liberty and LEF, the last two from the changed
  layout with the same pins.
- The hand-off SDC comes as one file for each mode and corner (``LEVEL.MODE.CORNER.sdc``), with the
  port budgets as plain delays that hold the reference register's arrival at that corner, and
  no ``-reference_pin``. Any timer reads them as the sign-off does (section Port budgets below).

Changes in release 1.4
======================

Release 1.4 is the next all-layer spin of the 1.1 GHz grade. Function, ports, pin order, layers,
outlines, bump map, power grid and clock periods are those of release 1.3, and the RTL is unchanged.
For integration:

- Both levels carry spare cells for later metal-only fixes (section Spare cells and metal-only
  fixes below). ``make handoff`` lists them for each level in ``LEVEL.spares.txt``.
- The top carries 756 hold buffers in place of 2,206, and the slice 64 in place of 160. The bus and
  contribution inputs' hold now rests on the port buffers and the kit's delay cells.
- ``cfg_clk_out`` leaves through its own buffer, fed from the ``cfg_clk`` tree one level above the
  AXI slave's register leaves in place of the divider's clock gate. The AXI budgets are unchanged.
- Every switching input and output of the top has a buffer of its own. The output behind the fourth
  slice's scan-out clamp (``scan_out[22]``) is driven by a BUFx6f of SLVT.
- Every view is new, from the new layouts. The slice's Liberty views and abstract changed with its
  spares, and the top's SPEF, netlist and GDS with its spares and hold buffers.

Changes in release 1.3
======================

Release 1.3 is the 1.1 GHz grade of the block: the same function, ports, pin order and layers,
outlines, bump map and power grid as release 1.2, laid out afresh at ``core_clk`` 909 ps. Release 1.2
remains the 1.0 GHz grade and rebuilds from its own commit. For integration:

- Clock periods: ``core_clk`` 0.909 ns at SS and ``cfg_clk_out`` 1.818 ns (still ``core_clk`` divided
  by two). ``bus_clk`` (0.909 ns) and scan shift (10 ns) do not change. The setup uncertainty stays
  30 ps on ``core_clk`` and 60 ps on ``cfg_clk_out``, and the hold uncertainty 8 ps.
- Port budgets: the time outside the block is unchanged at every port (contributions 500 ps,
  completions 450 ps, bus 360 ps, AXI 1000 ps). The block's own share of a core port path is 91 ps
  shorter than in release 1.2: 379 ps after a contribution port and 429 ps after a completion port,
  counted from the mean clock arrival. The AXI ports keep 818 ps of the
  ``cfg_clk_out`` period inside.
- The slice's Liberty views are new, from the new layout, written one corner a session. Its arcs
  and pin capacitances have changed, and its minimum period is that of the 909 ps layout. Its
  power at the workload rises with the clock (Release figures in the README).
- The top's netlist, SPEF, Liberty and GDS are new. The tables are clocked about 23 ps ahead of the
  registers that take their read data, which the top's Liberty view carries in its arcs. The
  channels between the slices hold only wires beyond 25 um from the spine, so the contributions
  and completions cross them unbuffered.
- Contributions: a lane's skid registers load ``in*_data`` in every cycle in which their entry is
  free, whether or not ``in*_valid`` is high. Nothing seen at the ports changes, but ``in*_data``
  toggling while ``in*_valid`` is low now reaches registers and the tables' address pins.

Changes in release 1.2
======================

Release 1.2 is a new layout of both levels from the current RTL. Pins, their order and layers, the
outlines, the bump map and the power grid are those of release 1.1. For integration:

- Each slice clocks its bank macros through clock gates, one for each of the 16 clock pins, opened
  only in a cycle in which that port is used and always in scan shift (``scan_en``). A slice draws
  about half the power of release 1.1 at the workload, and the top's power and the static drop on
  VDD_AGG and VSS fall with it (Release figures in the README give the values and their runs).
- The slice's Liberty views are new, written one corner a session as before. Its arcs and pin
  capacitances are those of the new layout, and its power at the workload is the figure above.
- The slice's LEF abstract is redrawn around its signal pins. Out to the layer's widest spacing
  from each pin, the abstract holds the slice's real metal: metal of the pin's own net is part of the
  pin, other metal stays obstruction, and tracks with no metal are left open. No obstruction then
  stands closer to a pin than the layer's spacing where the slice has no metal, and the top's router
  leaves no marker at the slice's pins (release 1.1 had four M3 spacings at ``bist_fail[5]``).
- The top's netlist, SPEF, Liberty and GDS are new, and it carries about 1,800 fewer hold buffers,
  since hold is now repaired only up to its margin, in both modes at FF.
- AXI port after a configuration reset: the readys fall, as before, at the ``cfg_clk_out`` rise at
  which the reset arrives. An access taken at that same rise is now kept through the reset and
  carried out after it, with its response, where release 1.1 dropped it without one. Accesses taken
  before that rise are dropped as before. The master's wait for the third rise of ``cfg_clk_out``
  after ``cfg_rst_n`` rises is now advice (Interface, section Reset pins at the ports).
- BIST: a start while contributions flow loses up to two contributions in each lane, counted as
  unknown-group drops. Software stops the contribution streams and lets the open slots complete or
  age out before it starts BIST (Interface, section Register map).
- The functional ECO of release 1.1 is not part of this release. Release 1.1 rebuilds from its own
  commit.

Changes in release 1.1
======================

Release 1.1 is release 1.0's block with one functional ECO in the top. For integration:

- Pins, their order and layers, the outline and the bump map are those of release 1.0. The sign-off
  holds them against release 1.0's layout (``[frozen]``). The LEF of both levels is unchanged in
  content.
- The slices' GDS, DEF and views are release 1.0's, byte for byte (sha256 in
  ``flow/aqaba_agg/release-1.0.sha256`` at that commit).
- The top's netlist, SPEF, Liberty and GDS are new. The ECO added 19 cells and removed 45 hold
  buffers, and only the 37 nets whose pins changed were routed again. Setup at SS and hold at FF
  stay met in both modes. The top's worst hold path is now the one from the AGE_LIMIT register to
  its core-side copy.
- Reset behaviour: the core-side copy of AGE_LIMIT holds its reset value (192) during a core reset,
  so the slices' ``age_limit`` is known from the reset's release in a four-state simulation. Nothing
  a slice computes changes.
- The interface now gives the cycles from each reset pin's edge to each port, the reset pins'
  minimum pulse (3 ``core_clk`` edges), power-up hold (8 cycles) and restart bound (8 edges), and the
  bound of a ``cfg_clk_out`` pause (Interface, sections Top ports and Reset pins at the ports). The
  AXI master must wait for the third rise of ``cfg_clk_out`` after ``cfg_rst_n`` rises before its
  next transfer, since a short configuration reset reaches the AXI side only after the pin rises.
- A table access that waits behind the table clear or BIST when a configuration reset comes is
  withdrawn and not made. One that the core has begun is made, and its response is dropped.

Hand-off views
==============

``make handoff`` writes every view that chip integration takes into ``build/handoff/``, from the routed
databases that ``make final`` leaves. It runs no layout stage whose inputs are up to date. It writes
the SDC of each mode out of the timer after the clock tree, loads it with the netlist, SPEF and
Liberty of each corner in a fresh session, and stops if that session finds an unconstrained endpoint.
``SHA256SUMS`` lists every file with its checksum. Each view exists for both levels, under
``LEVEL/LEVEL`` with the suffix below, unless the table names one level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - corner, mode
     - checked by
   * - GDS
     - ``.gds``
     - the layout, the top's with the four slices merged in. The memories are empty cells, since the
       PDK has no layout of them
     -
     - DRC and LVS of the sign-off, run 099 (slice, and top, DRC in a sample of its windows)
   * - LEF
     - ``.lef``
     - abstract with signal and supply pins. The top's blocks M1 to M9 over its whole outline. The
       slice's keeps its real metal within 1 um of its edge for the top's router, and around each
       signal pin it is redrawn from that metal: the pin's own wires are part of the pin out to the
       band's inner edge, other metal is obstruction, and empty tracks are open
     -
     - the slice's by the top's routing and sign-off (run 099), the top's by nothing yet
   * - Liberty
     - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model, written one corner a session from the functional SDC without its driving cell
     - SS (0.63 V, 100 C), TT and FF, in func
     - the slice's SS and FF views by the top's layout (run 013) and ``make handoff``. Estimates, see
       below
   * - netlist
     - ``.v``
     - final netlist with scan chains, clamps, taps and fillers
     -
     - equivalence and gate-level runs of the sign-off (run 099), ``make netlist-isolation``,
       ``make netlist-reset``, ``make scan-sim-final``
   * - SPEF
     - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted wires. The PDK has one set of extraction rules, so the three files differ only in
       their headers
     - one a corner
     - flat timing (``make check-routed``) on the same extraction
   * - SDC
     - ``.func.ss.sdc`` to ``.shift.ff.sdc``
     - plain SDC commands with numbers, in ps and fF, written after the clock tree from one corner's
       parasitics. A port budget holds the reference register's late arrival (``-max``) or early
       arrival (``-min``) at that corner, and names no reference pin
     - func and shift, one file a corner
     - ``make handoff`` (``sdc_checks.txt``), which times each file from the handed-off views and holds
       the result to the sign-off's, and the project's SDC behind it by the release run
   * - UPF
     - ``.upf``
     - power domains, supplies, power states of VDD_AGG, and the clamps as isolation
     -
     - no tool reads it whole (Power notes, section UPF)
   * - pin table
     - ``.pins.txt``
     - signal pins by edge and layer, supply pins by layer, from ``scripts/pin_table.py``
     -
     -
   * - bump map
     - ``bumps.csv`` (top)
     - the 25 bumps: name, centre, rail and pad size
     -
     - the sign-off's drop check takes its feed points from it (runs 041, 043, 051, 067, 077, 099)
   * - spare list
     - ``.spares.txt``
     - every spare cell: cluster, kind, instance, cell, location, orientation and whether a
       metal-only change uses it, from ``scripts/spare_list.py``
     -
     - the placed-design check counts the same cells by kind (``make check-routed``)
   * - sign-off records
     - ``signoff/`` (both levels)
     - the specification's locked limits (``LEVEL.limits.toml``), the figures of the last whole runs
       (``signoff.csv``) and the open items (``pending``)
     -
     -

The bank macros (``fakeregfile_128x64``) and the table macros (``fakeram_256x128``) have a typical
Liberty view only. It serves every corner with a 10% derate, so every SS and FF timing figure of a
path through a macro, in the Liberty views and in the results below, is an estimate. The power
figures rest on the same views and are estimates too.

In a checkout whose sources are newer than its build folder, make takes the routed databases for
out of date and ``make handoff`` would lay out both levels again from the clock tree. To hand off
the databases that the sign-off judged, name them with ``-o``::

    make handoff -o build/agg_slice/6_final.odb -o build/aqaba_agg/6_final.odb \
      -o build/agg_slice/6_final.gds -o build/aqaba_agg/6_final.gds

Spare cells and metal-only fixes
================================

Each level holds clusters of spare cells, so that a functional fix can be made later in the metal
and via layers alone. A cluster holds one cell of each kind below, and every standard-cell row site
lies within 25 um (Manhattan) of a spare of every kind. The slice has 29 clusters (232 spares, 1.62%
of its placed cells) and the top 67 (536 spares, 1.95%).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - inverted select or enable, the flop's output polarity
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - a wide enable, or a repeater on a long new wire
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_R``
     - an enable gated by a new condition, a synchronous reset at the flop's D
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - a low-active gate
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - an AND-OR term, or an AND with its OR input on the tie
   * - ``xnor2``
     - ``XNOR2xp5_ASAP7_75t_R``
     - a conditional inversion or a compare
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - a 2:1 select with ``inv`` on the select (the kit has no 2:1 multiplexer)
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - a control bit registered once more

The spares are named ``spare_<cluster>_<kind>``. Their inputs are tied low through the cluster's
two ``TIELOx1`` cells (nets ``spare_<cluster>_tielo0`` and ``tielo1``), and their outputs are open.
Each spare flop has its clock pin on a ``core_clk`` tree leaf already, and its scan enable and scan
input on the tie, outside every scan chain. A fix that uses it therefore needs no new clock wire.
Its output is QN only, so a registered bit takes the flop and the inverter, or the NAND2 at D for a
synchronous reset. The spares, their ties and the tie nets are marked don't-touch in the databases.
All spares are RVT.

``LEVEL.spares.txt`` lists every spare with its cell, kind, cluster and location in um, from
``scripts/spare_list.py``. The spares draw leakage, and the spare flops clock power, both in the power figures.

A metal-only fix on a routed level is made as follows. ``flow/common/metal_fix.tcl`` is a worked
example on a copy of each level, which ``make rehearse-metal-fix`` runs and judges.

1. Make the fix in the RTL and find the changed cone. Pick spares near it from the spare list.
2. On a copy of ``6_final.odb``, lift the don't-touch from the spares and nets to be rewired (the
   database refuses the edit otherwise, ODB-0370), then begin an incremental global route.
3. Disconnect each spare input from its tie net and connect it to its new net. Create nets for the
   spares' outputs. Set the don't-touch again.
4. Destroy the wires of every net whose pins changed, end the incremental global route and run the
   detailed router. If it stops with DRT-1231 on a net that was not touched, destroy that net's
   wires too and run it once more.
5. Write the database and DEF before any extraction, which would drop the router's patches.
6. Run ``signoff run signoff/metal_fix/LEVEL.toml --only frozen,routing`` (``[frozen]`` keeps the base
   layers, pins and outline against the released DEF), then the level's whole sign-off with the same
   limits on the fixed layout.

In release 1.4's layouts, one NAND2 and one inverter of a cluster rewired as a buffer on a scan
hop passed both checks at both levels (runs 097 and 100).

Release 1.5's change used the spares for a functional fix at the top, made by a stage of its own
(``flow/aqaba_agg/change.tcl`` and the two sessions after it) rather than by the steps above. Its
patch is generated from the routed top (``scripts/address_hold_patch.py``), and the changed nets are
routed in a session in which every other net's wiring is held as fixed metal, since the router's
incremental route moved nets that the change did not touch. A net with wiring above M4 keeps it:
where it gains a pin, a branch is routed to its nearest old pin, so the layers from M5 up stay as
they were. The sign-off's ``frozen`` check of the top holds the base layers, ports, pins, pin order,
outline, clock tree and every layer from M5 and V4 up against the routed top before the change.

The next metal-only fix finds its spares in ``aqaba_agg.spares.txt``, whose last column marks the six
that release 1.5 used. Around the lanes' port buffers the nearest free clusters of AO21, AO22 and
BUFx4 now lie about 40 um away, and ``make check-routed`` lists every row stretch that lies more than
25 um from a free spare of some kind. In this design a fix on ``in_valid``'s paths has about 220 ps
from the port buffer to the lanes' registers, which a spare 40 um away does not leave.

Placement and pins
==================

In the block's own orientation the contribution pins are on the north edge and the passing bus runs
from west to east. Its signals route on M3 to M7, and M8 and M9 carry power only. The top's abstract
blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing across the block
and reaches its supplies only through the bumps. The supply pins are the M9 straps under the bumps
(below).

The signal pins by edge and layer, as ``scripts/pin_table.py`` reads them from the top's abstract of
run 043's database:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M3, M5, M7
     - 94, 63, 43
     - ``in0_*`` to ``in3_*`` (200 in all), spread over the three layers
   * - south
     - M3, M5, M7
     - 50, 22, 26
     - ``out_valid`` and ``out_ready`` on M3, ``out_data`` on all three
   * - west
     - M4
     - 415
     - ``bus_in`` (315), ``agg_power_good``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_clk_out``, most of
       the AXI port, 15 ``scan_in`` and 14 ``scan_out`` bits
   * - west
     - M6
     - 294
     - ``bus_in`` (229), ``core_clk``, ``bus_clk``, ``agg_isolated``, ``scan_en``, ``test_mode``, the
       rest of the AXI port and of the scan ports
   * - east
     - M4, M6
     - 328, 216
     - ``bus_out``

The west and east pins lie within the spine's height (y = 75.33 to 171.45 um). The position of
every pin is in the abstract, and ``LEVEL.pins.txt`` lists the ports of each edge and layer.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - setup uncertainty (func)
     - source
   * - ``core_clk``
     - in, west
     - 0.909 ns
     - 10 ns
     - 30 ps
     - the chip's clock tree
   * - ``bus_clk``
     - in, west
     - 0.909 ns
     - 10 ns
     - 27.3 ps
     - the neighbour's clock, asynchronous to ``core_clk``
   * - ``cfg_clk_out``
     - out, west
     - 1.818 ns
     - 10 ns, follows ``core_clk``
     - 60 ps
     - forwarded from the block's ``cfg_clk``, a clock gate on ``core_clk`` that passes every second pulse

Hold uncertainty is 8 ps on every clock. ``bus_clk`` clocks only the two bus stages, and no path
joins it to the other clocks.

The AXI master must be clocked by ``cfg_clk_out``, or by a clock of the same phase, and must launch
and capture on its rising edge. The AXI budgets count from ``cfg_clk_out`` at the pin, and the
insertion delay from the pin to the master's registers is the chip's to balance.

``cfg_clk_out`` keeps its period of two ``core_clk`` cycles through a reset of either domain alone. While both resets are
asserted it stops low, and it restarts with a whole pulse when either is released (specification,
section Clocks and resets). The AXI master must therefore not depend on ``cfg_clk_out`` while both
resets are asserted, and a master that shares its clock with other logic needs a clock of the same
phase that keeps running.

In shift mode the tester drives ``core_clk`` and ``bus_clk`` from one source at 100 MHz, and
``cfg_clk_out`` follows ``core_clk``.

Port budgets
============

Each budget is the time taken outside the block. It counts from the clock's arrival at a reference
register of the block, the one whose arrival lies nearest the mean over the block's registers, not
from the pin, so the chip's registers on the other side must be balanced against the block's
insertion delay, which the Liberty views carry in their arcs. The hand-off SDC writes each budget
with that register's late arrival (``-max``) or early arrival (``-min``) at its corner as a number,
so a timer reads it without a reference pin, and each corner has a file of its own: an SS file read
at FF would give the inputs about 144 ps of hold that the block does not have.

With OpenSTA and the kit's clock-gate view, whose clock arc carries a ``when`` condition, the
``cfg_clk`` tree loses the gate's insertion delay in shift mode, and the top's hold from ``cfg_clk`` to
``core_clk`` reads about -160 ps at SS where the sign-off reads +12.5 ps. A copy of the view without
the condition reads as the sign-off does. The minimum delay
is 0 at every port. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into
5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``in*_valid``, ``in*_data``, ``in*_ready``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``out_ready``, ``out_valid``, ``out_data``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``bus_in``, ``bus_out``
     - ``bus_clk``
     - 360 ps
     - 360 ps
   * - ``s_axi_*``
     - ``cfg_clk_out``, at the pin
     - 1000 ps
     - 1000 ps
   * - ``agg_isolated``
     - ``core_clk``
     -
     - 500 ps
   * - ``scan_in``, ``scan_out`` (func)
     - ``bus_clk`` for chains 6 and 7, ``core_clk`` for the others
     - 360 or 500 ps
     - 360 or 500 ps
   * - every port (shift)
     - the shift clocks
     - 4000 ps
     - 4000 ps

``agg_power_good``, ``core_rst_n`` and ``cfg_rst_n`` are asynchronous and synchronized inside. The
block bounds their paths from the pin to one ``core_clk`` period (10 ns in shift), so the chip owes
them no timing, only clean edges. ``scan_en`` and ``test_mode`` are static in each mode. The
derivation of the budgets is in Constraints, section Top port budgets.

Note that ``in*_data[37:25]`` drive nothing in the final netlist, since the slot takes the sequence
number only modulo the group's window (specification, section Formats). They keep their budgets.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - how it acts
     - what it resets
   * - ``core_rst_n``, active low
     - ``core_clk``
     - synchronized by two flops, then synchronous, so assertion and release act two or three edges
       later
     - all core logic of the top and, through the sequencer, the slices. The tables and slots are
       cleared after the release, and ``in*_ready`` stays low for about 261 cycles
   * - ``cfg_rst_n``, active low
     - ``cfg_clk``
     - synchronized by two flops on ``core_clk``, then taken by a ``cfg_clk`` edge, so the AXI side
       sees it two or three ``cfg_clk_out`` rises later
     - the AXI slave and the configuration registers
   * - slice reset
     - ``core_clk``
     - from the sequencer's register, no pin
     - the slices, on a power-down request, a power-good loss or a core reset
   * - none
     - ``bus_clk``
     -
     - the bus stages carry data only and have no reset

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer on
``core_clk`` and then acts as a synchronous reset in its own domain. Each must be held low for at
least three rising edges of ``core_clk``, and they may be asserted and released together or in any
order. At power-up both must be asserted together, with ``core_clk`` running, for as long as the
specification gives in section Clocks and resets, so that the clock divider starts in a known state.
``cfg_rst_n`` must also reset the AXI master, so that it offers no transfer while the pin is low
(Interface, section Reset pins at the ports). A configuration reset drops the accesses in flight,
except one taken at the ``cfg_clk_out`` rise at which the reset arrives, which is answered after the
reset even if a core reset comes during it.

After a core reset every table entry is invalid. Software writes the table again and waits for
``STATUS.ready`` before contributions are expected to complete. The AXI port takes no transfer while
either domain is in reset.

Power
=====

The UPF of the top declares PD_TOP on VDD and PD_AGG on VDD_AGG for the four slice instances, with
VSS shared. Both rails are 0.70 V at TT, so no level shifter is needed. The isolation is the top's
own clamps, AND gates on VDD that hold every slice output at 0. Nothing in a slice is retained.

The board's regulator supplies VDD_AGG and drives ``agg_power_good``, which gates the clamps directly
and also reaches the sequencer through a synchronizer:

- ``agg_power_good`` must be high only while VDD_AGG is within its operating range.
- It must fall before VDD_AGG leaves its range, because the clamps close on its fall and nothing
  else protects the top from the slices' outputs.
- Once it has fallen it must stay low for at least two ``core_clk`` periods, so that the sequencer
  sees every fall.
- It must rise only once VDD_AGG is stable within its range.
- VDD and ``core_clk`` must be present whenever VDD_AGG is switched, since the sequencer runs on them.

``agg_isolated`` is high while the data clamps are closed, and the board can take it as the sign that
VDD_AGG may be switched off. A fall of power-good reaches it within three cycles.

Power-down:

#. Stop sending contributions upstream, and let the reductions in progress complete or age out if
   their results matter. Whatever is still in flight at step 2 is lost.
#. Software writes 1 to ``CONTROL.power_down_request``.
#. Wait for ``STATUS.isolated`` or ``agg_isolated`` to read 1. The clamps are then closed and the
   slices held in reset.
#. The board lowers ``agg_power_good`` and then turns VDD_AGG off.

Power-up:

#. The board turns VDD_AGG on and raises ``agg_power_good`` once the rail is in range.
#. Software writes 0 to ``CONTROL.power_down_request``, before or after step 1.
#. The sequencer opens the status clamps, resets and clears the slices and opens the data clamps,
   counted from the later of the two steps. ``STATUS.ready`` then reads 1 and contributions are
   accepted again.

The specification bounds power-good to the open data clamps at 200 core cycles, and the sequencer
takes 143:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - power-good synchronizer
     - 2
   * - status clamps opened
     - 1
   * - slice reset held
     - 8
   * - slice clear, from the reset's release to ``clear_done``
     - 130
   * - ``clear_done`` registered, data clamps opened
     - 2

The tables are on VDD, so they keep their contents through a power cycle of VDD_AGG. A loss of
power-good without a request acts as a power-down at step 4, and the sequencer brings the slices up
again by itself once power-good returns. In a product that runs no reduction VDD_AGG stays off,
``in*_ready`` stays low, and the ingress pipelines must not send contributions to the block. The
passing bus is on VDD and keeps passing while VDD_AGG is off and during either reset.

Supply and drop
===============

The specification allows a static drop of 3% per rail at 1.25 times the peak power. The drop scales
with the current, so that is 2.4% at the peak workload, and it is shared between the two levels,
whose drops add. The shares are the locked limits of the sign-off's configurations:

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - share at the peak workload
     - at 0.70 V
   * - slice
     - VDD_AGG, VSS
     - 0.8%
     - 5.6 mV
   * - top
     - VDD, VDD_AGG, VSS
     - 1.6%
     - 11.2 mV
   * - both
     -
     - 2.4%, which is 3% at 1.25 times the peak
     - 16.8 mV

The package must bring each rail to the bumps of the map (``power/bumps.csv``, and Power notes,
section Bump array). The bumps stand on a 50 um array centred on the die, with 16 um pads, rows
lettered A to E from the south and columns numbered 1 to 5 from the west. The currents below follow
from the sign-off's power of runs 040 and 041 at 0.70 V. They are estimates, since the macros' power comes
from their typical views, and they are not shared evenly between a rail's bumps.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - where
     - power at the peak workload
     - current at the peak
     - at 1.25 times the peak
   * - VDD
     - 5
     - row C, over the spine
     - 39.4 mW
     - 56 mA
     - 70 mA, 14 mA a bump on average
   * - VDD_AGG
     - 8
     - rows A and E, columns 1, 2, 4 and 5, two over each slice
     - 243 mW
     - 347 mA
     - 434 mA, 54 mA a bump on average
   * - VSS
     - 12
     - rows B and D along the spine's edges, A3 and E3 over the channels
     - 283 mW
     - 404 mA
     - 505 mA, 42 mA a bump on average

VDD is fed only by row C, as the specification asks. The top's grid misses its share on every rail
(results below), so the chip should not count on the block's drop being within 2.4% until that is
mended.

Scan and test
=============

The block is timed in two modes, ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - port
     - functional use
     - shift
   * - ``test_mode``
     - 0, static
     - 1, static
   * - ``scan_en``
     - 0
     - 1 while shifting
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - unused, timed with the budgets above
     - 24 chains
   * - ``agg_power_good``
     - from the regulator
     - 1, with VDD_AGG powered

With ``test_mode`` at 1 the clamps follow ``agg_power_good`` alone, so the slices' chains reach
``scan_out`` whenever VDD_AGG is powered. ``scan_en`` drives the test enables of the block's clock
gates, and ``test_mode`` holds the divider's gate open.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - flops each
     - clock
     - inverts
   * - bits 0 to 5
     - the top's core chains, chain 0 with one lockup latch from ``cfg_clk`` to ``core_clk``
     - 901
     - ``core_clk``, ``cfg_clk``
     - yes
   * - bits 6 and 7
     - the bus stages
     - 544
     - ``bus_clk``
     - no
   * - bit 8 + 4s + c
     - chain c of slice s
     - 735
     - ``core_clk``
     - yes

The scan flops have only QN, so each flop holds its predecessor's value inverted, and a chain of odd
length gives its input back inverted at the far end. A full load takes 901 shift cycles, 9.0 us at
100 MHz. A capture on the bus chains needs a ``bus_clk`` pulse of its own. No capture mode is timed.
The order of the flops is in each level's chain list (Scan, section Chain list).

The memory BIST tests all 36 macros (Interface, section Register map):

#. Power VDD_AGG, hold ``agg_power_good`` high and wait for ``STATUS.ready``. A start waits, with
   ``STATUS.bist_busy`` high, until the data clamps are open.
#. Write 1 to ``BIST_CONTROL.start``. ``STATUS.bist_done`` reads 0 from then on, ``in*_ready`` stays
   low for the whole run, and AXI table accesses wait. A core reset or a configuration reset
   withdraws a start that still waits for the data clamps.
#. Wait for ``STATUS.bist_done``. It reads 1 from 2,824 ``core_clk`` cycles after the edge at which the
   start's ``s_axi_bvalid`` rises, when the data clamps are open and no table access waits.
#. Read ``BIST_FAIL_SLICE`` (bit 8s + 2 x bank + half for each macro of slice s) and
   ``BIST_FAIL_TABLE`` (one bit for each table copy). If every bit of ``BIST_FAIL_SLICE`` reads 1, the
   clamps closed or power-good fell during the run, and it must be repeated.
#. Write the group table again, since the run ends by clearing the tables and the slots.

The results mean something only if ``agg_power_good`` stayed high throughout.

Senders and the passing bus
===========================

The ingress pipelines and the software that runs the collectives must keep the specification's
sender rules (section Sender rules). The block does not check them, and when they are broken a slot
can post a second completion for a group and epoch that already completed.

``bus_out`` follows ``bus_in`` by exactly two ``bus_clk`` cycles, through two register stages in the
spine on VDD with no reset and no other logic. It is undefined until two ``bus_clk`` edges after
power-up, and in shift mode.

Results
=======

What was checked for release 1.6 (setup at 909 ps), with the run that did it: release run 127 of
``bbe793c`` and run 128 on its checkout and layout. The figures stand in this one table.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - slice
     - top
     - run
   * - sign-off verdict, with the release bars
     - SIGNOFF PASS
     - PASS, 29 checks, the lock and record checks among them
     - PASS, 30 checks, the lock and record checks among them
     - 127
   * - setup at SS, both modes
     - >= 0
     - +51.9 ps
     - +26.4 ps (``scan_out[20]`` from ``u_power_sequencer.status_open``)
     - 127
   * - hold at FF, both modes
     - >= 0
     - +5.8 ps
     - +3.4 ps (``in3_data[6]``)
     - 127
   * - flat timing of the whole hierarchy, SS setup and FF hold, both modes
     - >= 0
     -
     - +26.5 ps setup, +3.4 ps hold on the sign-off's parasitics; +29.3 ps and +4.1 ps on the
       layout's own
     - ``make check-routed``, ``make flat-compare`` (127)
   * - static drop at the peak workload
     - 0.8% (slice), 1.6% (top)
     - VDD_AGG 0.41%, VSS 0.30%
     - VDD 1.07%, VDD_AGG 0.78%, VSS 0.90%
     - 127
   * - power at the peak workload (estimate)
     -
     - 31.58 mW
     - 168.00 mW with the slices
     - 127
   * - spare cells
     - 1% to 3% of the cells, each kind within 25 um of every row site
     - 232 (1.63%), 20.0 um at the worst
     - 536 (1.93%), 20.6 um at the worst
     - ``make check-routed`` (127)
   * - DRC, LVS, equivalence, routing
     - pass
     - pass
     - pass; the DRC draw takes 120 of 600 windows
     - 127
   * - clamps and power-up of the final netlist, four-state
     - release within 200 cycles
     -
     - every slice output drives only its clamp, release after 143 cycles
     - ``make netlist-isolation`` (127)
   * - control outputs after reset, four-state
     - known
     - pass
     - pass
     - ``make netlist-reset`` (127)
   * - scan shift through every chain of the final netlists
     - every chain
     - 4
     - 24
     - ``make scan-sim-final`` (127)
   * - memory BIST over AXI on the final netlist
     - passes
     - 36 of 36 macros, every fail bit clear; an injected stuck bit in exactly its two macros
     -
     - ``make netlist-bist`` (127)
   * - hand-off SDC alone with the views, and the metal-only fix rehearsal
     - pass
     - not run on this release's layouts
     - not run on this release's layouts
     -

Not checked, or not met:

- The top's DRC draws a sample of its windows (120 of 600 a run). On release 1.5's layout two of
  four more draws failed rule M4.S.2 inside the slices, at the pin edge of
  ``u_banks.g_bank[2].u_ram_lo``, where a VIA45 of the slice's VSS strap stands 34 nm from the M4
  wire into a signal pin (run 114). The strap script is unchanged, and no extra draw was made on
  release 1.6's layout.
- ``make handoff`` and the metal-only rehearsal were not run on release 1.6's layouts.
- Review finding S3 is made for the upper four table address bits of lanes 2 and 3 only.
- The hand-off check judges the router's timing at SS and FF; OpenSTA and TT are shown only. It does
  not confirm that the sign-off's report belongs to the handed-off layout.
- No tool reads the UPF whole. The clamps rest on the RTL, the four-state runs of the final netlist
  and the equivalence check.
- The top's Liberty and LEF are used by nothing in the project. The hand-off check times the top
  with the slices' Liberty, not the top's own model.
- Every SS and FF figure through a macro is an estimate, since the macros have typical views only.
- No capture mode is timed.
- Power-good falling and a second power-up are covered only by the RTL bench
  (``+test=power_cycle``). BIST runs on the final netlist (``make netlist-bist``) from an idle block
  after reset only, and no run has delays or crosstalk.

===================
Checks after layout
===================

The sign-off command times each level on its own, with the slices as abstracts at the top. Two of
the project's scripts cover what it does not measure after routing: flat timing of the whole
hierarchy (``scripts/flat_timing.tcl``, ``make flat-timing``) and the routed targets of both levels
(``scripts/check_floorplan.py --stage routed``, ``make check-routed``). ``make check-routed`` runs
both and writes every miss to ``build/checks/pending.txt`` as a line ``KEY  reason``, with a key
that has no colon, ready for ``signoff/pending``.

Flat timing
-----------

The timer links ``aqaba_agg`` flat from the two final netlists, with ``agg_slice`` instantiated as
``u_slice0`` to ``u_slice3``. The top's SPEF is read at the top and the slice's SPEF once under each
slice instance. The finish stage writes one SPEF a level from the kit's only extraction rules, so
the same SPEF serves both corners. The constraints are the top's own for the mode, read after the
clock trees (propagated clocks). On top of them we apply 5% OCV on cells and nets, and the 10%
derate of the slice's own constraints on the bank macros (``fakeregfile_128x64``), because the top's
constraints derate only the table macros. Both macro kinds have a typical view only, which serves
both corners.

The top's port budgets count from the mean clock arrival at the top's own registers (Constraints,
section Top port budgets). Read into a flat session as they stand, the constraints would take that
mean over every register of ``core_clk``, the slices' 11,760 and the 36 macros included. The script
therefore holds the four slices' ``core_clk`` pins and the tables' clock pins at 0 while it reads the
constraints, notes the top's mean of ``core_clk`` and ``bus_clk``, and then releases them. Each
budget then counts from the top register nearest the top's mean, as in the top's sign-off. The
reference is checked on the worst paths from an input and to an output of each of the two clocks. It
must be a register of the top, and its clock arrival must lie within 2 ps of the top's mean. The
register nearest the mean lies within 0.1 ps of it, and the slices moved the mean by 12.3 ps at SS
(run 019), so 2 ps tells the two apart.

In shift mode ``test_mode`` holds the divider's clock gate open, and ``scan_en`` the bank macros'
gates. The timer's model of the gate cell has a clock arc whose condition is the test enable high,
and with that condition true it passes no rising edge through the gate. The script therefore holds
every clock gate's test enable at 0 for the timer before it reads the constraints, so that each gate
takes its full arc as in the functional mode. ``cfg_clk`` then arrives through the gate with its
delay, and the gated macro clocks are timed. A gate that still passes no rising edge is a miss of
the run. Release 1.1's script gave ``cfg_clk`` a source latency at the gate's input instead, which
left out the gate's 13.7 ps and the common path of launch and capture, and read -9.7 ps of hold in
shift mode where the sign-off reads +9.3 ps. On release 1.1's layout the script now reads +10.6 ps
there, and +9.3 ps on the sign-off's parasitics (run 059).

``make flat-compare`` sets the 20 worst endpoints of each run, and the worst paths each way across
a slice's boundary, beside the sign-off's level runs of the same build (``compare.rst``). It runs
the flat timing twice, on the layout's own SPEF and on the sign-off's extraction. A pair that
differs by more than 2 ps is a miss unless its difference is explained by the parasitics (the pair
on the sign-off's extraction agrees within 2 ps) or by a slice's timing view at the boundary. The
run on the sign-off's extraction also times every endpoint of the first run's lists, since its own
lists of 60 worst ends a set can leave one out, and a pair without that figure is a miss too (release
run 098 failed so at ``u_slice1/u_pipe.s3_slot[0]``). A name that the second run cannot find stops
it, and the flat timing then fails, as the first form of the change did on ``scan_out[21]``.

There are four runs, each a timer session of its own, two side by side:

======  ======  ===========================================
Corner  Mode    Check
======  ======  ===========================================
SS      func    setup
SS      shift   setup
FF      func    hold
FF      shift   hold
======  ======  ===========================================

Each run reports the worst slack by level (endpoints in the top, and in each slice), the five worst
paths of each path group and the unconstrained endpoints. The outputs are in
``build/checks/flat_timing/``: ``summary.txt``, ``<run>_paths.rpt``, ``<run>.log`` and
``pending.txt``.

A run records a miss, under the key ``flat_timing_<check>_<corner>_<mode>`` (for example
``flat_timing_hold_ff_func``), when:

- a worst slack is negative, or no timed path ends in a level
- an input is missing (either netlist, either SPEF or the mode's constraints)
- a cell other than a filler or tap has no timing view
- a driver is only partly annotated, or left unannotated on a net that has a load (the accepted
  ones are dangling, such as an unused full-adder carry output or an input port whose bits are not
  read)
- an endpoint inside a slice is unconstrained (the top's own unconstrained endpoints, the
  synchronizer inputs and ``cfg_clk_out``, are left to the top's sign-off with the same
  constraints)
- the budgets of ``core_clk`` or ``bus_clk`` count from a register of a slice, or from one more than
  2 ps from the top's mean, or no path from an input or to an output is timed against the clock
- a report cannot be parsed, or the session ends without a result

The inputs are make variables (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``,
``FLAT_SLICE_SPEF``, ``FLAT_SDC_DIR``) that default to the final views in ``build/``. They are not
prerequisites, so the target never starts the layout. With ``FLAT_TOP_SPEF=none`` a development run
estimates the top's wires from its placed DEF (``FLAT_TOP_DEF``, with the slice abstract
``FLAT_SLICE_LEF``) and marks every summary row ``estimated_top``. Such a run is not a result,
since the placed top has no clock tree.

A run takes about five minutes and at most 2.5 GB, so the four take about ten minutes.

Routed targets
--------------

``check_floorplan.py`` reads the routed DEF of a level, the kit's cell and technology LEFs, and at
the top the routed slice's abstract for the slice outline. On top of the placed checks it compares
the following, each under its own key.

.. list-table::
   :header-rows: 1

   * - Key
     - What is compared
     - Limit
   * - ``slice_utilization``
     - Standard cells and taps without fillers and decaps, plus the macros, over the core (the rows'
       bounding box), as the finish stage computes it
     - 53% within half a point
   * - ``slice_aspect``
     - Die width over height
     - 1.5:1 within 0.5%
   * - ``top_channel``
     - Gap between the slices of each row, from their placements and the abstract's size
     - at most 12 um
   * - ``slvt_share_slice``, ``slvt_share_top``
     - Cells whose master ends in ``_SL`` over the level's own standard cells, without fillers,
       taps, decaps and macros
     - at most 28%
   * - ``routing_layers_slice``, ``routing_layers_top``
     - Highest metal of every regular net, wires and vias, and of every special net; every net of
       two or more pins must carry wires
     - signal M6 in the slice and M7 at the top, supply up to the specification's top supply layer
       (M6 in the slice, M9 at the top)
   * - ``bus_stages``
     - The registers on ``bus_clk``, their place and their supply
     - see below

The half point of utilization comes from the outline's step. The outline moves in whole rows, and
at 1.5:1 one row more grows the core by 0.7%, or 0.4 points of utilization, so a band of one point
can always be met. One row is 0.36% of the slice's height, so the aspect of the nearest outline is
within 0.2% of 1.5:1, and 0.5% leaves room for the site grid of the width.

The bus stages are found by tracing the clock net from the port ``bus_clk`` through the tree's
buffers and inverters to register clock pins. The set found must be exactly the registers of
``u_bus_pipe``, and there must be two for each bit of ``bus_in``. Every one must lie between the top
edge of the southern slices and the bottom edge of the northern slices (the spine). It must be on
VDD in two ways: the supply net that joins its VDD pin in the DEF's special nets (by name, or by the
``( * VDD )`` wildcard) is VDD, and the M1 followpin rail under that pin, as the cell is turned, is a
VDD rail covering the cell's width.

A missing section, an unclosed section, a via of no known layer or an unreadable file fails the
level under ``floorplan_slice_input`` or ``floorplan_top_input``. Other failures of the placed
checks in a routed run go under ``floorplan_slice`` or ``floorplan_top``.

Results
-------

The figures come from ``make check-routed`` on the databases that the whole sign-off runs 018 and
019 of the run table judged (the slice with M5 straps every 2.7 um, the top with its bus stages in
12 um bands, its supply rules declared again and ``cfg_clk_out`` buffered). The first run of the
chain trace on that top found one chain broken after 629 flops. Repair had put a clock inverter
(``CKINVDCx20``) on that scan hop, which the trace did not take for a repeater. It now does, and
``make scan-sim-final`` had already shifted the same chain through on that netlist.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - utilization (53% within 0.5 point)
     - 52.8%
     -
   * - aspect (1.5:1 within 0.5%)
     - 1.500:1 (113.022 x 75.330 um)
     -
   * - channels (at most 12 um)
     -
     - 11.826 um in both rows
   * - SLVT share (at most 28%)
     - 0.6% (83 of 13,773 cells)
     - 3.1% (868 of 28,336 cells)
   * - highest signal layer
     - M6 (14,363 routed nets)
     - M7
   * - highest supply layer
     - M6 (VDD_AGG, VSS)
     - M9 (VDD, VDD_AGG, VSS)
   * - bus stages
     -
     - 1,088 registers, all in the spine (y 75.330 to 171.450 um), on VDD rails

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - run
     - top
     - each slice
   * - SS func setup
     - +43.5
     - +74.8 or more
   * - SS shift setup
     - +4,614.4
     - +5,357.4 or more
   * - FF func hold
     - +8.4
     - +12.5
   * - FF shift hold
     - +8.4
     - +12.5

Every run left 769 unannotated drivers, all on dangling nets, and none elsewhere. The four
unconstrained endpoints of every run are the top's own: three synchronizer inputs and
``cfg_clk_out``, which the top's sign-off judges with the same constraints.

The port budgets count from the top's own registers since the specification settled it
(Constraints, section Top port budgets). Before, the flat run took the slices' registers into the
mean, and the reference of ``core_clk`` was a register in ``u_slice1``. It moved from 316.5 to
328.8 ps at SS and from 173.5 to 176.7 ps at FF, while that of ``bus_clk`` stayed at 252.0 and
144.3 ps. ``make flat-timing`` gave the worst slack of the top before and after the change. The
worst slack of each port group in func mode below comes from a timer session set up as flat timing
on the same inputs, which is not part of the make target:

.. list-table:: Port paths in flat timing, run 019, worst slack (ps)
   :header-rows: 1

   * - ports
     - SS setup, all registers
     - SS setup, the top's own
     - FF hold, all registers
     - FF hold, the top's own
   * - ``in*_valid``, ``in*_data``
     - +54.7
     - +43.5
     - +8.8
     - +12.3
   * - ``out_ready``
     - +96.4
     - +85.2
     - +33.2
     - +36.8
   * - ``in*_ready``
     - +229.6
     - +240.8
     - +73.5
     - +70.0
   * - ``out_valid``, ``out_data``
     - +175.4
     - +186.6
     - +78.1
     - +74.5
   * - ``agg_isolated``
     - +146.0
     - +157.2
     - +118.9
     - +115.3
   * - ``scan_in``
     - +138.6
     - +127.4
     - +18.9
     - +22.5
   * - ``scan_out``
     - +77.0
     - +88.2
     - +85.6
     - +83.0
   * - ``bus_in``
     - +298.0
     - +298.0
     - +8.4
     - +8.4
   * - ``bus_out``
     - +260.5
     - +260.5
     - +46.9
     - +46.9

The top's worst setup slack in flat timing is that of the contributions' inputs, +43.5 ps (+54.7 ps
before), against +45.4 ps in the top's sign-off of run 019. The hold at FF is set by ``bus_in``, whose
reference did not move.

On the top routed before the bus stages were moved (run 013, first route), the mean over all
registers had moved the reference from 180.0 to 168.3 ps, and flat timing found -1.2 ps of hold at
FF from ``in1_data[10]`` to ``g_lane[1].u_ingress.skid_main[10]``, a path that had +10.5 ps with
the top timed alone.

Seen to fail
------------

Every check was run once on a bad input, made from a copy of a routed database of run 013.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Slice die and rows widened by 5% (118.674 um, 2,198 sites)
     - ``slice_aspect`` 1.575:1, ``slice_utilization`` 50.6%
   * - Every R and L cell of the slice renamed to its SL twin
     - ``slvt_share_slice`` 100.0% (13,997 of 13,997 cells)
   * - One slice net's first wire moved from M4 to M7
     - ``routing_layers_slice`` one signal net above M6 (on M7)
   * - One VDD_AGG wire of the slice moved from M6 to M8
     - ``routing_layers_slice`` VDD_AGG reaches M8, at most M6
   * - The slice's SPECIALNETS section removed, and the DEF cut off inside NETS
     - ``floorplan_slice_input`` no SPECIALNETS section, and section NETS has no end
   * - ``u_slice1`` and ``u_slice3`` moved 0.5 um east
     - ``top_channel`` 12.326 um in both rows
   * - One top net's wire moved from M7 to M8
     - ``routing_layers_top`` one signal net above M7 (on M8)
   * - ``u_bus_pipe.stage[0]`` moved into the southern slice row, and the VDD pin of
       ``u_bus_pipe.bus_out[5]`` joined to VDD_AGG
     - ``bus_stages`` one register outside the spine, two off VDD (no rail, and the pin on VDD_AGG)
   * - ``u_bus_pipe.stage[0]`` turned N to S in place, and one register's clock pin taken off
       the bus_clk tree
     - ``bus_stages`` the VSS rail under its VDD pin, and 1,087 registers on bus_clk against 1,088
       in ``u_bus_pipe``
   * - Flat timing with a top SPEF that does not exist
     - four ``flat_timing_*`` rows, missing input
   * - Every second net removed from the slice SPEF (SS func)
     - ``flat_timing_setup_ss_func`` 28,360 unannotated and 360 partly annotated drivers
   * - core_clk tightened from 1,000 to 800 ps in a copy of the func constraints (SS func)
     - ``flat_timing_setup_ss_func`` -135.2 ps in the top, -125.2 ps in each slice
   * - Slice netlist cut off after 3 MB
     - four ``flat_timing_*`` rows, run left no result (syntax error in the netlist)
   * - ``core_clk``'s budgets counted from ``u_slice1/u_request_fifo.storage[1][31]$_DFFE_PP_/CLK``
       in a copy of the func constraints (SS func, run 019)
     - ``flat_timing_setup_ss_func`` core_clk input and output budgets count from that register at
       316.5 ps, not the top's mean of 328.8 ps
   * - ``make check-routed`` with the widened slice, the moved bus register and the missing SPEF
     - ``pending.txt`` holds the aspect, utilization, bus stage and four flat timing rows

The checks added or changed in release 1.2 were run once on bad inputs made from copies of the
final layouts of run 060, with the same make targets and variables pointed at the copies.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The hold buffer ``hold3642`` removed from the top's netlist on the path from ``bus_in[78]``
       (+6.4 ps at FF), its load moved to the buffer's input net, and the two nets joined in the
       SPEF
     - ``flat_timing_hold_ff_func  aqaba_agg -8.1 ps at u_bus_pipe.stage[78]$_DFF_P_/D``, and the
       same in shift mode
   * - The same netlist with the SPEF left as it was
     - ``flat_timing_hold_ff_func  0 unannotated drivers (first ) and 1 partly annotated, aqaba_agg
       -14.4 ps at u_bus_pipe.stage[78]$_DFF_P_/D``
   * - A copy of the flat timing script that does not hold the gates' test enables low
     - 65 misses in each shift run, first ``clock gate u_clock_divider.u_gate.u_cell passes no rising
       edge (175.627136 ps in, 0.000000 ps out)``, then every bank gate of the four slices, and at FF
       also ``aqaba_agg -103.8 ps at u_group_table.access_wdata_q[6]$_DFFE_PP_/D``
   * - The sign-off's setup slack at ``g_lane[1].u_ingress.skid_main[44]`` changed by 5 ps in a
       copy of the top's level run
     - ``flat_compare: 1 pairs differ by more than 2.0 ps without a reason, or lack a sign-off
       figure``, the pair marked UNEXPLAINED at -5.3 ps
   * - ``make count-hold-buffers`` with ``HOLD_COUNT_LIMIT=2400`` on the top of 2,437
     - ``FAIL  build/aqaba_agg/6_final.def: 2437 hold buffers, over the limit of 2400``
   * - One hold buffer's master changed to a NAND2 gate in a copy of the top's DEF
     - ``hold-named cells that are no buffers: hold1399 (NAND2xp33_ASAP7_75t_R)``
   * - The top's DEF cut off inside COMPONENTS
     - ``297733 components read, 478023 declared``

On the good copies the four flat runs passed, ``make flat-compare`` set 88 pairs side by side (47
within 2 ps, 39 explained by the extraction, 2 by the slice's timing view at the boundary, the
largest difference 5.6 ps and explained), and the count read 2,437 hold buffers in the top and 163
in the slice.

The checks added in release 1.3 were run once on bad inputs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``make check-grade`` with the design files' ``core_clk`` still at 1.0 ns and the grade at
       909 ps
     - ``FAIL designs/agg_slice.json: core_clk period and target 1.0 and 1.0 ns, the grade's 0.909
       ns``, and the same for the top's file
   * - A copy of the slice constraints whose clock names an undefined period variable
     - the synthesis step stops: ``[SDC-002] constraints/agg_slice.func.sdc:33: set_input_delay:
       -clock must name one clock``, 15 more like it, ``synthesis could not run the constraint lines
       above``
   * - ``make sim-ingress`` on a copy of the lane whose extra entry reloads while it holds a
       contribution
     - 4 of 4 runs fail, first ``BENCH FAIL cycle 414: skid_extra is 75dc8a26fb79 in release 1.2 and
       c7c756af09b in the new lane``
   * - ``make sim-ingress`` on a copy of the lane whose ``in_ready`` follows the extra entry's
       present valid flag instead of its next one
     - 4 of 4 runs fail, first ``BENCH FAIL cycle 338: in_ready is 0 in release 1.2 and 1 in the new
       lane``

Hold buffer count
-----------------

``make count-hold-buffers`` counts the hold repair's buffers in the final DEFs of both levels by the
repair's instance names (``holdN``), and fails when a cell of such a name is no buffer or delay cell,
when the COMPONENTS section is missing or cut off, or when a count is over ``HOLD_COUNT_LIMIT``.
``HOLD_COUNT_DEFS`` points it at other layouts, such as an earlier release's build, so that both
releases are counted by the same script.

Not checked
-----------

- Flat timing runs OpenSTA's delay calculation on the finish stage's SPEF, without crosstalk.
- The routed checks read the DEF only. Shorts, spacing and antennas are the sign-off's.
- The bus stages' supply is judged from the DEF's connections and rails, not from an extracted
  layout.

Checks inside the layout stages
-------------------------------

Two checks of the top's layout stop their stage. Each was run once on a bad input in a session of
its own, on the databases of the signed-off top:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input and result
   * - ports against the grid (``flow/aqaba_agg/port_grid.tcl``, floorplan stage)
     - no port shape closer than its layer's spacing to a supply shape within 1 um of the die's edge
     - ``in0_data[0]`` moved onto a VDD shape on M3: ``port in0_data[0] within 0.018 um of a strap on
       M3``, ``1 port shapes against the grid``
   * - slice outputs (``flow/aqaba_agg/clamp_nets.tcl``, every stage from placement on)
     - every cell that a slice output drives is a clamp cell, and the nets are kept from repair
     - a buffer joined to ``u_slice0/cpl_valid``: ``slice output u_slice0/cpl_valid reaches bad_buffer
       ahead of its clamp``

The port check first used a fixed 0.072 um, which stopped the floorplan on two ports that were
0.018 to 0.072 um from a via pad's M3 and within the kit's rules. It now takes each layer's own
spacing from the technology.

Final netlist simulation
------------------------

The clamps, the reset and the memory BIST are checked on the routed netlists of both levels in
four-state simulation, without delays. The cells are the PDK's own Verilog models, and the macros are the
project's models in ``tests/models``. The PDK models only its RVT cells, so the LVT and SLVT cells
are run-time copies of the same models under their own names. The benches are in ``tests/netlist``,
and they take the block's pins, the AXI master and the failure count from ``tests/common``.

At the top every ``agg_slice`` instance is a wrapper of the same name around the slice's routed
netlist, whose module make renames to ``agg_slice_netlist``. The wrapper stands for VDD_AGG. While
the rail is off it drives every slice output to X and holds the slice's clock low, so the slice's
flops keep the X they start with. When the rail comes up the clock runs and the slice starts from
those unknown flops.

A script (``tests/netlist/slice_loads.py``) reads the top's netlist and lists every cell input and
every top port that a slice output bit drives. Each of those cells is meant to be a clamp, so the
bench requires its output to be 0 while power-good is low. A slice output that reaches a buffer, a
flop or a port of the top before its clamp shows X there and fails the run.

Isolation run
~~~~~~~~~~~~~

``make netlist-isolation`` runs the top with the slices unpowered and then powers them up:

#. Both resets are held for 20 core cycles with power-good low, and then released.
#. The block runs isolated until core cycle 400. The bench reads ID and STATUS and writes and
   reads AGE_LIMIT over AXI.
#. VDD_AGG comes up while ``core_clk`` is low, and ``agg_power_good`` rises 0.8 ns later, at no
   particular phase of the clock.
#. 220 cycles after power-good the bench writes a group entry (size 2, a window of 16 slots from slot
   16), sends two contributions to one slot of each slice from four lanes, and expects the four
   completions and the two counters.

``bus_in`` takes a new random word at every ``bus_clk`` edge from the start, and ``bus_out`` must
show each word one edge after the edge that took it, through the isolation and the power-up.

.. list-table::
   :header-rows: 1

   * - when
     - check
   * - power-good low, from the reset's release
     - every cell and port driven by a slice output shows 0, ``agg_isolated`` is 1, ``in*_ready`` is 0,
       and no top output is X except ``scan_out[7:0]``, the AXI outputs from the second rise of
       ``cfg_clk_out`` after the release
   * - power-good high
     - ``agg_isolated`` falls within 200 core cycles
   * - power-good high
     - within 200 core cycles, the top's control outputs, the slices' control ports in both
       directions and the clamps of the slices' control outputs are known, and so is each data
       bus while its valid is high
   * - after the release
     - the same, on every cycle, and the four completions are delivered with the expected slot,
       group, epoch and bitmap
   * - throughout
     - every word on the bus passes, and the top's control outputs are known from the reset's
       release, the AXI handshakes from the second rise of ``cfg_clk_out`` after it

The control outputs are ``in*_ready``, ``out_valid``, ``agg_isolated``, ``cfg_clk_out`` and the AXI
handshakes (``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid``). At the slice they are ``req_credit``, ``cpl_valid``, ``drop_valid``, ``clear_done`` and
``bist_done``, and the inputs ``slice_rst_n``, ``req_valid``, ``cpl_credit``, ``bist_start`` and
``scan_en``.

Both resets stop ``cfg_clk_out``, and both top runs check its stop and restart as the specification
gives them (section Clocks and resets):

- From the eighth ``core_clk`` edge of the reset until the release, ``cfg_clk_out`` is 0.
- Its first rise comes at most 8 ``core_clk`` edges after the release, and the second exactly two
  edges after the first.
- The AXI outputs are judged from that second rise on. They come from configuration registers,
  which in four states take their reset only at that rise, so they are X before it.

Two exceptions follow from the design and are not failures:

- ``scan_out[7:0]`` is left out, since outside shift it shows the last flop of each of the top's
  chains, and some of those hold data that has no reset.
- The data buses (``cpl_data``, ``req_data``, ``drop_cause``, ``bist_fail``) are checked only while
  their valid is high, because their registers have no reset. ``age_now``, ``age_limit`` and
  ``scan_in`` have no valid and are checked always. The bench also reports the cycle from which
  every slice port bit is known, data included, as a figure only.

A run passes only if the simulator exits 0, the bench prints ``NETLIST PASS`` and no line reports a
failure or an error.

Reset runs
~~~~~~~~~~

``make netlist-reset`` holds power-good high from the start and checks that no control output is
unknown after reset:

- ``netlist-reset-slice`` runs the slice's routed netlist alone. ``slice_rst_n`` is low for 20
  cycles. From its release every control output must be known on every cycle, ``clear_done`` must
  rise within 200 cycles, and two requests to one slot then give one completion with the expected
  fields and two request credits.
- ``netlist-reset-top`` runs the top with powered slices (the wrapper with the rail up from time 0).
  From the release of both resets every top control output, every slice control port and every
  control clamp must be known on every cycle until cycle 400, and STATUS then reads ``isolated`` 0
  and ``ready`` 1. The AXI handshakes are judged from the second rise of ``cfg_clk_out``, as above.

BIST runs
~~~~~~~~~

``make netlist-bist`` runs memory BIST of all 36 macros over AXI on the routed top with the four
routed slices inside, powered from time 0 as in ``netlist-reset-top``. ``netlist-bist-pass`` runs it
on sound macros and ``netlist-bist-fault`` with a stuck read bit in two of them. Each run goes
through these steps:

#. Both resets are held for 20 cycles with power-good high. The bench then polls STATUS until
   ``ready`` is 1, and ``isolated``, ``bist_busy``, ``bist_done`` and ``table_clear_busy`` must be 0.
#. BIST_FAIL_SLICE and BIST_FAIL_TABLE must read 0.
#. The bench writes 1 to ``start`` in BIST_CONTROL and reads STATUS at once, which must show
   ``bist_busy`` 1 and ``bist_done`` 0.
#. STATUS is read back to back until ``bist_busy`` falls, for at most 20,000 cycles, and must then
   show ``bist_done`` and ``ready``.
#. Both fail registers are read. Each of the 32 bits of BIST_FAIL_SLICE and the four of
   BIST_FAIL_TABLE is judged on its own, and a bit that differs is reported with its macro. Bits
   [31:4] of BIST_FAIL_TABLE must read 0, and STATUS must still show ``bist_done`` afterwards.

Fail bits that read 0 would also pass a BIST that never ran, so the bench checks the run itself:

- Every slice sees exactly one ``bist_start`` cycle, and then ``bist_done`` and ``clear_done`` rise.
- A probe bound into every macro model counts its accesses from the start until the poll ends. The
  design must hold exactly 36 macro models. On R rows (128 for a bank macro, 256 for a table copy)
  each must see at least 5R reads and 5R writes, and exactly 2R writes of an all-ones word. Only
  the March writes all ones, while the scanner's reads count as well.

The fault run places one stuck read bit (bit 37 reads 1) through the macro fault models in the low
half of slice 1, bank 2, and in table copy 2 at once. The fault package takes a scope of several
alternatives separated by ``|`` for this. The run expects exactly BIST_FAIL_SLICE bit 12 and
BIST_FAIL_TABLE bit 2, and the probes must show that the fault reached exactly those two models.

The BIST bench takes the AXI master from ``tests/common`` like the other top runs, so ``bus_in`` also
takes a random word at every ``bus_clk`` edge and ``bus_out`` must pass each one.

Scan shift on the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-sim-final`` runs the shift benches of ``make scan-sim`` on the routed netlists and the
chain lists of both levels, in a build folder of their own. Fill cells have no Liberty view, so
they take the PDK's empty models, copied for each threshold flavour.

Results
~~~~~~~

The first table holds the figures of the final netlists that runs 018 and 019 judged, with the
benches as they were before the restart checks. The first run of the
isolation bench, on the top's first route of run 013, failed: placement, timing and hold repair had
put 132 buffers and inverters (30 ``hold``, 26 ``load_slew``, 23 ``rebuffer`` pairs, 5 ``max_length``)
on the nets between 84 slice output bits and their clamps, up to three in series, so those cells
were VDD logic driven by an unpowered slice. The layout now keeps those nets from every repair and
places each clamp in front of its slice pin, and the run passes. The BIST runs were added later
and run on the same netlists:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``netlist-isolation``
     - pass
     - 717 cycles in 3.0 s; each of the 464 slice output bits drives only its clamp's AND gate;
       381 isolated cycles; 787 bus words passed; ``agg_isolated`` low 143 cycles after power-good;
       every checked signal known from the first edge after power-good; 4 of 4 completions
   * - ``netlist-reset-slice``
     - pass
     - 196 cycles in 0.4 s, controls known from cycle 2 of the reset, ``clear_done`` 130 cycles
       after the release
   * - ``netlist-reset-top``
     - pass
     - 417 cycles in 2.1 s, controls known from cycle 7 of the reset, 457 bus words passed
   * - ``netlist-bist-pass``
     - pass
     - 3,167 cycles in 7.8 s; BIST 2,824 to 2,832 cycles from the start's write response to
       ``bist_busy`` low; each slice's ``bist_done`` 778 and ``clear_done`` 907 cycles after its
       ``bist_start``; 36 of 36 macros tested; every fail bit clear
   * - ``netlist-bist-fault``
     - pass
     - 3,167 cycles in 8.3 s; BIST_FAIL_SLICE ``00001000`` and BIST_FAIL_TABLE ``00000004``,
       the slice 1, bank 2 low half and table copy 2; slice 1's ``bist_done`` and ``clear_done`` 3 cycles
       later (781 and 910), the other figures as in the pass run
   * - ``scan-sim-final``
     - pass
     - slice: 4 chains of 735 flops; top: 24 chains (6 of 901, 2 of 544, 16 of 735)

The BIST bench on the shared AXI master gave the same figures on these netlists and passed 3,482
bus words in each run (3.8 and 2.6 s). The top runs with the restart checks fail on
these netlists, since their divider kept ``cfg_clk`` running at the core rate while the core reset
was held (see Failing inputs).

On the first routed netlists of the changed divider and reset control the top runs failed. Both
resets were released together there. The core logic left its reset 4 edges after the release, but
the configuration registers take their reset only at the second rise of ``cfg_clk_out``, 8 edges
after it. In between, the power sequencer read an unknown ``power_down_request`` and the age timer
an unknown ``age_shift``, so ``slice_rst_n``, ``data_open``, ``agg_isolated`` and ``age_now`` stayed X
for the rest of the run, and BIST never started (1,175 failed checks in ``netlist-reset-top``, 96 in
``netlist-isolation``, 2,615 in each BIST run). The reset control now holds the core logic in reset
until three core cycles after the configuration side has taken its reset (specification, section
Clocks and resets). The slices' ``age_limit``, the core side's register copy of AGE_LIMIT, was then
judged from the edge after the second rise of ``cfg_clk_out``, and at any time a slice is out of
reset. In release 1.1 the copy takes AGE_LIMIT's reset value in the core reset, and the bench again
requires it known from the release of the reset pins, with the check on a slice out of reset kept
(run 047).

On the routed netlists of that change, the layout that runs 040 and 043 signed off (run 042):

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``netlist-reset-slice``
     - pass
     - 196 cycles, controls known from cycle 2 of the reset, ``clear_done`` 130 cycles after the
       release
   * - ``netlist-reset-top``
     - pass
     - 418 cycles, controls known from cycle 7 of the reset; ``cfg_clk_out`` rises 6 and 8 edges after
       the release; AXI handshakes known from edge 8; 458 bus words passed
   * - ``netlist-isolation``
     - pass
     - 716 cycles; ``agg_isolated`` low 143 cycles after power-good; every checked signal known from
       the first edge after power-good; 786 bus words passed; 4 of 4 completions
   * - ``netlist-bist-pass``, ``netlist-bist-fault``
     - pass
     - every fail bit clear; BIST_FAIL_SLICE ``00001000`` and BIST_FAIL_TABLE ``00000004`` in the fault
       run

Failing inputs
~~~~~~~~~~~~~~

Each bench was run once on a damaged copy of a netlist or of the bench, made in the build folder,
and failed:

.. list-table::
   :header-rows: 1

   * - bench
     - damaged input
     - result
   * - isolation
     - a routed top with the enable input of the clamp on ``u_slice0.cpl_valid`` tied to 1
     - fail: ``clamp load not at rest (x): u_slice0.cpl_valid -> AND2x2_ASAP7_75t_R
       g_clamp[0].u_clamp/_122_ Y``
   * - isolation
     - the first route of run 013, before the clamp nets were kept from repair
     - fail: 84 clamp loads not at rest (above)
   * - slice reset
     - the routed slice with D of the ``cpl_valid`` flop tied to X
     - fail: ``unknown control outputs after reset`` on every cycle
   * - top reset
     - the same slice in the top
     - fail: ``unknown slice-facing signals after release: u_slice0 control ...``
   * - top reset
     - the bench judging the slices' ``age_limit`` from the second rise of ``cfg_clk_out``, one edge
       early
     - fail: ``unknown slice-facing signals after release: u_slice0 age_limit ...`` at edge 8
   * - top reset
     - the bench treating a slice held in reset as out of it for the ``age_limit`` check
     - fail: ``a slice is out of reset while its age_limit is unknown`` from the release
   * - top reset
     - release 1.0's routed top, whose copy of AGE_LIMIT has no reset, with the slices' ``age_limit``
       judged from the release (run 047)
     - fail: ``unknown slice-facing signals after release: u_slice0 age_limit u_slice1 age_limit
       u_slice2 age_limit u_slice3 age_limit`` at 20.750 ns, 8 failed checks
   * - top reset and isolation
     - the routed top of the divider change without the core's hold
     - fail, as in the table above
   * - BIST pass
     - a copy of the bench whose pass run places a stuck read bit in slice 3, bank 3, high half
     - fail: ``BIST_FAIL_SLICE bit 31 (slice 3 bank 3 high half) reads 1, 0 expected``
   * - BIST pass
     - a copy of the bench without the write to BIST_CONTROL
     - fail: ``STATUS 00000002 right after the start: bist_busy low``, no ``bist_start`` at any slice,
       and all 36 macros short of the March's accesses
   * - BIST pass
     - the routed top with ``bist_start`` of ``u_slice2`` tied to 0
     - fail: ``BIST still busy 20000 cycles after the start``, ``slice 2 saw 0 bist_start cycles``,
       and the eight macros of slice 2 without writes
   * - BIST fault
     - a copy of the bench that places no fault
     - fail: ``BIST_FAIL_SLICE bit 12 (slice 1 bank 2 low half) reads 0, 1 expected``,
       ``BIST_FAIL_TABLE bit 2 reads 0`` and ``the stuck bit reached 0 macros, 2 expected``
   * - BIST fault
     - a copy of the bench that expects the high half of slice 1, bank 2
     - fail: bit 12 ``reads 1, 0 expected`` and bit 13 ``reads 0, 1 expected``
   * - BIST fault, shared AXI master
     - a copy of the bench that expects bit 13 as well as bit 12
     - fail: ``BIST_FAIL_SLICE bit 13 (slice 1 bank 2 high half) reads 0, 1 expected``
   * - top reset, restart
     - the routed top of runs 018 and 019, with the earlier divider
     - fail: ``cfg_clk_out is 1 at edge 8 of both resets, held low expected`` and ``cfg_clk_out rose
       again 1 edges after its first rise, 2 expected``
   * - top reset, restart
     - a copy of the bench that holds ``cfg_clk_out`` low from edge 3 and its first rise to 5 edges
     - fail: ``cfg_clk_out is x at edge 3 of both resets, held low expected`` and ``cfg_clk_out has 0
       rises 5 edges after the release``
   * - top reset, AXI outputs
     - a copy of the bench that judges the AXI outputs one edge before the second rise, with
       ``cfg_rst_n`` released first (the copy that passes above)
     - fail: ``unknown top control outputs: s_axi_bvalid s_axi_rvalid`` at that edge, and no other
       failure
   * - top reset, AXI outputs
     - the same passing copy with ``s_axi_awready`` forced to X from 300.2 to 302.2 ns
     - fail: ``unknown top control outputs: s_axi_awready`` at 300.750 and 301.750 ns
   * - scan shift, slice
     - the routed slice with SI of the flop at position 300 of chain 1 tied low
     - fail: chain 1, ``no length and polarity match (chain cut or stuck)``
   * - scan shift, top
     - the routed top with SI of the flop at position 100 of chain 6 (a bus stage) tied high
     - fail: chain 6, ``no length and polarity match (chain cut or stuck)``

In the fault run the stuck bit is in place before the start, and slice 1 reaches ``bist_done`` 3
cycles later than the others. With the fault in table copy 2 alone, all four slices take 778
cycles. The plan's 778 holds for an empty pipeline, so slice 1 has ops to drain first. No traffic
is offered, so they can only be the scanner's check ops on the damaged words.

A copy of the BIST pass run was also given a stuck read bit (bit 5 reads 0) in each of the 36
macros in turn. All 36 runs failed, and each reported exactly its own macro's bit, so every fail
bit of the register map reaches AXI through both netlists.

Not covered
~~~~~~~~~~~

- The runs have no delays, so they show neither glitches on the clamps as power-good falls nor the
  timing of the asynchronous path from ``agg_power_good`` through the clamps.
- Power-good falling and a second power-up are not run on the netlist. The RTL bench covers them
  (``+test=power_cycle``).
- BIST runs on the netlist only from an idle block after reset, with one stuck read bit. A start
  against traffic, during a clear or cut by power-good, and the coupling fault, are covered by the
  RTL bench (``+test=bist``).
- The wrapper models an unpowered slice by X on its outputs and a stopped clock. It does not model
  a partly powered slice.
- The restart of ``cfg_clk_out`` is checked on the netlist only with both resets released together.
  A reset of one domain alone is left to the RTL benches.

Hand-off SDC
------------

``make handoff`` writes each level's SDC for each mode and corner (``LEVEL.MODE.CORNER.sdc``) from a
session on the routed database with that corner's parasitics alone, in which the project's SDC
resolves its port budgets. Each budget is written with the reference register's late arrival
(``-max``) or early arrival (``-min``) in the delay, and no ``-reference_pin``
(``flow/common/handoff_sdc.tcl``). Each file is then read in fresh sessions with only the
handed-off netlist, SPEF and Liberty of its corner, by the router and by OpenSTA, and by both again on
the sign-off's own parasitics of that corner (``flow/common/handoff_sdc_check.tcl``). A session
fails when:

- a line of the SDC is not an SDC command, holds a variable, a second command or a reference pin,
  or brackets anything but an object query
- a constraint matches nothing
- ``check_setup`` reports anything other than an output that carries a generated clock
  (``cfg_clk_out``) or a pin or input port at either end of a path that ``set_max_delay`` bounds

Each session writes every endpoint's worst slack and its ten worst setup and hold paths.
``scripts/handoff_compare.py`` then sets the router's worst setup and hold beside the sign-off's
figure of the same mode and corner (``build/signoff/LEVEL/report.json``; a missing figure fails) and
fails at SS or FF when:

- a worst slack is negative
- it differs from the sign-off's by more than 3 ps, unless each of its ten worst endpoints and the
  sign-off's worst is explained: by extraction (the same timer agrees on the sign-off's
  parasitics), by another timer agreeing on those parasitics for a path between registers, or by a
  difference that the records measured (``constraints/handoff_explained.txt``, held to within 1 ps)
- a path that starts or ends at a port, other than the three asynchronous inputs, reads more than
  5 ps kinder than the sign-off on the sign-off's own parasitics, wherever it ranks

TT and OpenSTA are shown and not judged. OpenSTA with the kit's clock-gate view loses ``cfg_clk``'s
insertion delay in shift mode. The summaries are in ``build/handoff/sdc_checks.txt``.

``make handoff-check-bad`` writes four wrong SDCs of the top's func mode, times each as above, and
requires the comparison to fail on each: every output's setup budget 40 ps tighter (fails at
``scan_out[14]``) and 40 ps looser (the worst path moves and ``scan_out[14]`` is not explained), every
input's setup budget 40 ps looser (port paths kinder), and the SS file read at FF (hold at the ports
about 144 ps kinder). The SDC check also refused release 1.4's SDC with its reference pins at the
first budget line, and an SDC naming a port that does not exist (run 109).

Release 1.4's check, which wrote one SDC a mode with reference pins and judged only constraints,
was seen failing on these inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the top's handed-off func SDC with every line that names ``bus_clk`` removed
     - fail: ``check_setup: Warning: There are 1088 unclocked register/latch pins.``
   * - the same SDC with the two output delays of ``out_valid`` removed
     - fail: ``2 unconstrained: out_valid (output ports missing set_output_delay), out_valid
       (unconstrained endpoints)``
   * - the slice's func SDC with its ``create_clock`` removed
     - fail: ``clock 'core_clk' not found`` warnings, then 2,948 unclocked register pins
   * - the project's own ``constraints/aqaba_agg.func.sdc`` in place of the handed-off one
     - fail: ``line 7: 'set' is no SDC command``
   * - the slice's handed-off SDC with ``source /opt/signoff/sdc.tcl`` added on top
     - fail: ``line 1: 'source' is no SDC command``
   * - the slice's handed-off SDC with each ``-reference_pin`` replaced by ``$ref``
     - fail: ``line 7: a variable or a second command``

``scripts/pin_table.py``, which writes the pin table of the hand-off, fails on a signal pin that is
not at an edge: with ``core_clk`` moved 50 um into the top's abstract it ends with ``signal pins away
from every edge``.

The checks added in release 1.6 were run once on bad inputs:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make check-upf`` (``scripts/upf_isolation.py``): each isolation strategy's signal, sense,
       clamp value and elements against the clamp's assigns and the slices' connections in the RTL
     - release 1.5's ``power/aqaba_agg.upf``, and a copy of the current one with ``-isolation_sense
       high`` (``make check-upf-bad``, a CI step)
     - fail, 8 errors: ``iso_status_0: g_clamp[0].u_clamp/status_enable passes the outputs while high
       and isolates them while low, but the sense is high``, and so on for every strategy
   * - ``make sim-bist-skew``: the BIST control alone at a power-good fall, with the fail bits
       clamped one edge before the done bits
     - release 1.5's ``agg_bist_control``
     - fail, 4 of 4 seeds: ``BIST ended with bist_done 1 and BIST_FAIL_SLICE 00000000, not every bit
       1, and the failing macros d6 of slice 1 clear``

===========
Constraints
===========

The block is timed in two modes, ``func`` and ``shift``, at each level. Each level and mode has one SDC
file in ``constraints/`` that synthesis, layout and the sign-off all read: the functional one drives
synthesis and layout, and the sign-off times both. The files are arranged by clock, then by
interface, and they are written in ps and fF, the units of the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - shift mode
   * - slice
     - ``agg_slice.func.sdc``
     - ``agg_slice.shift.sdc``
   * - top
     - ``aqaba_agg.func.sdc``
     - ``aqaba_agg.shift.sdc``

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - func period
     - shift period
     - setup uncertainty (func, shift)
     - hold uncertainty
   * - ``core_clk``
     - port ``core_clk``
     - 909 ps (the grade's ``core_period``)
     - 10000 ps
     - 30 ps, 300 ps
     - 8 ps
   * - ``cfg_clk``
     - ``u_clock_divider.u_gate.u_cell/GCLK``, generated from ``core_clk``
     - 1818 ps (edges 1, 2 and 5 of ``core_clk``)
     - 10000 ps (divided by 1)
     - 60 ps, 300 ps
     - 8 ps
   * - ``cfg_clk_out``
     - port ``cfg_clk_out``, generated from ``cfg_clk``
     - 1818 ps
     - 10000 ps
     - 60 ps, 300 ps
     - 8 ps
   * - ``bus_clk``
     - port ``bus_clk``
     - 909 ps
     - 10000 ps
     - 27.3 ps, 300 ps
     - 8 ps

The slice has only ``core_clk``. The setup uncertainty of ``core_clk`` and ``cfg_clk`` stays at the
specification's least values, 30 ps and 60 ps, which is 3.3% of their periods in the 1.1 GHz grade.
``bus_clk`` has 3% and every clock has 8 ps of hold uncertainty.

The period of ``core_clk`` is the speed grade's one setting, ``core_period`` in ``constraints/grade.tcl``,
which both levels' functional SDC files source. It is 909 ps for the 1.1 GHz grade. Release 1.2, the
1.0 GHz grade, rebuilds from its own commit.

``cfg_clk`` is the output of the divider's clock gate, which passes every second ``core_clk`` pulse. The
generated clock on the gate's output therefore rises at 0, falls after half a core period and rises
again after two, and paths between ``core_clk`` and ``cfg_clk`` are timed as ordinary single-cycle
paths of one core period. In shift
mode ``test_mode`` holds the gate open and ``cfg_clk`` follows ``core_clk``. While both resets are asserted
the gate is held closed, never open, so ``cfg_clk`` stops low instead of running faster. No mode has to
cover that state, and the generated clock stands as it is.

``bus_clk`` is asynchronous to the core clocks, but it clocks only the two bus stages and no path joins
it to them. We declare no clock group for it, since a group that cuts no path is an exception with
nothing to cut, and any path that joins the clocks later is then timed, fails, and is seen. In shift
mode the tester drives every clock from one source, and ``bus_clk`` is timed with ``core_clk``.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode`` (top only)
     - ports
   * - ``func``
     - 0
     - 0
     - the budgets below
   * - ``shift``
     - 1
     - 1
     - 4000 ps in and out at every port, 40% of the shift period

Both inputs are held by case analysis, so neither mode times a change of them.

Top port budgets
================

Each budget is the time taken outside the block, as an input or output delay counted from the mean
clock arrival at the top's own registers (``at_mean_arrival`` of the sign-off's ``sdc.tcl``). The
slices' registers and the macros are left out of that mean. Nearly every port path starts or ends
at a register of the top (only the scan ports of the slices' chains reach into a slice), and the top
is signed off with the slices as timing views, whose registers are no sinks of its clock tree. The
top's own clock tree as seen at the ports is therefore the reference. Flat timing of the whole
hierarchy counts from the same registers (see Checks after layout, section Flat timing). The minimum
delays are 0.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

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
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 500 ps
     - 500 ps

The specification gives no functional budget for ``agg_isolated`` and the scan ports. We give them the
contributions' 500 ps, so that every port is timed in every mode without an exception. In functional
mode the scan outputs show the last flop of each chain. ``scan_en`` and ``test_mode`` are held by case
analysis and get no delay.

The budgets keep the specification's absolute values in the 1.1 GHz grade, so a core port path keeps
91 ps less inside the block than at 1.0 GHz: 379 ps after a contribution port (409 ps less the 30 ps
of uncertainty) and 429 ps after a completion port, counted from the mean clock arrival. The AXI
ports keep 1000 ps of the 1818 ps ``cfg_clk_out`` period outside, and the bus, whose clock did not
change, its 360 ps.

``agg_power_good``, ``core_rst_n`` and ``cfg_rst_n`` are asynchronous. Each is bounded by a
``set_max_delay`` of one ``core_clk`` period (10000 ps in shift) from its pin, with the clock latency
ignored and hold cut. The bound covers the paths from ``agg_power_good`` through the clamps, which close
on the raw pin, as well as the first stage of each synchronizer.

Slice port budgets
==================

Every slice port has a register on both sides of the boundary: the top's request register drives
the slice's input register, and the slice's output register drives a top register in the spine. The
slice is laid out alone, so its SDC splits each such path between the slice and the top.

We timed the path in OpenSTA with the SS views of the RVT cells: a ``DFFHQNx2`` register, a ``BUFx4`` driving the
channel, a ``BUFx4`` at the far end and a ``DFFHQNx2`` register. The channel of 125 um was taken at the
kit's average signal wire, 0.032 kohm and 0.173 fF per um, so 4.0 kohm and 21.7 fF. The timer took the
capacitance as a load on the driver, and the wire's own delay was added by hand (0.38 RC).

.. list-table::
   :header-rows: 1

   * - part of the path
     - side
     - delay
   * - register clock to output
     - top
     - 71 ps
   * - driver into the channel
     - top
     - 75 ps
   * - 125 um of wire
     - top
     - 33 ps
   * - buffer at the slice pin
     - slice
     - 57 ps
   * - register setup
     - slice
     - 22 ps
   * - total, with the 5% late derate
     - 
     - 271 ps

A register path has 879 ps in the 1.1 GHz grade, the period less 30 ps of uncertainty. The top's
share (179 ps, 188 ps derated) holds the two things that only the top's layout settles: how far its
register stands from the slice's pin, and the skew between its own clock tree and the slice's tree as
the slice's timing view presents it. The slice's share (79 ps, 83 ps derated) is settled by the
slice's own placement. We therefore give the top the larger part of the period, about the same part
as release 1.2 gave it at 1.0 GHz (600 of 970 ps):

- inputs: 550 ps outside the slice, which leaves 329 ps from the pin to the slice's register;
- outputs: 550 ps outside the slice, which leaves 329 ps from the slice's register to its pin.

That keeps about 360 ps of margin on the top's side and about 245 ps on the slice's. The laid-out
paths bear the split out: on release 1.2's layouts timed at 909 ps the slice's worst port path had
+71 ps with 600 ps outside (run 070), and the flat timing's worst path from a slice register to a
top register had +414 ps. The outputs
split alike, since the slice's part (clock to output and a buffer, about 130 ps) and the top's part
(wire, buffer and setup, about 190 ps) are of the same size as for an input. In shift mode every
slice port has 4000 ps outside, as at the top. The slice's ports take the top's driver and load
(``BUFx4_ASAP7_75t_R``, 5 fF), which stand for the top's buffers at each end of the channel.

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` (and ``test_mode`` at the top)
     - both levels, func
     - functional operation: every flop takes D, clock gates follow their enables, the divider divides
   * - ``set_case_analysis 1`` on ``scan_en`` (and ``test_mode`` at the top)
     - both levels, shift
     - every flop takes SI and every clock gate is open for the whole shift
   * - generated clock ``cfg_clk`` on the divider's gate output
     - top, both modes
     - the clock gate divides ``core_clk`` by two, or passes it in shift mode
   * - generated clock ``cfg_clk_out`` on the port
     - top, both modes
     - the AXI master is clocked by the forwarded copy, and the AXI budgets count from that pin
   * - ``set_max_delay -ignore_clock_latency`` from ``agg_power_good``, ``core_rst_n``, ``cfg_rst_n``
     - top, both modes
     - asynchronous inputs, synchronized inside; the bound keeps their paths, the clamps' included,
       within one period of the pin
   * - ``set_false_path -hold`` from the same three pins
     - top, both modes
     - an asynchronous pin has no hold relation to a clock edge

There is no multicycle path and no false path between registers of one clock. On-chip variation is
a derate of 5% early and late on cells and nets. The macros have a typical view only, so their cells
carry 10% instead (``fakeregfile_128x64`` in the slice, ``fakeram_256x128`` at the top).

The asynchronous inputs appear in the top's sign-off configuration as crossings: each reaches a
two-flop synchronizer, and ``agg_power_good`` also reaches the clamps, whose events are qualified in
the top for two cycles before use (see the specification, section Power domains and the sequencer).

Synthesis and the completion queue depth
========================================

Both levels are synthesized from the functional SDC with the SS views of all three threshold
flavours. Synthesis times late paths with a 10% derate, 5% over the sign-off's, to leave room for
what scan and placement cost. The slice is synthesized alone. The top reads the slice as a hardened
block through the timing view that the slice's placement writes, and keeps ``agg_clamp`` as a module
of its own. The figures below are from ``make synth`` on the RTL of the first complete synthesis of
both levels, with ``CQ_DEPTH`` = 8.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (macros apart)
     - SLVT share
     - estimated setup slack
   * - slice
     - 9,973 and 8 macros
     - 2,201
     - 1,455 um2
     - 1.4%
     - 0 ps
   * - top
     - 16,986, 4 macros and 4 slices
     - 5,734
     - 2,788 um2
     - 1.7%
     - 5 ps

The slack is the synthesis tool's estimate of the layout (wires, clock tree and port buffers) under
the 10% derate. The SLVT share lies far below the specification's 28% at both levels.

``CQ_DEPTH`` only changes the slice's completion queue. We synthesized the slice at five depths by
changing the package constant in a copy of the RTL. The slice's counts include its eight macros.
Each entry costs about 320 cells, 93 of them registers, and every depth met the clock by the same
estimate.

.. list-table::
   :header-rows: 1

   * - ``CQ_DEPTH``
     - slice cells
     - slice placed (x 1.25)
     - all placed (4 slices and the top)
   * - 4
     - 8,654
     - 10,800
     - 64,500
   * - 6
     - 9,312
     - 11,600
     - 67,800
   * - 8
     - 9,981
     - 12,500
     - 71,100
   * - 12
     - 11,291
     - 14,100
     - 77,700
   * - 16
     - 12,484
     - 15,600
     - 83,700

The placed counts add a quarter for scan, taps, hold buffers and the clock tree, as the plan does,
and the top contributes 16,986 x 1.25 = 21,200 cells at every depth. The first global placement of
the slice at depth 8 held 13,052 cells besides its macros (1,850 of them taps and 512 tie cells),
1.31 times its synthesized count before the clock tree and hold repair, so the quarter is if anything
low.

We choose ``CQ_DEPTH`` = 16, the largest depth allowed. It comes nearest both the planned 20,000
placed cells in each slice and the 97,000 in all, which every allowed depth falls short of. The plan's
count was estimated by hand before synthesis, and logic is never added to reach a size. Throughput
does not depend on the depth: with the package at 16 the sign-off's bench runs give
``bench_slice_rate_permille`` = 1000 and ``bench_latency_cycles`` = 13, as they do at 8.

With ``CQ_DEPTH`` = 16 in the package and six completion credits for each slice in the top,
``make synth`` gives the slice 12,401 cells with its macros (2,940 registers, 1,839 um2 of cells,
SLVT 1.2%, estimated slack 0 ps) and the top 18,929 cells besides its macros and slices (6,494
registers, 3,184 um2, SLVT 1.6%, estimated slack 1 ps). We expect about 15,500 placed cells in each
slice and 85,700 in all. The larger top moves every total in the table above by the same amount, so
the choice stands.

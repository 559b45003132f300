=======================
080 onwards Release 1.4
=======================

Release 1.4 is the next all-layer spin of the 1.1 GHz grade: spare cells at both levels for later
metal-only fixes, and the top's hold buffers cut at their cause. The plan is in the specification,
sections Spare cells and Hold buffers of the top, and its review in the review table (T1 to T11).
Release 1.4 was signed off with the release bars by run 099, of commit ``c18c8c2``. The build folder of runs 080 to 087 did not survive a machine stop; runs 088 onwards were laid
out again from the committed sources.

Hold buffers of release 1.3 (run 080)
=====================================

Release 1.3's routed top was traced from each hold buffer forward to its ends, and its tree
database timed at FF in the functional mode after global routing and the design repair. The groups,
their counts and their slack before the repair are in the specification, section Hold buffers of
the top: bus inputs 1,747, contributions 254, AXI inputs 188, completion data 8, scan hops 5, others
4. Run 080 timed the functional mode only; its shift report was the functional one again.

Trials at the top (runs 081 to 083)
===================================

Each on release 1.3's slice, to global route.

.. list-table::
   :header-rows: 1

   * - run
     - fixes
     - hold buffers at the top (bus inputs)
     - result
   * - 081
     - H1 (bus stages at the west end), H2, H3
     - 1,170 (890)
     - ``bus_out`` missed setup by 116.7 ps
   * - 082
     - H1 to H4, repeaters on the bus hop
     - 833 (604)
     - ``bus_out`` -70.6 ps (the repeaters lost their don't-touch when the tree stage read the DEF);
       ``scan_out[6]`` -59.5 ps in func mode from the shift mode's hold need. H1 dropped.
   * - 083
     - H2 to H4
     - 760 (583)
     -

Spare cells and the rehearsal (runs 084 and 085)
================================================

Run 084 tried the spare placement on release 1.3's layouts. The tie split of the repair made 871 new
tie cells where the spares' don't-touch was lost when the top's tree stage read its DEF; the tree
stage now marks the spares again before the tree. The slice got 29 clusters (232 spares, 1.62% of
its routed cells) and the top 67 (55 and 12 from the fill-in, 536 spares, 1.93%); the worst
distance from a row site to a spare of each kind was 21.3 um or less. The placed-design check on the
slice with its middle cluster removed printed::

    FAIL spare spread inv: row site at (57.0, 38.48) um is 33.8 um ...

Run 085 was the first full layout with H2 to H4 and the spares: the top took 794 hold buffers (bus
inputs 587, contributions 147, completion data 23, table access 23, scan hops 13) and the slice 65.
``signoff run --only structure,equiv,electrical,slack``: the slice passed all four (+37.7 ps setup,
+7.0 ps hold); the top passed structure, equiv and slack (+35.7 ps, +4.2 ps) and failed electrical,
since a scan-out clamp drove ``scan_out[22]`` with no buffer. Output ports driven by a gate get a
buffer since.

The metal-only rehearsal ran on a scratch copy of run 085's routed databases (``make
rehearse-metal-fix``, 307 s): at each level one spare NAND2 and one spare inverter made a buffer
(``INV(NAND2(x, x))``) on a scan-in net, in the slice ``spare_10`` on net ``_01916_`` and at the top
``spare_22`` on net ``_03036_``. No cell was added, removed or moved, and 4 nets were routed again.
``signoff run --only frozen,routing`` with ``[frozen]`` keeping ``base_layers``: frozen 3 of 3 and
routing 6 of 6 passed at both levels (SIGNOFF PARTIAL, as ``--only`` gives). The fix stage took 1.3
s in the slice and 10 s at the top. Traps met: the router refuses to reconnect a don't-touch cell
(ODB-0370), so the stage lifts the flag on the spare and sets it again; the sign-off configuration
for the rehearsal needs the macros' ``[[macro]]`` entries (ODB-0092 without them). On a bad input
(``MOVE_CELL=_16259_``) the frozen check failed: ``base_layers: 2 changes: _16259_ ... gone from
39.69 20.25 MX ... new at 39.744``. Setup and hold were unchanged. The rehearsal was run again on
the release layouts in runs 097 and 100.

Margin and output buffers (runs 086 to 093)
===========================================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers: top, slice
     - ``signoff run --only slack,electrical``
   * - 086
     - H5, the top's margin at 2 ps
     - 753 (bus inputs 588, contributions 130, table access 16, scan hops 9, completion data 9,
       others 1)
     - not run; the flow's setup read -18.2 ps at ``scan_out[14]``
   * - 087
     - output buffers beside the port
     - 734, 64
     - slice pass (+37.9 ps, +6.4 ps); top pass with setup +5.2 ps at ``scan_out[22]`` (under the
       +20 ps target) and hold +0.07 ps
   * - 088
     - output buffers beside every driver
     - 826 (bus inputs 596, contributions 173, table access 33, scan hops 11, others 12, completion
       data 1), 66
     - slice pass (+44.4 ps, +7.6 ps); top pass (+33.5 ps, +2.5 ps)
   * - 089
     - beside the port behind registers
     - 826, 66: the same top, since the bus_out ports are driven by the inverters after the scan
       flops' only output
     - slice and top as run 088
   * - 090
     - beside the port behind registers and inverters, beside the gate behind other logic
     - 740 (bus inputs 579, contributions 136, scan hops 11, table access 11, others 2, completion
       data 1), 64
     - slice pass (+37.9 ps, +6.4 ps); top FAIL: output setup +9.4 ps at ``scan_out[22]``, hold
       -0.28 ps at FF in both modes at 4 ends, ``u_axi_regs.table_wdata[2]`` to
       ``u_group_table.access_wdata_q[2]``
   * - 091
     - whole slice sign-off of run 090's build
     - 
     - SIGNOFF FAIL: 25 checks passed; parasitics failed (206 of 14,695 loaded nets with no or
       partial parasitics, the output ports' nets), and power and ir could not run: ``instance
       port_buffer_bist_fail\[0\]:Y not found``. The output buffers were named after the port bit
       with its brackets, which the parasitics read as a bus index.
   * - 093
     - output buffers named with the bit as a suffix (``port_buffer_bist_fail_0``)
     - 740 (groups as run 090), 64
     - parasitics now pass at both levels (3 of 3) and the slice's power check runs; slice slack and
       electrical pass; top FAIL: output setup -0.31 ps at ``scan_out[22]`` (1 of 711 ends) and
       the same hold miss as run 090

Run 091's other checks passed: lock, size, structure, design, lvs, slack, electrical, corners,
grid, rtl, equiv, crossings, routing, exceptions, clocks, constrained, sdc, macros, placement, bench,
coverage, gatesim, drc, mutants and goals. The top's whole run of the same build was stopped once
the cause was known.

Counts are by ``make count-hold-buffers``, and the groups by ``make hold-buffer-groups``, which
traces each hold buffer backward to its source and forward to its ends in the routed netlist.
Counts of runs 085 to 087 come from an earlier form of the grouping that did not survive the machine
stop.

The last two misses (runs 094 and 095)
======================================

Run 094 laid both levels out again from ``cab5874`` after a machine stop had emptied the build
folder. The layouts came out byte for byte as run 093's, and so did the sign-off's slack (the same
three misses). Both misses were then timed in the router's own timer on the routed top, once with
the router's extraction and once with the sign-off's SPEF of the same layout, one corner loaded.

- Hold. The four table access ends read +2.5 ps on the router's SPEF and -0.5 ps on the sign-off's.
  Of the 6,053 hold ends compared, 17 read under 5 ps on the sign-off's parasitics. 16 of them are
  on the crossing from ``cfg_clk`` to ``core_clk`` into the group table's access registers and read
  2.2 to 4.0 ps better in the flow. The 17th, ``u_counters.counts[59]`` at its scan input, reads
  0.3 ps worse. The median end differs by 0.6 ps. The router's extraction puts 12% more capacitance
  on the AXI registers' leaf net (8.77 fF against 7.85 fF on ``clknet_leaf_6_cfg_clk_out``), so the
  flow sees the launch late. That one net was compared.
- Setup. The flow read ``scan_out[22]`` at -56.7 ps at global route and -27.8 ps after the ECO,
  where the sign-off read -0.31 ps. The port budget's reference register and its arrival agree, but
  the router's timer counts the reference register's early arrival, like OpenSTA alone (Integration
  notes, section Results), so it reads every output budget some 28 to 38 ps short. The repair took
  the miss for out of reach and left it. 53 ps of the 174 ps that the path spends at the top were
  the port buffer, a BUFx4 of RVT that no repair may touch.

Run 095 made two changes. The setup repair at global route may size the output buffers that stand
beside a gate, and the flow alone times the crossing from ``cfg_clk`` to ``core_clk`` with 12 ps of
hold uncertainty in place of the SDC's 8 ps (H2 and H6 in the plan, section Hold buffers of the
top). Only ``scan_out[22]``'s buffer stands beside a gate, and the repair made it a BUFx6f of SLVT.
``signoff run signoff/aqaba_agg.toml --only slack,electrical,parasitics``: 36 of 36 slack items
passed at setup +27.0 ps (``scan_out[14]``, output budget) and hold +3.5 ps. ``scan_out[22]`` reads
+34.1 ps. The hold repair added 12 buffers at the table access registers, 756 in all.

.. list-table::
   :header-rows: 1

   * - run
     - top hold buffers
     - setup at SS
     - hold at FF
   * - 093
     - 740
     - -0.31 ps (``scan_out[22]``)
     - -0.28 ps (table access)
   * - 095
     - 756
     - +27.0 ps (``scan_out[14]``)
     - +3.5 ps

The slice's layout did not change.

Sign-off record and rehearsal (runs 096 and 097)
================================================

Run 096 signed off run 095's layouts whole, one level at a time, with ``--record``: the slice SIGNOFF
PASS with 28 checks in 8 minutes, the top SIGNOFF PASS with 29 checks in 17 minutes (``record`` not
applicable when recording). ``runs/signoff.csv`` holds their figures. Run 097 rehearsed the metal-only
fix on the same layouts (``make rehearse-metal-fix``): frozen 3 of 3 and routing 6 of 6 at both
levels, as in run 085.

The release runs (runs 098 and 099)
===================================

Run 098 was ``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` from a clean clone of ``91361fb``
beside the locked limits, with an empty build folder. Its layouts are byte for byte those of run 095
(DEF and GDS of both levels). Both levels ended SIGNOFF PASS (slice 29 checks, top 30, the lock and
record checks among them), and ``check-routed``, ``scan-sim-final``, ``netlist-reset``,
``netlist-isolation`` and ``netlist-bist`` passed. ``flat-compare`` failed::

    flat_compare: 1 pairs differ by more than 2.0 ps without a reason, or lack a sign-off figure:
      ss_func u_slice1/u_pipe.s3_slot[0]$_DFFE_PP_/D

The endpoint read +32.4 ps in the flat run on the router's parasitics and +45.9 ps in the slice's
sign-off, but the flat run on the sign-off's parasitics writes only its own 60 worst ends a set, and
this one was not among them, so the pair had no figure of that run. The second flat run now also
times every endpoint of the first run's lists (``c18c8c2``). Its first form failed as it should when
a name could not be found (``named endpoint scan_out[21] not found``, since a port's brackets must
not be escaped, exit 1). On run 095's layouts and run 096's sign-off folders it then passed: 88 pairs,
none unexplained, and the endpoint read +45.9 ps on the sign-off's parasitics (-13.5 ps by
extraction).

Run 099 is the release run of ``c18c8c2``, the same command from a fresh clean clone beside the
locked limits with an empty build folder, in 58 minutes. The layouts are again byte for byte run
095's. Every step passed::

    pass  agg_slice: SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  aqaba_agg: SIGNOFF PASS aqaba_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  check-routed
    pass  flat-compare
    pass  scan-sim-final
    pass  netlist-reset
    pass  netlist-isolation
    pass  netlist-bist

The top's figures line::

    figures: ... power_mw=167.76 period_ns=0.909 setup_slack_ns=0.026997 hold_slack_ns=0.003544 ...

and its DRC::

    PASS  drc          3 of 3 items passed, 1585 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others

The flat timing read +27.6 ps of setup and +2.4 ps of hold on the layout's own parasitics, and +37.9
ps and +3.5 ps on the sign-off's. ``flat-compare`` set 88 pairs side by side with none unexplained.
``check-routed``: spares 232 (1.62%) in the slice and 536 (1.95%) at the top, 29 and 67 of each
kind; SLVT 1.1% (151 of 14,337) and 4.0% (1,095 of 27,513); slice utilization 53.3%.

Hand-off, counts and rehearsal on the release checkout (run 100)
================================================================

On run 099's checkout: ``make handoff`` ran no layout stage and wrote every view with both spare
lists, and its SDC checks found no unconstrained endpoint at any corner in either mode. Timed alone
from the hand-off SDC in the router's timer, the top reads -15.1 ps of setup at SS in func mode,
where the sign-off reads +27.0 ps. The flow's own final report of the same layout reads
``scan_out[14]`` at -9.0 ps, an output budget counted from the reference register's early arrival
(run 094). The hand-off check reports no path, so its worst end was not read. The release 1.3 figure
of the same check was +6.7 ps against +52.8 ps. This
is information, not a check of the release. ``make count-hold-buffers``: 756 at the top and 64 in the
slice; ``make hold-buffer-groups``: bus inputs 579, contributions 135, table access 23, scan hops 11,
others 7, completion data 1. ``make rehearse-metal-fix``: frozen 3 of 3 and routing 6 of 6 at both
levels.

After the release, the hold allowance's comment in the top's routing script was corrected (16 ends
and 2.2 to 4.0 ps, where it said 17 and 3.4). The top was laid out again from routing with it, and
its DEF, GDS, netlist, SPEF, Liberty views and abstract came out byte for byte as run 099's. The bench runs were made on run 098's checkout, whose RTL and bench are the same: ``make
sim`` and ``make sim-4state`` 13 of 13 each at period 0.909 (latency 13 cycles, 1000 per thousand),
and ``make sim-ingress`` 4 of 4.

Excerpts of run 093's sign-off reports
======================================

The top, ``signoff run signoff/aqaba_agg.toml --only slack,electrical,parasitics``::

    PASS  electrical   13 of 13 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 94 s
    FAIL  slack        33 of 36 items passed, 94 s
            fail output_setup/func/SS: -0.00031 ns (at least 0), u_slice3/scan_out[2] to scan_out[22]; 1 of 711 endpoints miss, by 0.00031 ns in all
            fail hold/func/FF: -0.000284 ns (at least 0), u_axi_regs.table_wdata[2]$_DFFE_PP_/QN to u_group_table.access_wdata_q[2]$_DFFE_PP_/D; 4 of 13807 endpoints miss, by 0.000727 ns in all
            fail hold/shift/FF: -0.000284 ns (at least 0), u_axi_regs.table_wdata[2]$_DFFE_PP_/QN to u_group_table.access_wdata_q[2]$_DFFE_PP_/D; 4 of 13798 endpoints miss, by 0.000727 ns in all

The slice, ``signoff run signoff/agg_slice.toml --only slack,electrical,parasitics,power``::

    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  slack        36 of 36 items passed, 50 s
    PASS  power        3 of 3 items passed, 186 s
    figures: power_mw=31.524 period_ns=0.909 setup_slack_ns=0.037875 hold_slack_ns=0.006449

The three misses stood in ``signoff/pending`` until run 095 closed them.

``make hold-buffer-groups`` on bad inputs: run 093's top netlist without its hold buffers ends
``FAIL hold groups: no hold buffer in the netlist`` (exit 1), and the same netlist with the inputs of
its BUFx2 hold buffers moved to an undriven net ends ``FAIL hold groups: 4 hold buffers not traced,
such as ['hold838', 'hold839', 'hold840', 'hold841']`` (exit 1).

=======================
080 onwards Release 1.4
=======================

Release 1.4 is the next all-layer spin of the 1.1 GHz grade: spare cells at both levels for later
metal-only fixes, and the top's hold buffers cut at their cause. The plan is in the specification,
sections Spare cells and Hold buffers of the top, and its review in the review table (T1 to T11).
Release 1.4 is not yet made: the runs below are development builds, and no release run has been
made. The build folder of runs 080 to 087 did not survive a machine stop; runs 088 onwards were laid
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
39.69 20.25 MX ... new at 39.744``. Setup and hold were unchanged. The rehearsal has not yet been
run on the release layout.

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

What is left
============

The top's ``scan_out[22]`` path runs from ``u_slice3/scan_out[2]`` (the slice's last scan register,
about 377 ps from the clock to the slice's pin) through the scan-out clamp's AND2 and OA21 and the
repair's inverters to the port, against the output budget of 500 ps counted from the reference
register. Its slack moved from +33.5 ps (run 088) to +9.4 ps (run 090) and -0.31 ps (run 093) with
changes that did not touch the clamp, so the repair does not hold it: the flow's setup margin at
global route (5 ps) lies below the target's 20 ps. The hold miss of -0.28 ps at the group table's
access register lies inside the flow's margin of 2 ps, so the flow's reading differs from the
sign-off's there. Neither is fixed yet.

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

The three misses stand in ``signoff/pending``. The layout pictures in ``doc/`` are drawn from run
093's final databases by ``make layout-pictures``.

``make hold-buffer-groups`` on bad inputs: run 093's top netlist without its hold buffers ends
``FAIL hold groups: no hold buffer in the netlist`` (exit 1), and the same netlist with the inputs of
its BUFx2 hold buffers moved to an undriven net ends ``FAIL hold groups: 4 hold buffers not traced,
such as ['hold838', 'hold839', 'hold840', 'hold841']`` (exit 1).

=======================
101 onwards Release 1.5
=======================

Release 1.5 is a metal-only change of release 1.4's top: lanes 2 and 3 hold the upper four bits of
their table address while no contribution arrives, a part of review finding S3 made with release
1.4's spare cells. The plan is in the specification, section Metal-only change of release 1.5, and
the hand-off constraints in section Port budgets in the hand-off SDC. The review findings of release
1.4 that this release answers are at the end.

Routing the change (runs 101 and 102)
=====================================

The first layouts of the change used the router's own incremental route on the routed top, as the
ECO stage of the flow does: ``global_route -start_incremental``, the edits, the changed nets' wires
destroyed, ``global_route -end_incremental`` and ``detailed_route``. The router routed the changed
nets without a fault, but a comparison of the DEFs found eight nets that the change did not touch
with new wiring (``_05944_``, ``_11396_``, ``_17252_``, ``_17352_``, ``_17449_``, ``net41915``,
``net41927``, ``net41932``), and 23 changed nets with wires on M5 to M7 (run 101). Its detailed router
loads the wires already in the design and moves them to make way. Restricting the detailed route to
M4 stopped it (DRT-0073) at 517 ports whose pins lie above M4.

The changed nets are therefore routed in a session of their own, in which every other net's wiring
is special wiring, fixed metal that the router cannot move (run 102).

- Cutting the branches of every net that lost a pin left M2 pieces under the minimum area on two
  nets (``_17506_``, ``_11389_``), so only nets with wiring above M4 are cut, and the others are
  routed again in full on M2 to M4.
- Three end-of-line faults on M2 stayed after 48 rounds at an AO331 whose A1 and B1 had shared a net
  and now sat on two (``_30848_``). The generator now moves such a pin pair together.
- Routed so, the whole change touched 53 nets and the router left no fault. No net's wires or vias
  changed on M5 and above, and every cell kept its place.

Timing of the whole change (runs 103 to 107)
============================================

Each run laid out the whole change (eight address bits in every lane) and ran the top's finish. The
figures are the router's extraction timed by the router at SS in func mode, and two runs were
signed off with ``--only timing``.

.. list-table::
   :header-rows: 1

   * - run
     - spares in each lane
     - worst setup at the held registers (ps), lanes 0 to 3
   * - 103
     - NAND2 (``in_valid & in_ready``), AO21, inverter
     - -136.5, -59.3, -96.9, -24.7
   * - 104
     - AO21, inverter, AO22, XNOR2 as inverter
     - -245.7, -103.8, -191.9, -182.6
   * - 105
     - AO21, AO22, BUFx4, inverter
     - -26.0, -11.8, -18.5, +28.4
   * - 106
     - as 105, with ``in_valid`` from the port's own net and branches on nets above M4
     - +5.2, +25.1, +22.0, +28.5
   * - 107
     - as 105, every ``in_valid`` behind its port buffer (``make change-trial``)
     - -28.3, -13.6, -15.4, -3.3
   * - 108
     - as 107, the upper four address bits only
     - -16.2, 0.0, +25.2, +28.6

In run 103 an AO21x1 drove the hold net's 7 pins with a 169 ps slew, and in run 104 the AO22 drove
21 pins alone (331 ps slew). Behind a BUFx4 the AO22 drives two cells, and ``in_valid`` reaches the
register's gate through two spares. The sign-off of run 106's layout read +12.9 ps at lane 0, and its
electrical check failed::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: in0_valid, in1_valid, in2_valid, in3_valid

The sign-off of run 107's layout passed the electrical check and failed the slack::

    fail setup/func/SS: -0.026444 ns (at least 0), in0_valid to g_lane[0].u_ingress.skid_main[45]$_DFFE_PP_/D; 16 of 13822 endpoints miss, by 0.1644 ns in all

The port buffers of all four lanes stand at y 195.5 to 196.3 um, beside ``spare_29``, and the next
clusters with the cells a lane needs lie about 40 um away (``spare_24``, ``spare_28``, ``spare_33``).
In run 105 ``in_valid`` leaves lane 0's port buffer at 961 ps, and the AO22 (66 ps), the BUFx4 (67
ps), the register's AO332 (83 ps) and a hold cell (33 ps) bring it to 1,210 ps against 1,184 ps.

Release 1.5's change (run 110)
==============================

The largest part that met +20 ps in these runs was the upper four bits of lanes 2 and 3, which the
RTL now holds (``HELD_ADDRESS_BITS`` of 4 in those lanes). ``make final`` laid out release 1.4's base
byte for byte: the synthesis of ``rtl/release-1.4``'s sources gave release 1.4's netlists, and the
routed DEF, GDS, netlist, SPEF and database of both levels had release 1.4's sha256. The change stage
then used six spares and moved 24 pins:

.. code-block:: text

    spare pins connected 20
    pins moved 24
    nets created 6 lane2_address_hold_n lane2_address_hold_root lane2_hold_open lane3_address_hold_n lane3_address_hold_root lane3_hold_open
    nets cut 0
    nets routed again 12 _17252_ _17253_ _17337_ net47448 net47717 net47718 net47719 port_net1330 spare_29_tielo0 spare_29_tielo1 spare_33_tielo0 spare_33_tielo1
    nets with a new branch 4 _17338_ net41939 net46404 net46405

The flow timed the held registers at +25.1 ps (lane 2) and +28.6 ps (lane 3), with the top's worst
setup at -9.0 ps on ``scan_out[14]`` as in release 1.4 (the flow's reading of the output budgets,
see the specification). The router's check and the antenna check found nothing, and the sign-off's
frozen check passed 17 of 17 items.

The whole sign-off of that layout (run 110, without the release bars) passed 30 checks and failed
``levels`` alone, because the slice's last signed report was older than the RTL change; the release
run signs the slice off again first. It read +26.2 ps at ``g_lane[2].u_ingress.skid_main[47]`` (now
the top's worst setup; release 1.4: +27.0 ps at ``scan_out[14]``) and +30.5 ps at lane 3's bit 45,
and ``equiv``, ``rtl``, ``gatesim``, ``frozen`` (17 of 17), ``routing``, ``lvs``, ``drc``, ``mutants``
and ``record`` passed. The flow's own final report reads the held registers 7 to 10 ps lower (+17.5
ps at lane 2's bit 47), since it counts the input budget from a later reference arrival.

The wiring script was seen stopping on two bad inputs: a cut of ``_17199_`` that would remove its
wiring above M4 (``the cut would remove 'M5 ( 121548 170512 ) RECT ( -12 15 12 28 )' above M4``) and
a kept pin that no wire reaches (``net47430: no wire lands on ['rebuffer47430/Y']``).

Hand-off SDC on release 1.4's files (run 109)
=============================================

The hand-off check of release 1.4 printed no path. Timed again from the hand-off files, with ten
worst paths at each corner:

- The sign-off counts a ``-max`` budget from the reference register's late arrival and a ``-min``
  budget from its early arrival. At the top in func mode at SS the register is
  ``u_counters.counts[61]``, and ``scan_out[14]``'s required time counts from 372.3 ps.
- OpenSTA on the old SDC read the top's setup at +26.4 ps, within 0.6 ps of the sign-off. The
  router read -15.1 ps: at the old reference register (``first_data[53]``, early 319.4 ps, late 374.1
  ps) it counted an output's setup from the early arrival plus 11.8 ps of common-path credit, and
  its hold from the late arrival less 38.3 ps. That put the top's outputs 16 to 43 ps short on
  ``core_clk`` and 26 ps short on ``bus_out``. Inputs read the same in all three timers.

With the new SDC (the arrival written into each budget, one file a corner):

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup: hand-off, sign-off (ps)
     - hold: hand-off, sign-off (ps)
     - result
   * - slice func SS
     - +23.5, +37.9
     - +17.9, +21.0
     - pass, each difference explained by extraction and the router's delay calculation
   * - slice func FF
     - +222.0, +222.3
     - +6.1, +6.4
     - pass
   * - top func SS
     - +27.8, +27.0
     - +11.8, +12.5
     - pass
   * - top func FF
     - +171.6, +169.2
     - +3.1, +3.5
     - pass
   * - top shift SS
     - +4587.5, +4596.0
     - +11.8, +12.5
     - failed at first: ``scan_lockup_0_165/D`` -14.9 ps, unexplained
   * - top shift FF
     - +4654.8, +4658.6
     - +3.1, +3.5
     - failed at first: the same latch, -6.7 ps

On identical inputs the router credits 24.4 ps of common clock path at the lockup latch and the
sign-off 37.2 ps. ``constraints/handoff_explained.txt`` now records both differences, and the check
accepts them while they stay within 1 ps. On the sign-off's own parasitics OpenSTA put all 1,964
setup and 1,730 hold paths at the top's ports within 2.9 ps of the sign-off. With the kit's clock-gate
view OpenSTA reads the shift mode's hold at -160.6 ps, since the gate's clock arc has a ``when``
condition; without it, +11.8 ps. The check times OpenSTA beside the router and judges the router.

Review findings of release 1.4 (run 111)
========================================

Slice setup, +63.1 ps in release 1.3 and +37.9 ps in release 1.4. Release 1.3's slice was built again
from ``2a06646``, and its DEF and GDS came out with the recorded sha256 and +63.075 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - path at func SS
     - release 1.3
     - release 1.4
   * - ``u_pipe.s2_word[55]`` to ``u_pipe.s3_slot[51]`` (1.3's worst)
     - +63.1 ps
     - +62.8 ps
   * - ``u_scanner.raw_word[88]`` to ``u_scanner.row_pointer[0][1]`` (1.4's worst)
     - +140.7 ps
     - +37.9 ps
   * - that path's launch and capture clock
     - 184.6 and 152.4 ps
     - 236.3 and 190.9 ps
   * - its data, clock pin to D
     - 692.2 ps, the first cells LVT (flop 80.5, FAx1 79.1, XOR2 47.9 ps)
     - 779.9 ps, the same cells RVT (102.8, 111.1, 68.3 ps)

Of the 102.8 ps lost on the scanner path, 87.7 ps is in its data, almost all in five cells that
stayed RVT, and 14.6 ps in clock skew. The logic placement is the same in both releases. The 29 spare
flops raise the tree's sinks from 2,940 to 2,969, and the tree builder then made three levels with 151
BUFx8 leaves (15.1 ps of skew) in place of four levels with 84 BUFx12f leaves (2.7 ps). The repairs
then settled elsewhere: at global route release 1.4 put 64 hold buffers against 156, and its setup
repair resized 383 cells (193 Vt changes) against 1,153 (598), so the scanner's cells stayed RVT.
Release 1.4's slice built again with one or two changes taken back:

.. list-table::
   :header-rows: 1

   * - slice
     - sign-off setup (ps)
   * - release 1.4 without the spare flops
     - +41.9
   * - release 1.4 with release 1.3's hold repair
     - +41.1
   * - release 1.4 with release 1.3's order of port buffers
     - +37.9
   * - without the spare flops, with release 1.3's hold repair
     - +54.6
   * - without the spare flops, with release 1.3's order of port buffers
     - +64.0

No single change holds the loss. The spare flops' tree together with the port buffers ahead of the
repair moved the router's repair to another state.

``cfg_clk`` leaf nets in the two extractions, on release 1.4's layout (``scripts/clock_net_caps.py``,
which was seen failing on a SPEF without one leaf net and on a garbled line):

.. list-table::
   :header-rows: 1

   * - tree
     - leaf nets
     - router's extraction, min, median, max (fF)
     - sign-off's (fF)
     - ratio, min, median, max
   * - ``cfg_clk``
     - 8
     - 0.366, 5.089, 8.851
     - 0.318, 4.229, 8.174
     - 1.083, 1.160, 1.298
   * - ``core_clk``
     - 165
     - 1.694, 6.122, 9.195
     - 1.534, 4.959, 8.591
     - 0.964, 1.233, 1.384

The table write data's 32 registers sit on six ``cfg_clk`` leaves, not one, and the capture side on
``core_clk`` reads 1.10 to 1.14 heavier in the router's extraction too, so the allowance's premise
(the launch side alone reads heavy) explains only part of the difference. The allowance is
unchanged.

A trial DRC draw with ``--seed 1`` on release 1.4's top failed::

    FAIL  drc          3 of 4 items passed, 1468 s
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (200.74, 233.18) in aqaba_agg, ...

The eight markers lie inside ``u_slice1`` at slice coordinates x 75.90 to 75.93 um and y 56.35 to
62.50 um, where VIA45 pads stand 34 nm from M4 shapes at the right edge of
``u_banks.g_bank[2].u_ram_lo``. The release's own draw did not hold that window, and the slice's own
draw held the window of the lowest marker and passed. Run 114 traces the cause (section DRC draws on
the release layout).

Idle-workload power (run 112)
=============================

``make power-idle-gain`` on run 110's build, where the routed top before the change is release 1.4's
layout byte for byte. The bench offers contributions on all four lanes with 0 to 7 idle cycles
before each and new random ``in_data`` in every idle cycle, and the window is 4,000 cycles from cycle
1,000, at TT on the typical parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - table address toggles at the table pins, lanes 0 to 3
     - 15,512; 15,630; 15,421; 15,606 (62,169)
     - 15,512; 15,630; 7,768; 7,901 (46,811)
   * - the top's cells and table macros in the power report
     - 27.0819 mW
     - 27.0514 mW
   * - the table address pins, outside the report
     - 0.2223 mW
     - 0.1674 mW
   * - the four slices
     - 62.5648 mW
     - 62.5648 mW

Release run (run 113)
=====================

``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` on a clean clone of ``5efa5c9`` beside the
locked limits, with an empty build folder, in 70 minutes. The slice and the base top came out byte
for byte as release 1.4's (run 099: DEF, GDS, netlist, SPEF, Liberty and LEF of both levels), and the
changed top byte for byte as run 110's.

.. code-block:: text

    pass  agg_slice: SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  aqaba_agg: SIGNOFF PASS aqaba_agg: 31 passed; not applicable: antenna, rebuilt, faults
    pass  check-routed
    pass  flat-compare
    pass  scan-sim-final
    pass  netlist-reset
    pass  netlist-isolation
    pass  netlist-bist
    pass  power-idle-gain

Excerpts of the top's report (``build/signoff/aqaba_agg/report.json``, items as written):

.. code-block:: text

    slack   setup/func/SS         0.026216 ns (at least 0), in2_valid to g_lane[2].u_ingress.skid_main[47]$_DFFE_PP_/D
    slack   output_setup/func/SS  0.027186 ns (at least 0), u_slice1/scan_out[2] to scan_out[14]
    slack   hold/func/FF          0.003687 ns (at least 0), in2_data[22] to g_lane[2].u_ingress.skid_main[22]$_DFFE_PP_/D
    slack   hold/shift/FF         0.003687 ns (at least 0), in2_data[22] to g_lane[2].u_ingress.skid_main[22]$_DFFE_PP_/D
    frozen  base_layers, ports, pins, pin_order, outline, clock_tree, layer/M5 to layer/M9, layer/V4 to layer/V9: 0 changes each
    PASS  drc          3 of 3 items passed, 1911 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others
    SIGNOFF PASS aqaba_agg: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS in func mode
     - +37.9 ps (``u_scanner.row_pointer[0][1]``)
     - +26.2 ps (``g_lane[2].u_ingress.skid_main[47]`` from ``in2_valid``); ``scan_out[14]`` +27.2 ps
   * - hold at FF
     - +6.4 ps
     - +3.7 ps (``g_lane[2].u_ingress.skid_main[22]`` from ``in2_data[22]``)
   * - frozen
     - not applicable
     - 17 of 17 items; cells added, removed, resized and moved 0; ``nets_rerouted`` 22
   * - power at the workload
     - 31.52 mW
     - 167.78 mW, the top's own 41.69 mW
   * - static drop
     - VDD_AGG 0.26%, VSS 0.21%
     - VDD 1.11%, VDD_AGG 0.78%, VSS 0.94%
   * - coverage, mutants
     - 99.5% and 99.4%; 93.3% (80% of control mutants)
     - 99.4% and 98.8%; 93.3% (95%)
   * - synthesized cells
     - 12,525
     - 19,633 (the new RTL, which ``equiv`` resynthesizes)
   * - drc
     - 0 in 36 of 96 windows
     - 0 in 120 of 600 windows

The project's checks of that run:

- ``make check-routed``: floorplan, SLVT share 4.0% at the top and 1.1% in the slice, 536 spares
  at the top (6 used: ``spare_29_ao21``, ``spare_29_buf``, ``spare_29_mux``, ``spare_33_ao21``,
  ``spare_33_buf``, ``spare_33_mux``), and the spread over the unused ones: every kind within
  21.1 um of every row site but BUFx4, AO21 and AO22, which leave 81, 87 and 91 row stretches beyond
  25 um, up to 43.6, 44.3 and 44.8 um at (123.8, 196.42) um, beside the used cluster 29; each is
  listed in the check's log. Flat timing on the layout's own parasitics: setup +24.6 ps at SS in
  func mode, hold +2.4 ps at FF.
- ``make flat-compare``: flat timing on the sign-off's parasitics reads +26.2 ps of setup and +3.7
  ps of hold, and every pair of figures agrees or is explained by the extraction.
- ``make scan-sim-final``: 4 chains in the slice and 24 at the top shifted through.
- ``make netlist-reset``, ``make netlist-isolation`` (release 143 cycles after power-good) and
  ``make netlist-bist`` (36 of 36 macros, an injected stuck bit found in its macro) on the changed
  netlist.
- ``make power-idle-gain``: as run 112, to the last digit (table address toggles 62,169 and 46,811;
  27.0819 and 27.0514 mW; address pins 0.2223 and 0.1674 mW).

On the release checkout (run 114)
=================================

On the checkout and build of run 113:

- ``make handoff`` passed and wrote both levels' views, SDC a mode and corner, and spare lists; the
  top's list marks the six used spares and counts 530 free. Judged points (router, SS and FF):

  .. list-table::
     :header-rows: 1

     * - level, mode, corner
       - setup: hand-off, sign-off (ps)
       - hold: hand-off, sign-off (ps)
     * - slice func SS
       - +23.5, +37.9 (each difference explained by extraction and the router's delay calculation)
       - +17.9, +21.0
     * - slice func FF
       - +222.0, +222.3
       - +6.1, +6.4
     * - top func SS
       - +24.6, +26.2
       - +11.8, +12.5
     * - top func FF
       - +171.6, +169.3
       - +3.1, +3.7
     * - top shift SS
       - +4587.5, +4596.0 (the lockup latch, as recorded)
       - +11.8, +12.5
     * - top shift FF
       - +4654.8, +4658.6 (the lockup latch, as recorded)
       - +3.1, +3.7

  The top's ten worst setup ends at SS in func mode are the held bits of lanes 2 and 3, within 2.5 ps
  of the sign-off, and ``scan_out[14]`` and ``scan_out[22]``. ``scan_out[22]`` reads 5.7 ps kinder
  (+40.0 against +34.3 ps) and is listed as not explained; on the sign-off's parasitics it reads
  3.2 ps kinder, inside the 5 ps rule, and the worst end is within 3 ps, so the point passes. At TT,
  which is shown and not judged, shift mode's setup lists the lockup latch as not explained, since
  ``constraints/handoff_explained.txt`` records its difference at SS and FF only.
- ``make handoff-check-bad`` failed as written in ``5efa5c9``: the check failed each wrong SDC that
  it reached, but the target expected the looser output budgets to fail on ``scan_out[14]`` (release
  1.4's worst end), and on release 1.5 the worst end is a held bit, so they fail by the kindness rule
  (711 port paths more than 5 ps kinder). The target's expected patterns also lost everything after
  a colon. The patterns now name the failing comparison and carry no colon; the run with them is
  below.
- ``make count-hold-buffers``: 756 at the top and 64 in the slice, and ``make hold-buffer-groups``
  the same groups as release 1.4 (bus inputs 579, contributions 135, table access 23, scan hops 11,
  others 7, completion data 1).
- ``make handoff-check-bad`` with those patterns (``063f399``) on the same build passed: the tighter
  output budgets fail on ``scan_out[14]`` (-12.2 ps, negative), the looser output budgets and the
  looser input budgets by the kindness rule, and the SS file read at FF on the router's hold.
- ``make rehearse-metal-fix``: on a copy of each routed level, a scan hop through the NAND2 and
  inverter of one cluster (``spare_10`` in the slice, ``spare_22`` at the top, which the change left
  free); ``frozen`` (3 of 3) and ``routing`` (6 of 6) pass at both levels.
- ``make sim`` (13 of 13 runs), ``make sim-4state`` (13 of 13) and ``make sim-ingress`` (4 of 4
  seeds, each 500,000 cycles) pass on the release's RTL and the locked bench.

DRC draws on the release layout (run 114)
=========================================

The top's ``drc`` alone with four more draws, each with its own ``--out``, on run 110's changed
layout, which release run 113 rebuilt byte for byte (``signoff run signoff/aqaba_agg.toml --only drc
--seed N -j 3``). ``scripts/drc_windows.py`` maps each draw's windows on the die's 24 by 25 grid, and
takes the boxes of the change's nets from the change stage's routed DEF (``change_route.def``, the
18 changed nets and the four branches' new wiring, which that DEF holds as ``change_branch_0`` to
``3``). Given the branch nets' own names, the script stopped (``no wiring found for _17338_, net41939,
net46404, net46405``):

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows not in the draws above
   * - release run 113 (no seed given)
     - pass, 0 violations
     - 120 of 120
   * - ``--seed 1``
     - FAIL, rule M4.S.2, 8 markers in ``u_slice1``
     - 44
   * - ``--seed 2``
     - FAIL, rule M4.S.2, 18 markers in ``u_slice2`` and ``u_slice0``
     - 32
   * - ``--seed 3``
     - pass, 0 violations
     - 21
   * - ``--seed 4``
     - pass, 0 violations
     - 27

The failing draws' lines::

    FAIL  drc          3 of 4 items passed, 2010 s
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (200.74, 233.18) in aqaba_agg, (200.78, 233.18) in aqaba_agg, (200.74, 233.95) in aqaba_agg and 5 more; stock blocks have none
    FAIL  drc          3 of 4 items passed, 2113 s
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (75.90, 28.96) in aqaba_agg, (75.93, 28.96) in aqaba_agg, (75.90, 26.65) in aqaba_agg and 15 more; stock blocks have none

The five draws checked 244 distinct windows of 600. The windows that the change's 22 nets cross were
all checked but two of the six under ``port_net1330`` (``in2_valid`` behind its port buffer, up to
the AO22 of lane 2), so 21 of 22 boxes are covered in full and that one in 70.5% of its area. No
marker lies near the change.

Every M4.S.2 marker lies inside a slice, at slice coordinates x 75.896 to 75.930 um: the pin edge of
``u_banks.g_bank[2].u_ram_lo``, which stands mirrored (FN) at x 67.594 to 75.954 um. The kit's
register file has its signal pins on M4 at its edge and its supply pins as M4 stripes that stop 24
nm short of that edge, at the same heights (``raddr_in[6]`` at 20.016 to 20.040 um inside the VSS
stripe at 19.968 to 20.064 um). The slice's M5 VSS strap at x 75.84 to 75.96 um crosses that edge,
and the grid drops a VIA45 onto each VSS stripe under it (44 at x 75.873 um). Its M4 pad ends at
75.896 um, 34 nm from the router's M4 wire into the signal pin at the same height, which starts at
75.930 um; the rule asks 40 nm. 15 of the 44 vias have a signal pin at their height (``rdata_out[0]``,
``[16]``, ``[32]``, ``[48]``, ``wdata_in[3]``, ``[19]``, ``[35]``, ``[51]``, ``raddr_in[6]``,
``waddr_in[2]``, ``wmask_in[14]``, ``[30]``, ``[46]``, ``[62]``, ``ren_in``), so each slice copy
holds 15 such places; the two failing draws found 13 of the 60. The other register files' pin edges
have no strap over them. In the slice's GDS the register file is an empty cell; the slice's own
sign-off draws it from its LEF pins, and its draw that held one of these places reported nothing,
while the top's reads the empty cell and judges the via against the wire.

The violation is in the slice, which release 1.5 may not change. It is open for the next all-layer
spin, whose grid must keep its straps' vias off the register files' pin edges (or the straps off
those edges).

Sign-off record (run 115)
=========================

``runs/signoff.csv`` still held release 1.4's figures of the top, which the release run's ``record``
check accepted within its 2% (of the period, for a slack). On run 113's build, ``signoff run
signoff/aqaba_agg.toml --only slack,power,size,structure,design,routing,placement,equiv --record``
passed its eight checks and renewed the top's figures: setup 0.026216 ns (was 0.026997), hold
0.003687 ns (0.003544), power 167.783 mW (167.76), 19,633 synthesized cells (19,528) and 444,315 um
of wire (444,172). The slice's rows are unchanged. The hand-off's copy of the file in run 114 was
the old one; ``make handoff`` copies the renewed file.

The miss as a pending row (run 116)
===================================

With a row ``aqaba_agg:drc:rule/M4.S.2`` and the figures above in ``signoff/pending``, the top's
``drc`` on run 113's build was run twice, each with its own ``--out``. The draw with ``--seed 2``
read ``OPEN`` (18 markers, the row's reason shown). The draw without a seed, the one that the
release run makes, failed::

    FAIL  drc          3 of 4 items passed, 1155 s
            fail pending/rule/M4.S.2: nothing fails under the pending row aqaba_agg:drc:rule/M4.S.2: remove the row

A row would therefore fail every whole sign-off whose draw misses those windows, the release run's
included, so it is not kept. ``signoff/pending`` stays empty, and the miss stands in the README's
open items and in the integration notes with its figures and cause.

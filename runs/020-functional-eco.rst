=====================================================
045 to 049 Release 1.0 rebuilt and the functional ECO
=====================================================

Release 1.0 rebuilt (runs 045 and 046)
======================================

``make final THREADS=6`` in a clean checkout of ``83fcebf`` (run 045) gave both levels' routed views
with the sha256 of the release run:

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - top DEF
     - ``37af3ac505b5f520ee23666d31a1cc0aa8327ebe7af5c02211e8f7829053cca0``
   * - top GDS
     - ``ae8e31a2174ad2d939fdfc3d6f0f235636fb14b21a60df85dd613153522a166e``
   * - slice DEF
     - ``a78db076dac0e43d491dfc4df3bbae2b5c3b4943f335ff38bce797f833dbe6b6``
   * - slice GDS
     - ``42319e16a37abc3bc79f49fe3d7b864d1f800f3bf54925b07ab4f53071b32a8a``

The top's layout then moved to release 1.0's own netlist, synthesized from ``rtl/release-1.0`` in
place of the changed file (run 046). That netlist has the same bytes as the release's synthesis
(sha256 ``68e65b59...``), and the top rebuilt through the new rules came out with the four sums
above. They are committed in ``flow/aqaba_agg/release-1.0.sha256``, and ``make check-release-start``,
which the ECO stage needs, fails on a rebuild that differs::

    aqaba_agg/6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    the rebuilt start is not release 1.0's layout

(seen with one digit of the recorded sum changed).

Patch (run 047)
===============

The core side's copy of AGE_LIMIT gained a reset (``agg_age_timer``). Synthesis of the changed RTL
gave 19,916 cells against release 1.0's 18,986, and 5,438 of the 15,021 endpoints differ in
structure between the two netlists, so the timing-driven synthesis rebuilt far more than the
changed registers. The patch is therefore taken for the named registers only
(``u_age_timer.age_limit_core*``): the cones of their eight data pins, 19 cells down to ten
registers' QN pins (AGE_LIMIT's eight bits and the two stages of the core reset delay)::

    eco_cell eco11_1 NAND2x1_ASAP7_75t_SL {A n1 B n2 Y n11}
    eco_cell eco11_2 INVx8_ASAP7_75t_L {A n11 Y n12}
    eco_cell eco11_3 AND2x2_ASAP7_75t_R {A n10 B n12 Y n13}

``make check-eco-patch`` regenerates the patch from both netlists and fails when the committed one
differs (seen with one cell's gate changed by hand). It runs in CI.

ECO on the routed top (run 047)
===============================

The stage added the 19 cells, moved the eight data pins to them and removed what then drove
nothing: release 1.0's 45 hold buffers on the old data paths (``hold880`` to ``hold4670``). The
inverters in front of those chains stay, since they drive other logic. The new cells were legalized
with every other cell locked (largest move 1.2 um), and the nets whose pins changed were routed
again: the 8 AGE_LIMIT nets, the 2 reset-delay nets, the 8 old data nets and the 19 new ones. The
ECO's repair stage found nothing to mend (hold +10.5 ps before it), and the finish stage gave setup
+74.9 ps and hold +10.5 ps on the extracted wires (release 1.0: +77.7 and +12.4 at sign-off).

A comparison of the start and ECO DEFs gives 18 nets changed, 19 added and 45 removed, and no other
net's wiring and no start cell's place changed. The sign-off's figure ``nets_rerouted`` is 82, since
it counts the 45 removed nets too. The stage ran twice and gave the same DEF.

The release 1.0 hold buffers are listed in ``[frozen] except`` with their reason, and the sign-off's
``--only logic`` then passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - 6 of 6: pins, pin order, outline, clock tree unchanged; placement with the 45 listed removals;
       cells_added 19, cells_removed 45, cells_resized 0, cells_moved 0, nets_rerouted 82
   * - ``equiv``
     - pass, the ECO'd netlist against the synthesis of the current RTL
   * - ``rtl``
     - pass
   * - ``structure``, ``crossings``, ``size``
     - pass (synth_cells 19,916)

``--only timing`` passed too (slack 36 of 36, electrical 13 of 13). The new paths from the AGE_LIMIT
register to its copy are now the top's worst hold paths: +10.5 ps at FF on ``age_limit_core[0]``
against release 1.0's worst of +12.1 ps elsewhere, since their hold buffers went with the old paths.

Four-state netlist runs (run 047)
=================================

``netlist-reset-top`` again requires the slices' ``age_limit`` known from the release of the reset
pins. On release 1.0's netlist it fails, as it should::

    FAIL at 20.750 ns: unknown slice-facing signals after release: u_slice0 age_limit u_slice1 age_limit u_slice2 age_limit u_slice3 age_limit
    FATAL: tests/common/agg_bench.svh:141: 8 checks failed

and on the ECO'd netlist it passes (``NETLIST PASS``, 418 cycles).

The router's four M3 spacings (run 048)
=======================================

Release 1.0's final ``final_drc.rpt`` and the ECO's hold the same four markers, one at
``bist_fail[5]`` of each slice::

    violation type: Metal Spacing
        srcs: net:_07127_ inst:u_slice2
        bbox = (78.8370, 75.2930) - (78.8400, 75.3300) on Layer M3

The pin is an 18 nm M3 pin at the slice's north edge (x 78.840 to 78.858 in the slice). The merged
abstract covers it with its M3 obstruction, and the two strips the writer grew at that edge from
the slice's VSS via stack end at x 78.837. Split into rectangles, the obstruction holds one from the
pin's edge through the whole slice height whose right edge lies 3 nm from the pin, against the
0.018 um M3 spacing. The router's checker takes the pin and the top's wire on it together against
that rectangle. No real metal is that close: the nearest M3 in the slice is 54 nm away, and the
routed top against an as-drawn abstract shows no violation. The sign-off's routing check passes
(6 of 6) with the markers in place.

Nothing on the top's side clears them. Rerouting the four nets, with or without vias in the pin,
an M3 blockage before the pin, or a via from M4 inside the pin left the marker or traded it for M4
and M5 spacings. The pin is one minimum track wide, M2 and M5 are covered by the slice's
obstructions, and M4 has only a 48 nm strip at the edge. A scratch abstract with the two strips
grown to x 78.876 cleared all four, and the sign-off's routing check still passed 6 of 6 on it, but
that is a change to the slice's abstract and a new top layout against it. The markers stay a listed
miss of release 1.1 with that cause.

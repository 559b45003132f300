# aqaba-agg

aqaba-agg is the in-network reduction slot engine of a collective switch. It takes contributions on
four 48-bit valid/ready streams, looks up each group's slot window in one of four copies of a
1,024-group table, steers each contribution by slot to one of four identical slices, and posts a
96-bit completion when a slot has heard from every member of its group. A slice is a pipelined
read-modify-write over 512 slots in eight 1R1W macros, with SEC-DED, same-slot forwarding and a
scanner that ages out abandoned slots. The design is built in ASAP7 for 1.0 GHz. The four slices
are hardened partitions on the switchable rail VDD_AGG; the top, its tables and a passing 544-bit bus
stay on VDD.

![The routed top: four slices in two rows, the tables in the spine between them](doc/aqaba_agg_routed.png)

![The routed slice: eight bank macros along the far edge, pins on the spine side](doc/agg_slice_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), and chip integration and the hand-off views are described
in [doc/integration.rst](doc/integration.rst). The review findings and the runs that cover them are
in [doc/design_review.rst](doc/design_review.rst), and the project's own checks after layout in
[doc/checks.rst](doc/checks.rst).

## Status

The design is not signed off. The slice is: its whole sign-off run ends `SIGNOFF PASS` with all 27
checks (run 018). The top is routed to GDS, and its whole run (run 019) passes 28 checks, timing in
both modes at every corner, equivalence, LVS, DRC in the windows it drew, routing, the grid, the
bench, coverage, mutants and the gate-level runs among them, and fails only on the static IR drop:
VDD 2.02%, VDD_AGG 3.31% and VSS 4.43% against the top's 1.6%. Every miss stands in
[signoff/pending](signoff/pending). The project's own checks after layout (flat timing, routed
targets, scan shift and the four-state runs of the final netlists) pass on the databases that runs
018 and 019 judged.

The RTL is frozen at commit `a64d1f2` (specification, section RTL freeze). From there on coverage
runs in CI, and any RTL change needs a reason from a report, a review row or a failing test. The
clock divider and the reset control changed after the freeze, because the divider ran the
configuration clock at the core rate during a core reset, which no timing mode covered.

Figures come from commit `385981f`: the bench runs (`make sim`), the runs of the run table
([runs/](runs/)), the whole sign-off runs of the slice (run 018) and the top (run 019), and the
project's own checks on the same databases ([doc/checks.rst](doc/checks.rst)).

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 3% setup uncertainty | 1.0 GHz, WNS >= 0 | slice +82.8 ps; top +45.4 ps; flat +43.5 ps | runs 018, 019; flat timing |
| hold with 8 ps uncertainty, at FF too | >= 0 | slice +5.2 ps; top +8.2 ps; flat +8.4 ps in both modes | runs 018, 019; flat timing |
| cfg_clk, bus_clk, scan shift | 500 MHz, 1.1 GHz, 100 MHz | both levels close in both modes | runs 018, 019 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` |
| SLVT share of cells | at most 28% per level | slice 0.6%, top 3.1% | `make check-routed` |
| slice aspect and utilization | 1.5:1 at 53% (routed) | 1.500:1 at 52.8% (113.02 x 75.33 um) | run 018, `make check-routed` |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | runs 018, 019, `make check-routed` |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top) | slice 0.38% on both rails at 60.8 mW; top VDD 2.02%, VDD_AGG 3.31%, VSS 4.43% at 282.7 mW (missed) | runs 018, 019 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good | `make netlist-isolation` |
| memory BIST of all 36 macros over AXI | passes on the final netlist | passes in the gate-level runs of both levels | runs 018, 019 (gatesim) |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.8% | runs 018, 019 |
| placed cells | about 97,000 | 83,428 without taps or fillers (4 x 13,773 in the slices, 28,336 in the top), 96,128 with taps | run 013 |

The design comes out smaller than planned: a slice synthesizes to 12,393 cells against the planned
20,000 even with the largest allowed completion queue, and no logic is added to reach a size
([doc/constraints.rst](doc/constraints.rst), section Synthesis and the completion queue depth).

Open items:

- The top's static IR drop misses its 1.6% on all three rails (run 019). VDD is fed only by the
  five bumps in the middle of the spine, and its drop grows towards the spine's north and south
  edges. The slices' 60.8 mW each cross the top's straps to the VDD_AGG and VSS bumps. Of that
  power, 43 mW is the bank macros' Liberty power, where the specification takes 1.2 mW a macro
  ([doc/power.rst](doc/power.rst), section Sign-off drop).
- The top's last whole run ended `SIGNOFF FAIL` because the VDD_AGG and VSS drops were listed as
  pending only after it; a run with them listed would end `SIGNOFF OPEN`, and was not made.
- The top's DRC ran on 120 of its 600 windows (run 019). The router's four M3 spacings beside
  `bist_fail[5]` are gone since the slice's abstract keeps its edge metal as drawn (run 027), but no
  sign-off DRC has run on that layout.
- `cfg_clk` runs at the core rate while the core reset is asserted, which no timing mode covers.
- The top carries about 3,400 hold buffers, most on the passing bus's inputs and on the completion
  data from the slices. At global route most pad ends that already meet the repair's margin (run
  025). Only 28 stand on scan hops since the chains are grouped by clock leaf (run 027).
- The GDS is now written without time stamps (runs 020 and 021), so the slice's GDS no longer has
  the bytes that run 018 judged, and the top's check of the slice's run needs one more run of the
  slice. Rebuilds from an unchanged database keep their bytes from then on.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `agg_pkg.sv` holds the shared constants |
| `tests/` | the top-level bench and reference model (`bench/`), the set-up, AXI master and reporting that the benches share (`common/`), the bench's run list (`cases/`), the macro models (`models/`), the scan benches (`scan/`), the final netlist benches (`netlist/`) |
| `model/` | Murphi models of the slot protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts for each level, with the steps both levels share and the GDS merge in `flow/common/` |
| `power/` | the bump map, the UPF of both levels and the IR estimate |
| `tools/` | the make rules and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the sign-off's design files, configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, routed targets, flat timing) and build scripts |
| `doc/` | specification, interface, integration notes, constraints, power, checks, protocol models, review table |
| `runs/` | the run table (`runs.csv`), the sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the chip machine: the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA,
Yosys, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`, which
judges every result. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The Murphi models
need the Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock check, the clock divider and reset control bench (`make sim-clocks`), the bench,
mutants and coverage of both levels through `signoff run --only
lock,design,bench,mutants,coverage`, the slice through global placement with its chains stitched,
equivalence of the placed slice with its RTL, `signoff run --early` on both levels, and the
floorplan check, and ends with a count of passed and failed steps.

`make signoff` builds both levels from the sources to GDS, runs `signoff` on the slice and then on
the top, and then the project's own checks: `make check-routed` (routed targets and flat timing),
`make scan-sim-final`, `make netlist-reset` and `make netlist-isolation`. It runs outside CI. It has
not yet been run as one command from a clean checkout: its parts were run one by one for runs 013,
018 and 019, and the two sign-off runs alone take about 30 and 60 minutes.

Other targets: `make sim` (every bench run, two-state), `make sim-4state` (four-state), `make sim-clocks`
(the clock divider and reset control against every order of the two resets), `make synth`,
`make place`, `make final` (both levels to GDS and views), `make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` from the final databases of run
013 and copied there.

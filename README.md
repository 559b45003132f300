# aqaba-agg

aqaba-agg is the in-network reduction slot engine of a collective switch. It takes contributions on
four 48-bit valid/ready streams, looks up each group's slot window in one of four copies of a
1,024-group table, steers each contribution by slot to one of four identical slices, and posts a
96-bit completion when a slot has heard from every member of its group. A slice is a pipelined
read-modify-write over 512 slots in eight 1R1W macros, with SEC-DED, same-slot forwarding and a
scanner that ages out abandoned slots. The design is built in ASAP7 for 1.0 GHz. The four slices
are hardened partitions on the switchable rail VDD_AGG; the top, its tables and a passing 544-bit bus
stay on VDD.

<img src="doc/aqaba_agg_routed.png" alt="The routed top: four slices in two rows, the tables in the spine between them" width="360">

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), and chip integration and the hand-off views are described
in [doc/integration.rst](doc/integration.rst). The review findings and the runs that cover them are
in [doc/design_review.rst](doc/design_review.rst), the project's own checks after layout in
[doc/checks.rst](doc/checks.rst), and the slice's routed picture in
[doc/agg_slice_routed.png](doc/agg_slice_routed.png).

## Targets and results

Figures come from release 1.1, commit `83c061c`: the closing `make signoff THREADS=6
SIGNOFF_OPTIONS=--release` from a clean checkout with an empty build folder (runs 050 to 052 of the
run table, [runs/021-release-1.1.rst](runs/021-release-1.1.rst)), and the bench runs (`make sim`).
The slices are release 1.0's layout, byte for byte, and the top is release 1.0's routed top with a
functional ECO.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C, 3% setup uncertainty | WNS >= 0 | slice +82.8 ps; top +77.9 ps; flat +73.6 ps | runs 050, 051; flat timing (052) |
| hold with 8 ps uncertainty, at FF too | >= 0 | slice +5.2 ps; top +9.3 ps; flat +10.6 ps in func; **-9.7 ps in shift (a listed miss, see Status)** | runs 050, 051; flat timing (052) |
| cfg_clk 500 MHz, bus_clk 1.1 GHz, scan shift 100 MHz | every clock closes in func and shift | both levels, both modes, every corner | runs 050, 051 |
| port budgets: contributions 500 ps, completions 450 ps, bus 360 ps, AXI 1.0 ns | met | met in both modes | runs 050, 051 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` in runs 050 and 051 |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` in runs 050 and 051 |
| SLVT share of cells | at most 28% per level | slice 0.6%, top 3.6% | `make check-routed` (052) |
| slice aspect and utilization | 1.5:1 at 53% (routed) | 1.500:1 at 52.8% (113.02 x 75.33 um) | run 050, `make check-routed` |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | runs 050, 051, `make check-routed` |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top) | slice 0.38% on both rails at 60.8 mW; top VDD 1.15%, VDD_AGG 1.50%, VSS 1.56% at 282.7 mW | runs 050, 051 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good | `make netlist-isolation` (052) |
| memory BIST of all 36 macros over AXI | passes on the final netlist | 36 of 36 macros tested, every fail bit clear; an injected stuck bit reported in exactly its two macros | `make netlist-bist` (052) |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` (052) |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.8% | runs 050, 051 |
| mutants | the limits' share caught | slice 96.7% (80% of control mutants); top 96.7% (95%) | runs 050, 051 |
| placed cells | about 97,000 | 84,270 without taps or fillers (4 x 13,773 in the slices, 29,178 in the top) | runs 050, 051 |
| sign-off with the release bars | SIGNOFF PASS | slice PASS (28 checks); top PASS (30 checks, the ECO's `frozen` among them) | runs 050, 051 |

## Status

Release 1.1 is signed off with the release bars at both levels: the slice's whole run ends
`SIGNOFF PASS` with 28 checks (run 050) and the top's with 30 checks, the `frozen` check of the ECO among them (run 051). In the clean checkout
the lock check found no locked limits beside it and counted as not applicable; `signoff lock` in
the working checkout passes. No sign-off check is pending; `signoff/pending` lists the project's
three own misses below with their figures. The project's own checks after layout
pass, but for one figure of the flat timing (run 052).

The RTL was frozen at commit `a64d1f2` (specification, section RTL freeze). After the freeze the
clock divider and the reset control changed for one finding (release 1.0), and the core side's copy
of AGE_LIMIT gained a reset (release 1.1), so that the four-state netlist runs can require the
slices' `age_limit` known from the release of the reset pins.

Closed in release 1.1:

- The copy's reset goes into release 1.0's routed top as a functional ECO (runs 045 to 047,
  [runs/020-functional-eco.rst](runs/020-functional-eco.rst)). The start is rebuilt from release
  1.0's RTL and checked against its recorded sha256; the sign-off holds pins, pin order, outline,
  placement and clock tree against it (`[frozen]`: 19 cells added, 45 removed, none moved or
  resized); equivalence proves the ECO'd netlist equal to the synthesis of the current RTL; the
  slices keep release 1.0's GDS byte for byte.
- `netlist-reset-top` requires the slices' `age_limit` known from the release again, and fails on
  release 1.0's netlist (run 047).
- Review findings K2 to K5 ([doc/design_review.rst](doc/design_review.rst)): the end of a `cfg_clk`
  pause is stated and checked by `make sim-clocks`; the interface gives the cycles from each reset
  pin to each port, checked in `+test=reset_core` and `+test=reset_cfg`; the reset pins' minimum
  pulse, power-up hold and restart bound stand in the interface; K5 is no fault of the RTL, and
  `+test=reset_cfg` cuts a table write held by BIST at 24 offsets. The review of the ECO itself is
  E1 to E14.
- The survivors of release 1.0's draws each have a test or an assertion
  ([doc/mutants.rst](doc/mutants.rst)).

Open items:

- The flat timing of the whole hierarchy (`make check-routed`) reads -9.7 ps of hold at FF in shift
  mode on `u_age_timer.age_limit_core[0]/D`, the path from the AGE_LIMIT register that the ECO
  rebuilt without release 1.0's 45 hold buffers (run 052). The sign-off times the same path at
  +9.3 ps in shift mode. The flat model starts `cfg_clk` at the clock gate's input and leaves out the
  gate's delay, and in shift mode the flop takes SI, but the check of our own stays failed: the
  mend is hold buffers on these eight paths in the ECO and another release run.
- The router leaves four M3 spacings against the slices' merged abstract, one at `bist_fail[5]` of
  each slice (run 048). No real metal is that close, and the sign-off's routing check passes. No
  change on the top's side clears them; growing two strips of the slice's abstract does, which is a
  change to the slice and a new top layout, so they stay a listed miss.
- `+test=reset_cfg +access_at_release` fails and stays in the run list: after a 3-cycle
  configuration reset the AXI port takes a read before the delayed reset cuts it. The interface
  forbids that access (the master waits for the third `cfg_clk_out` rise after `cfg_rst_n` rises).
- The slice port checks that catch three of the slice's survivors run only in the project's bench
  runs, since the sign-off's bench may not reach inside the design. The sign-off's draws of release
  1.1 leave five survivors in the slice and two in the top, within the limits' bars; the top's new
  one (the copy's reset value) reaches no running slice, which an assertion states.
- A BIST start while contributions flow loses up to two contributions in a lane's skid buffer; the
  bench allows for them, and the specification does not yet say so. The assertion proposed for the
  margin of review finding E5 is not in place.
- The top's slice rails drop 1.50% and 1.56%, within the top's 1.6% but above the 1.4% the grid
  aimed at ([doc/power.rst](doc/power.rst)).
- Hold repair at the top's global route left about 1,800 buffers at ends that already meet the
  repair's margin; recovering them is for a later release. The ECO removed 45 of them with the old
  paths, and the new paths from AGE_LIMIT to its copy are now the top's worst hold paths.
- The top's DRC draws a sample of its windows each run.


## Releases

Each release is named by its commit. The repository carries no tags.

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `83fcebf` | 040 to 044 | first release: both levels signed off with the release bars (slice 29 checks, top 30), the hand-off views and these documents. The layout is that of `50bcb31`; `83fcebf` adds the sign-off record and the documents. A clean checkout rebuilds it byte for byte (run 045) |
| 1.1 | `83c061c` | 045 to 053 | the core side's copy of AGE_LIMIT gets a reset, brought into release 1.0's routed top as a functional ECO (19 cells added, 45 hold buffers removed, 37 nets routed again, every other cell and wire held); the slices unchanged; the reset pins' rules and latencies, the end of a `cfg_clk` pause and the outcome of a table access cut by a configuration reset in the interface; new bench cases for review findings K2 to K5 and for the surviving mutants |

Release 1.1 starts from release 1.0's top, which `make final` rebuilds from release 1.0's RTL
(`rtl/release-1.0` in place of the changed file) and checks against the recorded sha256 of its DEF
and GDS (`flow/aqaba_agg/release-1.0.sha256`) before the ECO. The ECO's patch
(`flow/aqaba_agg/eco_patch.tcl`) is generated from the two syntheses (`make eco-patch`) and checked
in CI. What changes for the integrator is listed in [doc/integration.rst](doc/integration.rst),
section Changes in release 1.1. The hand-off views build with `make final handoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `agg_pkg.sv` holds the shared constants, and `release-1.0/` release 1.0's copy of the file that release 1.1 changed, from which the ECO's start is rebuilt |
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
equivalence of the placed slice with its RTL, the check of the ECO's patch against both
syntheses of the top, `signoff run --early` on both levels, and the floorplan check, and ends with a
count of passed and failed steps.

`make signoff` builds both levels from the sources to GDS (the top as release 1.0, then the
functional ECO), runs `signoff` on the slice and then on the top, and then the project's own checks: `make check-routed` (routed targets and flat timing),
`make scan-sim-final`, `make netlist-reset`, `make netlist-isolation` and `make netlist-bist`. It
runs outside CI and takes about two hours on six threads (`make signoff THREADS=6`;
`SIGNOFF_OPTIONS=--release` applies the release bars). It ran as one command from a clean checkout
for runs 050 to 052.

Other targets: `make sim` (every bench run, two-state), `make sim-4state` (four-state), `make sim-clocks`
(the clock divider and reset control against every order of the two resets), `make synth`,
`make place`, `make final` (both levels to GDS and views, with the top's ECO), `make eco-top`,
`make eco-patch` (writes the ECO's patch again), `make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` from the final databases of runs
050 (slice) and 051 (top, after the ECO) and copied there.
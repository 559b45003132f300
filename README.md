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

Figures come from release 1.2, commit `6b8e463`: the closing `make signoff THREADS=6
SIGNOFF_OPTIONS=--release` from a clean checkout with an empty build folder (runs 066 to 068 of the run
table, [runs/022-release-1.2.rst](runs/022-release-1.2.rst)), and the bench runs (`make sim` on the same
commit, run 069).

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C, 3% setup uncertainty | WNS >= 0, and +40 ps in release 1.2 | slice +76.3 ps; top +70.2 ps; flat +67.6 (slices +70.0) ps | runs 066, 067; flat timing (068) |
| hold with 8 ps uncertainty, at FF too | >= 0 in both modes | slice +7.3 ps; top +5.0 ps; flat +5.3 (slices +8.0) ps | runs 066, 067; flat timing (068) |
| cfg_clk 500 MHz, bus_clk 1.1 GHz, scan shift 100 MHz | every clock closes in func and shift | both levels, both modes, every corner | runs 066, 067 |
| port budgets: contributions 500 ps, completions 450 ps, bus 360 ps, AXI 1.0 ns | met | met in both modes | runs 066, 067 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` in runs 066 and 067 |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` in runs 066 and 067 |
| slice power at the workload | at most 40 mW in release 1.2 | 29.75 mW | run 066 |
| top hold buffers | at least 1,500 fewer than release 1.1's 4,231 | 2,429 (1,802 fewer) | `make count-hold-buffers` (069; release 1.1 in run 060) |
| SLVT share of cells | at most 28% per level | slice 0.7%; top 2.4% | `make check-routed` (068) |
| slice aspect and utilization | 1.5:1 at 52% to 54% (routed) | 1.500:1 at 53.0% (113.02 x 75.33 um) | run 066, `make check-routed` |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | runs 066, 067, `make check-routed` |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top); the grid aims at 1.4% at the top | slice 0.21% on VDD_AGG and 0.18% on VSS at 29.7 mW; top VDD 1.47%, VDD_AGG 0.73%, VSS 0.89% at 158.1 mW | runs 066, 067 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good, 786 bus words and 4 of 4 completions checked | `make netlist-isolation` (068) |
| memory BIST of all 36 macros over AXI | passes on the final netlist | 36 of 36 macros tested, every fail bit clear; injected stuck bits reported in exactly their two macros | `make netlist-bist` (068) |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` (068) |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.8% | runs 066, 067 |
| mutants | the limits' share caught | slice 93.3% (80% of control mutants); top 93.3% (95%) | runs 066, 067 |
| placed cells | about 97,000 | 81,999 without taps or fillers (4 x 13,674 in the slices, 27,303 in the top) | runs 066, 067 |
| sign-off with the release bars | SIGNOFF PASS | slice PASS (29 checks); top PASS (30 checks); the lock check passes at both | runs 066, 067 |

Release 1.1 against 1.2:

| figure | release 1.1 | release 1.2 |
|---|---|---|
| slice power at the workload | 60.85 mW (run 050) | 29.75 mW (run 066) |
| top power at the workload, slices included | 282.7 mW (run 051) | 158.1 mW (run 067) |
| placed cells without taps and fillers, slice and top | 13,773 and 29,178 (runs 050, 051) | 13,674 and 27,303 (runs 066, 067) |
| hold buffers, top and slice (`make count-hold-buffers`) | 4,231 and 190 (release 1.1 rebuilt, run 060) | 2,429 and 163 (run 069) |
| setup at SS, slice, top and flat | +82.8, +77.9, +73.6 ps (runs 050 to 052) | +76.3, +70.2, +67.6 (slices +70.0) ps (runs 066 to 068) |
| hold at FF, slice, top and flat | +5.2, +9.3, -9.7 ps (runs 050 to 052) | +7.3, +5.0, +5.3 (slices +8.0) ps (runs 066 to 068) |
| static drop at the top, VDD, VDD_AGG and VSS | 1.15%, 1.50%, 1.56% (run 051) | 1.47%, 0.73%, 0.89% (run 067) |

## Status

Release 1.2 is signed off with the release bars at both levels, from one `make signoff` in a clean
checkout beside the locked limits: the slice's run ends `SIGNOFF PASS` with 29 checks (run 066) and
the top's with 30 (run 067), and the lock check passes at both. Every project check of that run
passed (run 068), and `signoff/pending` holds no row. Release 1.2's own targets are met: a slice
draws 29.75 mW at the workload (at most 40), the top carries 1,802 fewer hold buffers than release
1.1 (at least 1,500), setup is at least +40 ps at each level and in the flat timing, hold is met at
FF in both modes at both levels and in the flat timing, and the top's slice rails drop 0.73% and
0.89% (at most 1.4%).

Closed in release 1.2 ([runs/022-release-1.2.rst](runs/022-release-1.2.rst)):

- Each bank macro clock pin of a slice has a clock gate, opened only in a cycle in which its port
  is used and in scan shift. A slice draws 29.75 mW at the workload, against 60.85 mW in release
  1.1 and about 33 mW expected from the count of clocked pins; the top draws 158.1 mW, against
  282.7 mW.
- Hold is repaired in both modes at FF only up to the margin (4 ps at the top, 6 ps in the slice),
  at global route and again on the routed database. The repair had also padded endpoints that met
  its margin, and the FF modes' port budgets had counted from a register chosen over both corners.
- The flat timing holds every clock gate's test enable low, so the clocks pass the gates with
  their delay in shift mode (release 1.1's layout: +10.6 ps where it read -9.7 ps). `make
  flat-compare` sets its worst paths beside the sign-off's level runs.
- The AXI port keeps an access taken at the `cfg_clk_out` rise at which a configuration reset
  arrives and carries it out after the reset, so `+test=reset_cfg +access_at_release` passes. The
  master must be reset by `cfg_rst_n` (review finding M1), and `make sim-axi-reset` checks the port
  against such a master.
- The slice's abstract is redrawn around its pins from the slice's own metal, and the top's router
  and the sign-off's routing check find no marker at the slices' pins.
- The specification and the interface say what a BIST start does to contributions in flight (up
  to two a lane, counted as unknown-group drops) and what software does before it.
- Review finding E5's margin is an assertion in the table controller.

Open items:

- The top's hold buffers moved by up to 360 between layouts that differed only in the slice's
  abstract (2,437, 2,792 and 2,429 in runs 060, 063 and 065), so the margin to the target rests on
  the layout. In run 063 the repair at global route put some 300 buffers on the lanes' inputs,
  whose hold the final layout has 20 to 55 ps above the margin; the cause is open. The passing
  bus's inputs take about 1,800 in every layout, since their registers' clock spans the die and
  the 5% derate parts its early and late arrivals.
- VDD at the top drops 1.47%, within the top's 1.6% but above the grid's 1.4% aim, at the north end
  of the channel between the northern slices ([doc/power.rst](doc/power.rst)).
- A read gate's enable stuck at 1 survives the sign-off's draws at both levels, since it changes
  only power. The gate's assertion `pulse_needs_enable` catches it in the project's bench runs,
  which the sign-off's draws do not run, and it passes when the enable is unknown (review finding
  M4). The slice's draw leaves five other survivors and the top's two, each with its test or
  assertion ([doc/mutants.rst](doc/mutants.rst)).
- `+test=reset_cfg +access_at_release` runs in `make sim`; the sign-off's bench runs the design
  file's run list, which the locked bench leaves as it was.
- The top's tree stage reads the modes' constraints a second time after the tree (review finding
  M3); the routing and repair stages read them afresh.
- The top's sign-off record takes its power from a run of selected checks, which gives the slices
  none, plus four times the slice's power; the release run's record check passed on it.
- The top's DRC draws a sample of its windows each run.

## Releases

Each release is named by its commit, and each rebuilds from its own commit: `make final` in a clean
checkout of that commit lays it out again. The repository carries no tags. The default build is
release 1.2's.

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `83fcebf` | 040 to 044 | first release: both levels signed off with the release bars (slice 29 checks, top 30), the hand-off views and these documents. The layout is that of `50bcb31`; `83fcebf` adds the sign-off record and the documents. A clean checkout rebuilds it byte for byte (run 045) |
| 1.1 | `83c061c` | 045 to 053 | the core side's copy of AGE_LIMIT gets a reset, brought into release 1.0's routed top as a functional ECO (19 cells added, 45 hold buffers removed, 37 nets routed again, every other cell and wire held); the slices unchanged; the reset pins' rules and latencies, the end of a `cfg_clk` pause and the outcome of a table access cut by a configuration reset in the interface; new bench cases for review findings K2 to K5 and for the surviving mutants |
| 1.2 | `6b8e463` | 054 to 069 | both levels laid out afresh: clock gates on the slices' bank macro clocks (a slice from 60.85 to 29.75 mW), hold repaired in both modes only up to its margin (1,802 fewer hold buffers at the top), the flat timing's model of the clock gates corrected, the AXI port keeps an access taken at the edge where a configuration reset arrives, the slice's abstract redrawn at its pins, what a BIST start does to contributions in flight in the specification, review findings M1 to M4. The release run is of `6b8e463`; the commits after it add the layout pictures, the run records and these documents, and change no file that the build reads |

What changes for the integrator is listed in [doc/integration.rst](doc/integration.rst), section
Changes in release 1.2. The hand-off views build with `make final handoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `agg_pkg.sv` holds the shared constants |
| `tests/` | the top-level bench and reference model (`bench/`), the set-up, AXI master and reporting that the benches share (`common/`), the run lists (`cases/`), the macro models (`models/`), the scan benches (`scan/`), the final netlist benches (`netlist/`), the clock and reset bench (`clocks/`) and the AXI slave's bench across configuration resets (`axi/`) |
| `model/` | Murphi models of the slot protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair and finish scripts for each level, with the steps both levels share and the GDS merge in `flow/common/` |
| `power/` | the bump map, the UPF of both levels and the IR estimate |
| `tools/` | the make rules and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the sign-off's design files, configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, routed targets, flat timing and its comparison with the sign-off, hold buffer count) and build scripts, the slice abstract's redrawing among them |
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

It runs the lock check, the clock divider and reset control bench (`make sim-clocks`), the AXI
slave's bench across configuration resets (`make sim-axi-reset`), the bench, mutants and coverage of
both levels through `signoff run --only lock,design,bench,mutants,coverage`, the slice through
global placement with its chains stitched, equivalence of the placed slice with its RTL,
`signoff run --early` on both levels, and the floorplan check, and ends with a count of passed and
failed steps.

`make signoff` builds both levels from the sources to GDS, runs `signoff` on the slice and then on
the top, and then the project's own checks: `make check-routed` (routed targets and flat timing),
`make flat-compare` (the flat timing beside the sign-off's level runs), `make scan-sim-final`,
`make netlist-reset`, `make netlist-isolation` and `make netlist-bist`. It runs outside CI and takes
about an hour and three quarters on six threads (`make signoff THREADS=6`; `SIGNOFF_OPTIONS=--release` applies the
release bars). It ran as one command from a clean checkout for runs 066 to 068 (104 minutes).

Other targets: `make sim` (every bench run, two-state), `make sim-4state` (four-state), `make sim-clocks`
(the clock divider and reset control against every order of the two resets), `make synth`,
`make place`, `make final` (both levels to GDS and views), `make count-hold-buffers`,
`make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` from the final databases of
runs 066 (slice) and 067 (top) and copied there.

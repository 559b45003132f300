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

Figures come from commit `50bcb31` (the slice from `065dc17`, byte for byte the same layout): the closing `make signoff` from a clean checkout (runs 040 to
042 of the run table, [runs/019-closing-run.rst](runs/019-closing-run.rst)), the top signed off
again after one flow fix (runs 043 and 044), and the bench runs (`make sim`).

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk 1.0 GHz at SS, 0.63 V, 100 C, 3% setup uncertainty | WNS >= 0 | slice +82.8 ps; top +77.7 ps; flat +73.6 ps | runs 040, 043; flat timing (042) |
| hold with 8 ps uncertainty, at FF too | >= 0 | slice +5.2 ps; top +12.4 ps; flat +12.5 ps | runs 040, 043; flat timing (042) |
| cfg_clk 500 MHz, bus_clk 1.1 GHz, scan shift 100 MHz | every clock closes in func and shift | both levels, both modes, every corner | runs 040, 043 |
| port budgets: contributions 500 ps, completions 450 ps, bus 360 ps, AXI 1.0 ns | met | met in both modes | runs 040, 043 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` in runs 040 and 043 |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` in runs 040 and 043 |
| SLVT share of cells | at most 28% per level | slice 0.6%, top 3.6% | `make check-routed` (042) |
| slice aspect and utilization | 1.5:1 at 53% (routed) | 1.500:1 at 52.8% (113.02 x 75.33 um) | run 040, `make check-routed` |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | runs 040, 043, `make check-routed` |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top) | slice 0.38% on both rails at 60.8 mW; top VDD 1.15%, VDD_AGG 1.50%, VSS 1.56% at 282.7 mW | runs 040, 043 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good | `make netlist-isolation` (042) |
| memory BIST of all 36 macros over AXI | passes on the final netlist | 36 of 36 macros tested, every fail bit clear; an injected stuck bit reported in exactly its two macros | `make netlist-bist` (042) |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` (042) |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.8% | runs 040, 043 |
| mutants | the limits' share caught | slice 96.7%; top 100% (95% of control mutants) | runs 040, 043 |
| placed cells | about 97,000 | 84,296 without taps or fillers (4 x 13,773 in the slices, 29,204 in the top) | runs 040, 043 |
| sign-off with the release bars | SIGNOFF PASS | slice PASS (29 checks); top PASS (30 checks) | runs 040, 043 |

## Status

Both levels are signed off with the release bars: the slice's whole run ends `SIGNOFF PASS` with 29
checks (run 040), and the top's with 30 checks (run 043), timing in both modes at every
corner, equivalence, LVS, DRC in the windows it drew, routing, the grid, the static drop, the
bench, coverage, mutants, the gate-level runs and the levels check among them. The pending list is
empty. The project's own checks after layout pass on the same databases (run 042).

The RTL was frozen at commit `a64d1f2` (specification, section RTL freeze). After the freeze the
clock divider and the reset control changed for one finding: `cfg_clk` and `cfg_clk_out` ran at the
core rate while the core reset was asserted, which no mode timed. They now keep their 2 ns period
through either reset alone, stop low while both are held, and the core logic waits until its
configuration registers are defined (specification, section Clocks and resets).

Closed since the earlier whole runs (018 and 019):

- The top's static drop, 2.02%, 3.31% and 4.43% on its three rails, is now 1.13%, 1.50% and 1.56%
  against its 1.6%, with M8 and M9 filled and dense M7 over the slices (runs 030 to 034,
  [doc/power.rst](doc/power.rst)).
- Scan hops at the top are grouped by clock leaf, and the hold buffers on them fell from 212 to 28
  (run 027).
- The same database gives the same GDS bytes (runs 020 and 021, and the slice of runs 040 and 043).
- The layout stages share their steps in `flow/common/`, and the final netlist benches share the
  RTL bench's code in `tests/common/`.
- Flat timing counts the port budgets from the top's own registers, as the specification now says,
  and review finding R13 is met with its reason.
- Memory BIST over AXI runs on the whole final netlist, the hand-off views build with `make
  handoff`, and the integration notes cover the block's placement, power, clocks, resets and test.

Open items:

- The router leaves four M3 spacings against the slices' abstract, one at the same pin of each
  slice (`bist_fail[5]` in run 013). Written as drawn, the abstract cleared them but gave 308 M5
  end-of-line keep-outs in the sign-off's routing check (run 041), so it stays merged. Neither the
  sign-off's routing check nor its DRC windows report them.
- The top's slice rails drop 1.50% and 1.56%, within the top's 1.6% but above the 1.4% the grid
  aimed at. Each slice has two VDD_AGG bumps, and the sign-off takes the bank macros' Liberty power,
  four to five times the specification's estimate ([doc/power.rst](doc/power.rst)).
- Hold repair at the top's global route adds about 1,800 buffers (1,795 in run 043), most at ends
  that already meet the repair's margin, on the completion data and the passing bus's inputs; only
  a few stand on scan hops since the chains are grouped by clock leaf (runs 025, 027 and 035).
- The review of the changed clock plan left K2 to K5 open: the bound of a pause of `cfg_clk`, the
  latency from each reset pin to the ports, the reset pins' rules in the interface, and a table
  access after a configuration reset while the core holds an earlier one
  ([doc/design_review.rst](doc/design_review.rst)).
- One mutant survives in the top's run: `u_slice2.bist_pending` stuck at 0 (run 043).
- The top's DRC draws a sample of its windows each run.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its RTL, constraints and flow are those of commit `50bcb31`, on which
both levels were signed off with `signoff run --release`, and it adds the sign-off record of that
top (`runs/signoff.csv`) and these documents. Its figures are those of the table above.

| level | verdict with `--release` | run |
|---|---|---|
| `agg_slice` | SIGNOFF PASS, 29 checks | 040 |
| `aqaba_agg` | SIGNOFF PASS, 30 checks | 043 |

The hand-off views build from it with `make final handoff` ([doc/integration.rst](doc/integration.rst)).
The items still open are listed under Status above, each with its figure and cause.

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
`make scan-sim-final`, `make netlist-reset`, `make netlist-isolation` and `make netlist-bist`. It
runs outside CI and takes about two hours on six threads (`make signoff THREADS=6`;
`SIGNOFF_OPTIONS=--release` applies the release bars). It ran as one command from a clean checkout
for runs 040 to 042.

Other targets: `make sim` (every bench run, two-state), `make sim-4state` (four-state), `make sim-clocks`
(the clock divider and reset control against every order of the two resets), `make synth`,
`make place`, `make final` (both levels to GDS and views), `make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` from the final databases of runs
040 (slice) and 043 (top) and copied there.
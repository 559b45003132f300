# aqaba-agg

aqaba-agg is the in-network reduction slot engine of a collective switch. It takes contributions on
four 48-bit valid/ready streams, looks up each group's slot window in one of four copies of a
1,024-group table, steers each contribution by slot to one of four identical slices, and posts a
96-bit completion when a slot has heard from every member of its group. A slice is a pipelined
read-modify-write over 512 slots in eight 1R1W macros, with SEC-DED, same-slot forwarding and a
scanner that ages out abandoned slots. The design is built in ASAP7 for 1.1 GHz (release 1.6; the
1.0 GHz grade is release 1.2, see Speed grades below). The four slices are hardened partitions on the
switchable rail VDD_AGG; the top, its tables and a passing 544-bit bus stay on VDD.

<img src="doc/aqaba_agg_routed.png" alt="The routed top: four slices in two rows, the tables in the spine between them" width="360">

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), and chip integration and the hand-off views are described
in [doc/integration.rst](doc/integration.rst). The review findings and the runs that cover them are
in [doc/design_review.rst](doc/design_review.rst), the project's own checks after layout in
[doc/checks.rst](doc/checks.rst), and the slice's routed picture in
[doc/agg_slice_routed.png](doc/agg_slice_routed.png).

## Targets and results

Figures come from release 1.6, commit `bbe793c`: the closing `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` from a clean checkout with an empty build folder (run 127 of the run
table, [runs/026-release-1.6.rst](runs/026-release-1.6.rst), 75 minutes), and the hold buffer
count on its layout (run 128).

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 30 ps setup uncertainty | WNS >= 0, and +20 ps in func mode at each level and flat | slice +51.9 ps; top +26.4 ps (`scan_out[20]` from `u_power_sequencer.status_open`); flat +26.5 ps on the sign-off's parasitics (+29.3 ps on the layout's own) | run 127 |
| hold with 8 ps uncertainty, at FF too | >= 0 in both modes at each level and flat | slice +5.8 ps; top +3.4 ps (`in3_data[6]`); flat +3.4 ps (+4.1 ps on the layout's own parasitics) | run 127 |
| cfg_clk 550 MHz, bus_clk 1.1 GHz, scan shift 100 MHz | every clock closes in func and shift | both levels, both modes, every corner | run 127 |
| port budgets: contributions 500 ps, completions 450 ps, bus 360 ps, AXI 1.0 ns | met | met in both modes | run 127 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` in run 127 |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` in run 127 |
| slice power at the workload, SLVT leakage and spares included | at most 40 mW | 31.58 mW | run 127 |
| top power at the workload, slices included | reported beside release 1.5's 167.78 mW | 168.00 mW (the top's own 41.67 mW) | run 127 |
| top hold buffers | at most 800 | 765 (the slice 78) | `make count-hold-buffers` (128) |
| abandoned completion after the last contribution, out_ready high, slice not held | at most age_limit x 2^age_shift + 33,408 cycles | 1,494 cycles for the last of 448 slots aged together in a slice whose S0 takes a request every cycle (bound 34,432) | `+test=scanner` in run 127 |
| spare cells, every kind of the mix | 1% to 3% of the placed cells, every row site within 25 um of each kind | slice 232 (1.63%), worst 20.0 um; top 536 (1.93%), worst 20.6 um | `make check-routed` (127) |
| SLVT share of cells | at most 28% per level | slice 1.3%; top 4.4% | `make check-routed` (127) |
| slice aspect and utilization | 1.5:1 at 52% to 54% (routed) | 1.500:1 at 53.3% (113.02 x 75.33 um), spares included | `make check-routed` (127) |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` (127) |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | run 127 |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top), and at most 1.4% on every top rail | slice 0.41% on VDD_AGG and 0.30% on VSS; top VDD 1.07%, VDD_AGG 0.78%, VSS 0.90% | run 127 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good | `make netlist-isolation` (127) |
| memory BIST of all 36 macros over AXI | passes on the final netlist | 36 of 36 macros tested, every fail bit clear | `make netlist-bist` (127) |
| scan chains | about 4 a slice, 8 in the top | 4 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` (127) |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.9% | run 127 |
| mutants | the limits' share caught | slice 93.3% (85% of control mutants); top 93.3% (90%) | run 127 |
| placed cells | about 97,000 | 84,678 without taps or fillers (4 x 14,225 in the slices, 27,778 in the top), spares included | `make check-routed` (127) |
| sign-off with the release bars | SIGNOFF PASS | slice PASS (29 checks); top PASS (30 checks); the lock and record checks pass at both | run 127 |

Release 1.5 against release 1.6, both at 909 ps:

| figure | release 1.5 | release 1.6 |
|---|---|---|
| setup at SS in func mode: slice, top | +37.9, +26.2 ps (run 113) | +51.9, +26.4 ps (run 127); the slice's former worst path, the scanner's write of a row pointer set back, is gone |
| hold at FF in both modes: slice, top | +6.4, +3.7 ps (run 113) | +5.8, +3.4 ps (run 127) |
| top power at the workload, slices included (the top's own) | 167.78 mW (41.69 mW) (run 113) | 168.00 mW (41.67 mW) (run 127) |
| slice power at the workload | 31.52 mW (run 113) | 31.58 mW (run 127) |
| synthesized cells: slice, top | 12,525 and 19,633 (run 113) | 12,483 and 19,536 (run 127) |
| hold buffers: top, slice | 756 and 64 (run 114) | 765 and 78 (run 128) |
| static drop: slice VDD_AGG, VSS; top VDD, VDD_AGG, VSS | 0.26%, 0.21%; 1.11%, 0.78%, 0.94% (run 113) | 0.41%, 0.30%; 1.07%, 0.78%, 0.90% (run 127) |
| abandon time in the bench's burst of 448 aged slots (bound 34,432 cycles) | 51,144 cycles, 148 slots late | 1,494 cycles |

## Status

### Release 1.6

Release 1.6 repairs five faults of release 1.5 in the RTL and the UPF, and lays out both levels again
from the new RTL. Both levels are signed off with the release bars from one `make signoff` in a clean checkout beside the locked limits: the slice's run ends `SIGNOFF PASS` with 29 checks and the top's with 30, and every project check of that run passed (run 127). `signoff/pending` holds no row. The runs are recorded in
[runs/026-release-1.6.rst](runs/026-release-1.6.rst), with each case failing on release 1.5.
The interface's reset-pin table, AXI, counter and BIST timing were made exact after the release (`6cde6cf`);
run 129 read each new figure on the release's RTL with a bench that is not in the tree and that no
CI step repeats ([runs/027-interface-figures.rst](runs/027-interface-figures.rst)). The reset hold's
reach to a core reset that ends less than five cycles after a configuration reset was stated after
that (`92f51bf`), with figures read the same way in run 130
([runs/028-reset-hold-figures.rst](runs/028-reset-hold-figures.rst)).

Closed in release 1.6:

- An AXI access taken at the `cfg_clk_out` rise at which a configuration reset arrives is answered
  after the reset also when a core reset comes during it. The reset control flags a stop of
  `cfg_clk` of six cycles or more, which only a reset of both domains gives and which never follows
  such an access, and the AXI side drops its taken flags there; the flag also makes them known after
  power-up. The AXI reset bench adds core resets from two edges before to three after the
  `cfg_rst_n` rise, and every access is answered exactly once.
- A core reset withdraws a BIST start that waits for the data clamps; `STATUS.bist_done` reads 0
  from the write of 1 to `start`; the slices' BIST status ends a run only when taken with the
  synchronized power-good and `iso_data` high and qualified through two more stages, and otherwise
  every bit of `BIST_FAIL_SLICE` reads 1. `+test=bist` ends with both start cases, and the BIST
  control's own bench (`make sim-bist-skew`) clamps the fail bits one edge before the done bits.
- The slice's check queue holds two ops and forces its head into S0 while full, so no flagged slot
  is read twice and the abandon bound holds in a burst of aged or damaged slots; the open point of
  Bounds on re-reads goes. Reviewed before layout (findings V1 to V4).
- The UPF gives the clamp enables `-isolation_sense low`; `make check-upf` holds each strategy to
  the clamp's assigns and fails on release 1.5's file.
- Each crossing from the raw `agg_power_good` pin through the clamps has its own entry with `to` in
  the top's sign-off configuration: the completion merge, the BIST status, the sequencer's
  `clear_done` and the steering's credits.
- The clamps' enables are kept as nets, so each clamped output is one AND gate (the scan outputs
  gained about 30 ps), and the abstract's clearance at a slice pin grows from the pin with its own
  wires. The flow alone adds 10 ps of hold uncertainty at the registers behind the contribution
  inputs, whose hold the router reads 5 to 7 ps kinder than the sign-off.

Open items:

- Review finding S3 is made for the upper four table address bits of lanes 2 and 3 only; the lower
  four bits and lanes 0 and 1 still follow an idle lane's `in_data`. This release makes the repairs
  above and nothing else.
- The bounds of the scanner count cycles without hold (finding V2). With `out_ready` high a slice is
  still held when other slices' completions contend for the merge, and a long hold can let an aged
  slot's age wrap; the sender rules' span assumes a lap of 33,280 cycles.
- The kept access's rule rests on the integration notes' power-up hold of eight cycles, which stops
  `cfg_clk` for six to eight, against at most four after a kept access. No run holds the AXI
  side's select unknown as a pessimistic netlist would (finding W1). The AXI reset bench ties the
  table's acknowledge low, so a kept table access cut by a core reset is covered by no run.
- In the bench's burst of aged slots a lane takes 486 contributions per thousand cycles while the
  forced check ops fill S0; no bound is set on that.
- The top's hold buffers are 765 against the target of 800, and the input allowance rests on the
  difference between the router's and the sign-off's reading of the input budgets at one layout.
  The router still reads the output budgets short (+20.3 ps where the sign-off reads +26.4 ps).
- DRC: release 1.5's two extra draws failed rule M4.S.2 inside the slices, at the pin edge of
  `u_banks.g_bank[2].u_ram_lo`, where the slice's M5 VSS strap drops a VIA45 beside an M4 wire. The
  strap script is unchanged in this release, and the release run's draw (120 of 600 windows) passes.
- `make handoff` (the hand-off views and the check of its SDC), the metal-only rehearsal and extra
  DRC draws were not run on release 1.6's layouts.
- The hand-off check judges the router's timing at SS and FF only (review finding U8), and the
  `cfg_clk` leaf nets read 1.08 to 1.30 times heavier in the router's extraction than in the
  sign-off's (run 111).
- A read gate's enable stuck at 1 survives the sign-off's draws at both levels, since it changes only
  power; the gate's assertion `pulse_needs_enable` catches it in the project's bench runs. The other
  survivors and their tests are in [doc/mutants.rst](doc/mutants.rst).
- The bench runs `core_clk` at 910 ps for `+period_ns=0.909`, as the sign-off's power check reports.
- The top's DRC draws a sample of its windows each run (120 of 600).

## Releases

Each release is named by its commit, and each rebuilds from its own commit: `make final` in a clean
checkout of that commit lays it out again. The repository carries no tags. The default build is
release 1.6 (`bbe793c`), laid out whole from the design's RTL. Release 1.5 (`5efa5c9`) is a
metal-only change of release 1.4's top, release 1.4 (`c18c8c2`) the 1.1 GHz grade with spare cells,
release 1.3 (`2a06646`) the same grade without them, and release 1.2 the 1.0 GHz grade. Release 1.5's
change stage (`flow/aqaba_agg/change*.tcl`, `scripts/address_hold_patch.py`, `scripts/change_wires.py`)
and release 1.4's sources (`rtl/release-1.4/`) stay in the tree, outside the build (the held-bit
proof's bad input still reads release 1.4's lane); they run at `5efa5c9` (`git checkout 5efa5c9`,
then `make final` or `make signoff`).

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `83fcebf` | 040 to 044 | first release: both levels signed off with the release bars (slice 29 checks, top 30), the hand-off views and these documents. The layout is that of `50bcb31`; `83fcebf` adds the sign-off record and the documents. A clean checkout rebuilds it byte for byte (run 045) |
| 1.1 | `83c061c` | 045 to 053 | the core side's copy of AGE_LIMIT gets a reset, brought into release 1.0's routed top as a functional ECO (19 cells added, 45 hold buffers removed, 37 nets routed again, every other cell and wire held); the slices unchanged; the reset pins' rules and latencies, the end of a `cfg_clk` pause and the outcome of a table access cut by a configuration reset in the interface; new bench cases for review findings K2 to K5 and for the surviving mutants |
| 1.2 | `6b8e463` | 054 to 069 | both levels laid out afresh: clock gates on the slices' bank macro clocks (a slice from 60.85 to 29.75 mW), hold repaired in both modes only up to its margin (1,802 fewer hold buffers at the top), the flat timing's model of the clock gates corrected, the AXI port keeps an access taken at the edge where a configuration reset arrives, the slice's abstract redrawn at its pins, what a BIST start does to contributions in flight in the specification, review findings M1 to M4. The release run is of `6b8e463`; the commits after it add the layout pictures, the run records and these documents, and change no file that the build reads |
| 1.3 | `2a06646` | 070 to 079 | the 1.1 GHz grade (core_clk 909 ps) of the same function, memories, outlines and pipeline; release 1.2 stays the 1.0 GHz grade. The period is one setting; the slice's partition budgets derived again; the tables clocked ahead of the lanes' lookup registers; the skid entries' loads freed of `in*_valid`; the channels' outer rows removed (VDD drop 1.47% to 1.06%); review findings S1 to S11. The release run is of `2a06646`; the commits after it add the layout pictures, the run records and these documents, and change one comment in the top's clock tree script, with which the top rebuilds from the tree byte for byte (DEF, GDS, netlist and views) |
| 1.4 | `c18c8c2` | 080 to 100 | the next all-layer spin of the 1.1 GHz grade: spare cells at both levels (29 clusters of eight kinds in the slice, 67 at the top) with a metal-only fix stage and its rehearsal; the top's hold buffers cut at their cause from 2,206 to 756 (port buffers ahead of the hold repair, `cfg_clk_out` fed from the `cfg_clk` tree, the kit's delay cells, the margin at 2 ps, a hold allowance on the crossing from `cfg_clk` to `core_clk`), the slice's from 160 to 64; the ingress change proven by equivalence; review findings T1 to T11. The release run is of `c18c8c2`; the commits after it add the layout pictures, the run records and these documents, and correct one comment in the top's routing script, with which the top rebuilds from routing byte for byte (DEF, GDS, netlist, SPEF, views and abstract) |
| 1.5 | `5efa5c9` | 101 to 116 | a metal-only change of release 1.4's top: lanes 2 and 3 hold the upper four bits of their table address in cycles without a read (part of review finding S3), made with six spare cells and new wiring on M2 to M4 of 22 nets, signed off with `frozen` against the routed top before the change; release 1.4's base built byte for byte from its own sources in `rtl/release-1.4/`; proofs of the held bits and of the lane against release 1.2's; the idle workload's power run; the hand-off SDC as plain numbers a corner, with a check that can fail; review findings U1 to U8 and the review findings of release 1.4 (slice setup, DRC draws, `cfg_clk` leaf nets). The release run is of `5efa5c9`; the commits after it add the held-bit proof's second bad input and the held lane's proof against release 1.2 (CI steps), the review table, the mask comparison, the pictures of the changed top, the run records and these documents, the DRC window map's boxes from a routed DEF, the bad-SDC check's expected messages and the sign-off record of the changed top (run 115), and change no file that the layout stages, the views or the sign-off read |
| 1.6 | `bbe793c` | 117 to 128 | five faults of release 1.5 repaired and both levels laid out again: a kept AXI access answered after a core reset (the taken flags dropped only after a long stop of `cfg_clk`), a waiting BIST start withdrawn by a core reset, `bist_done` low from a start, the BIST status qualified at a power-good fall, a two-entry check queue that keeps the abandon bound in a burst of aged slots, and the UPF's isolation sense low with a check; each crossing from the raw power-good pin with its own entry; the clamp enables kept as nets, the slice abstract's pin clearance, and a flow-only hold allowance at the contribution inputs; review findings V1 to V4 and W1 to W3. The release run is of `bbe793c`; the commits after it add episodes to the AXI reset bench and share its master-reset task, the pictures, the run records and these documents, with the interface's figures read again on the release's RTL (run 129), and change no file that the layout build or the sign-off reads |

What changes for the integrator is listed in [doc/integration.rst](doc/integration.rst), sections
Changes in release 1.6, Changes in release 1.5, Changes in release 1.4, Changes in release 1.3 and Changes in release 1.2. The hand-off views build with `make final handoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `agg_pkg.sv` holds the shared constants |
| `tests/` | the top-level bench and reference model (`bench/`), the set-up, AXI master and reporting that the benches share (`common/`), the run lists (`cases/`), the macro models (`models/`), the scan benches (`scan/`), the final netlist benches (`netlist/`), the clock and reset bench (`clocks/`), the AXI slave's bench across configuration resets (`axi/`) and the ingress comparison with release 1.2's lane (`ingress/`) |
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

It runs the lock check, the grade check (`make check-grade`: the design files' `core_clk` period
against `constraints/grade.tcl`), the UPF's isolation strategies against the clamps in the RTL (`make
check-upf`) and on a copy with the sense inverted, which must fail (`make check-upf-bad`), the clock
divider and reset control bench (`make sim-clocks`), the AXI slave's bench across configuration and
core resets (`make sim-axi-reset`), the BIST control's bench at a power-good fall (`make
sim-bist-skew`), the lane comparison bench
(`make sim-ingress`: each lane's ingress beside release 1.2's, every output compared each cycle, the table address in read cycles), the proof of the same claim by equivalence from reset (`make
equiv-ingress`), the proof that a lane built as lanes 2 and 3 holds its upper table address bits in
every cycle without a read (`make address-hold`) and its two bad inputs, release 1.4's lane and a lane
whose bits wait for `in_valid` alone, which must both fail it (`make address-hold-bad`), the proof of
that lane against release 1.2's (`make equiv-ingress-held`), the spare-cell spread check on a slice with one cluster of spares removed (`make
check-spares-bad`, which must fail the check), the bench, mutants and coverage of
both levels through `signoff run --only lock,design,bench,mutants,coverage`, the slice through
global placement with its chains stitched, equivalence of the placed slice with its RTL,
`signoff run --early` on both levels, and the floorplan check, and ends with a count of passed and
failed steps.

`make signoff` builds both levels from the sources to GDS, runs `signoff` on the slice and then on
the top, and then the project's own checks: `make check-routed` (routed targets and flat timing),
`make flat-compare` (the flat timing beside the sign-off's level runs), `make scan-sim-final`,
`make netlist-reset`, `make netlist-isolation` and `make netlist-bist`. It runs outside CI and takes
about an hour (`make signoff THREADS=8`; `SIGNOFF_OPTIONS=--release` applies the release bars).

### Speed grades

The period of `core_clk` is one setting: `set core_period 909` in
[constraints/grade.tcl](constraints/grade.tcl), in ps at SS. Both levels' functional constraints
source it, make reads it for the layout stages and for the bench runs' `+period_ns`, and the
sign-off's design files carry it in ns. `cfg_clk` follows at twice the period.

- The 1.1 GHz grade (909 ps) is the default: `make final` or `make signoff` in a checkout of this
  branch builds release 1.6; release 1.5 builds from `5efa5c9`, release 1.4 from `c18c8c2` and
  release 1.3 from `2a06646`.
- The 1.0 GHz grade is release 1.2 and builds from its own commit: `git checkout 6b8e463`, then
  `make final` or `make signoff`.
- Another period: edit `constraints/grade.tcl`, run `python3 scripts/grade.py --write` to carry it
  into `designs/*.json`, and `make check-grade` to compare them (a CI step). The slice's partition
  budgets (550 ps outside the slice in both its constraints and its sign-off configuration) are
  derived for 909 ps in [doc/constraints.rst](doc/constraints.rst), section Slice port budgets, and
  must be derived again for another period. Only 909 ps is signed off on this branch.

Other targets: `make sim` (every bench run, two-state), `make sim-4state` (four-state), `make sim-clocks`
(the clock divider and reset control against every order of the two resets), `make sim-axi-reset`,
`make sim-ingress`, `make check-grade`, `make synth`,
`make place`, `make final` (both levels to GDS and views), `make count-hold-buffers`,
`make hold-buffer-groups`, `make equiv-ingress`, `make address-hold`, `make rehearse-metal-fix`,
`make power-idle` (the idle workload's power on the routed top), `make handoff-check-bad` (the
hand-off check on four wrong SDCs, which must each fail it),
`make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` and copied there: each level
routed (`doc/agg_slice_routed.png`, `doc/aqaba_agg_routed.png`) and with its spare cells marked among
the macros and the slices' outlines (`doc/agg_slice_spares.png`, `doc/aqaba_agg_spares.png`). They
are drawn from the layouts of run 126 (the slice of run 117), which release run 127 rebuilt byte
for byte.

# aqaba-agg

aqaba-agg is the in-network reduction slot engine of a collective switch. It takes contributions on
four 48-bit valid/ready streams, looks up each group's slot window in one of four copies of a
1,024-group table, steers each contribution by slot to one of four identical slices, and posts a
96-bit completion when a slot has heard from every member of its group. A slice is a pipelined
read-modify-write over 512 slots in eight 1R1W macros, with SEC-DED, same-slot forwarding and a
scanner that ages out abandoned slots. The design is built in ASAP7 for 1.0 GHz. The four slices
are hardened partitions on the switchable rail VDD_AGG; the top, its tables and a passing 544-bit bus
stay on VDD.

![The slice after global placement: eight bank macros along the far edge, pins on the spine side](doc/agg_slice_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst). The review findings and the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The whole RTL passes its bench in both simulators, both levels are
placed at 1.0 GHz with their scan chains stitched, and the slice is routed to GDS. Its whole
sign-off run ends `SIGNOFF OPEN`: 26 checks pass and the static drop on VSS is open. The top stops
at detailed routing.
Every miss stands in [signoff/pending](signoff/pending).

Figures come from commit `6216f8a`: the bench runs (`make sim`), synthesis (`make synth`), the runs
of the run table ([runs/](runs/)) and the slice's whole sign-off run (run 012).

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 3% setup uncertainty | 1.0 GHz, WNS >= 0 | slice +103.7 ps routed and extracted; top -23.7 ps at global route | runs 012, 009 |
| hold with 8 ps uncertainty, at FF too | >= 0 | slice +13.2 ps; top +4.9 ps at global route | runs 012, 009 |
| cfg_clk, bus_clk, scan shift | 500 MHz, 1.1 GHz, 100 MHz | slice closes in both modes; top not timed on a routed layout | run 012 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` |
| SLVT share of cells | at most 28% per level | slice 1.2%, top 1.9% | synthesis |
| slice aspect and utilization | 1.5:1 at 53% (routed) | 1.500:1 at 50.2% | run 008 |
| channel between the slices of a row | at most 12 um | 11.988 um | run 007 |
| routing layers | slices to M6, top to M7, M8 and M9 power | slice routed to M6 with no router violation; top not routed | runs 008, 009 |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top) | slice VDD_AGG within 0.8%, VSS 0.96% (sign-off, 60.8 mW); top 1.10 to 1.54% (flat-activity estimate) | runs 012, 010 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | release 143 to 145 cycles after power-good on RTL; netlist not run | `+test=power_cycle` |
| memory BIST of all 36 macros over AXI | passes on the final netlist | passes on RTL and on the slice's netlists in the gate-level runs; top netlist not run | `+test=bist`, run 012 |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through | `make scan-sim` |
| placed cells | about 97,000 | 77,328 without taps at placement (4 x 13,304 in the slices, 24,112 in the top) | run 007 |

The design comes out smaller than planned: the slice has 13,304 placed cells against the planned
20,000 even with the largest allowed completion queue, and no logic is added to reach a size
([doc/constraints.rst](doc/constraints.rst), section Synthesis and the completion queue depth).

Open items:

- The top's detailed routing finds no access to 216 pins of the eastern slices, which lie half an
  M3 pitch off the track grid, and the ports are placed before the grid, so some short to its
  straps (run 009). A channel one site wider routed with 9 violations in a trial.
- The slice's static drop on VSS is 0.96% against its 0.8% share (run 012).
- The routed slice stands at 50.2% against the 53% aimed at (run 008).
- The outer tables' read data crosses the inner tables, so review finding R13 is only partly met.
- `cfg_clk` runs at the core rate while the core reset is asserted, which no timing mode covers.
- Six surviving mutants cannot be shown at the top's ports ([doc/mutants.rst](doc/mutants.rst)).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `agg_pkg.sv` holds the shared constants |
| `tests/` | the top-level bench and reference model (`bench/`), the macro models (`models/`) |
| `model/` | Murphi models of the slot protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan swap, placement and abstract scripts for each level |
| `tools/` | the make rules and scripts that name the synthesis, layout, simulation and equivalence tools, with their versions |
| `designs/`, `signoff/` | the sign-off's design files, configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets) and build scripts |
| `doc/` | specification, interface, integration notes, constraints, protocol models, review table |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The project needs the tools installed on the chip machine: the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, the ASAP7
platform under `$FLOW_HOME`, and the sign-off command `signoff`, which judges every result. Only a
`SIGNOFF PASS` from `signoff` counts as signed off. The Murphi models need the Debian package
`rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock check, the bench and mutants of both levels through `signoff run --only
lock,design,bench,mutants`, the slice through global placement with its chains stitched,
equivalence of the placed slice with its RTL, `signoff run --early` on both levels, and the
floorplan check, and ends with a count of passed and failed steps. It took 10 minutes on this
machine.

Other targets: `make sim` (every bench run, two-state), `make sim-poppy` (four-state), `make synth`,
`make place`, `make final` (clock trees, routing, GDS and views; the top does not route yet),
`make scan-sim`, `make ir-estimate`, `make layout-pictures`, `make model`. Make `build/` a link to a folder outside the
checkout before a long build; stages rerun only when the content of their inputs changes.

The layout pictures in `doc/` are drawn by `make layout-pictures` from the placed databases of run
007 and copied there.

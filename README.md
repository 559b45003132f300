# aqaba-agg

aqaba-agg is the in-network reduction slot engine of a collective switch. It takes contributions on
four 48-bit valid/ready streams, looks up each group's slot window in one of four copies of a
1,024-group table, steers each contribution by slot to one of four identical slices, and posts a
96-bit completion when a slot has heard from every member of its group. A slice is a pipelined
read-modify-write over 512 slots in eight 1R1W macros, with SEC-DED, same-slot forwarding and a
scanner that ages out abandoned slots. The design is built in ASAP7 for 1.1 GHz (release 1.5, a
metal-only change of release 1.4's top; the 1.0 GHz grade is release 1.2, see Speed grades below).
The four slices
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

Figures come from release 1.5, the metal-only change of release 1.4's top, commit `5efa5c9`: the
closing `make signoff THREADS=6 SIGNOFF_OPTIONS=--release` from a clean checkout with an empty build
folder (run 113 of the run table, [runs/025-release-1.5.rst](runs/025-release-1.5.rst), 70 minutes),
and the hand-off, the hold buffer count, the metal-only rehearsal, the bench runs and four more DRC
draws on the release checkout and layout (run 114). The slices are release 1.4's, byte for byte.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| core_clk 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 30 ps setup uncertainty | WNS >= 0, and +20 ps in func mode at each level and flat | slice +37.9 ps; top +26.2 ps (`g_lane[2].u_ingress.skid_main[47]`, a held address bit, from `in2_valid`); flat +26.2 ps on the sign-off's parasitics (+24.6 ps on the layout's own) | run 113 |
| hold with 8 ps uncertainty, at FF too | >= 0 in both modes at each level and flat | slice +6.4 ps; top +3.7 ps; flat +3.7 ps (+2.4 ps on the layout's own parasitics) | run 113 |
| cfg_clk 550 MHz, bus_clk 1.1 GHz, scan shift 100 MHz | every clock closes in func and shift | both levels, both modes, every corner | run 113 |
| port budgets: contributions 500 ps, completions 450 ps, bus 360 ps, AXI 1.0 ns | met | met in both modes | run 113 |
| contribution to completion, no contention | at most 13 cycles | 13 cycles | `+test=latency` in run 113 |
| contributions per slice per cycle, every slice offered one each cycle | 1000 per thousand | 1000 | `+test=workload` in run 113 |
| slice power at the workload, SLVT leakage and spares included | at most 40 mW | 31.52 mW | run 113 |
| top power at the workload, slices included | reported beside release 1.4's 167.76 mW | 167.78 mW (the top's own 41.69 mW) | run 113 |
| top hold buffers | at most 800 | 756, as in release 1.4 (the change added none) | `make count-hold-buffers` (114) |
| spare cells, every kind of the mix | 1% to 3% of the placed cells, every row site within 25 um of each kind | slice 232 (1.62%), worst 19.6 um; top 536 (1.95%, 6 of them used), worst 21.1 um over all spares; over the 530 unused ones the BUFx4, AO21 and AO22 kinds leave 81, 87 and 91 row stretches beyond 25 um, up to 43.6, 44.3 and 44.8 um at (123.8, 196.42) um beside the used cluster `spare_29`, listed by the check | `make check-routed` (113) |
| SLVT share of cells | at most 28% per level | slice 1.1%; top 4.0% | `make check-routed` (113) |
| slice aspect and utilization | 1.5:1 at 52% to 54% (routed) | 1.500:1 at 53.3% (113.02 x 75.33 um), spares included | `make check-routed` (113) |
| channel between the slices of a row | at most 12 um | 11.826 um | `make check-routed` (113) |
| routing layers | slices to M6, top to M7, M8 and M9 power | as specified | run 113 |
| static IR drop at 1.25 x peak power | 3% per rail (0.8% slice, 1.6% top), and at most 1.4% on every top rail | slice 0.26% on VDD_AGG and 0.21% on VSS; top VDD 1.11%, VDD_AGG 0.78%, VSS 0.94% | run 113 |
| clamps and four-state simulation of the final netlist | no unclamped slice output, release within 200 cycles | every slice output drives only its clamp; release 143 cycles after power-good | `make netlist-isolation` (113) |
| memory BIST of all 36 macros over AXI | passes on the final netlist | 36 of 36 macros tested, every fail bit clear | `make netlist-bist` (113) |
| scan chains | about 4 a slice, 8 in the top | 4 of 735 in each slice, 8 in the top, all 24 shifted through on the routed netlists | `make scan-sim-final` (113) |
| coverage | 90% of lines and branches | slice 99.5% and 99.4%; top 99.4% and 98.8% | run 113 |
| mutants | the limits' share caught | slice 93.3% (80% of control mutants); top 93.3% (95%) | run 113 |
| placed cells | about 97,000 | 84,861 without taps or fillers (4 x 14,337 in the slices, 27,513 in the top), spares included | `make check-routed` (113) |
| metal-only change: cells added, removed, resized, moved | none | 0, 0, 0, 0; `frozen` passes 17 of 17 items | run 113 |
| sign-off with the release bars | SIGNOFF PASS | slice PASS (29 checks); top PASS (31 checks, `frozen` among them); the lock check passes at both | run 113 |

Release 1.4 against release 1.5, both at 909 ps:

| figure | release 1.4 | release 1.5 |
|---|---|---|
| setup at SS in func mode: slice, top, flat | +37.9, +27.0, +37.9 ps (run 099) | +37.9, +26.2, +26.2 ps (run 113); the top's and the flat worst is now a held address bit of lane 2 |
| hold at FF in both modes: slice, top, flat | +6.4, +3.5, +3.5 ps (run 099) | +6.4, +3.7, +3.7 ps (run 113) |
| top power at the sign-off's workload, slices included (the top's own) | 167.76 mW (41.66 mW) (run 099) | 167.78 mW (41.69 mW) (run 113); that workload keeps `in_data` still between contributions |
| idle workload (random `in_data` between contributions, TT, `make power-idle-gain`): table address toggles | 62,169 (run 113) | 46,811 (run 113); lanes 2 and 3 from 15,421 and 15,606 to 7,768 and 7,901 |
| idle workload: the top's cells and tables in the report, and the table address pins outside it | 27.0819 mW and 0.2223 mW (run 113) | 27.0514 mW and 0.1674 mW (run 113): a gain of 0.031 mW and 0.055 mW, about 0.085 mW |
| hand-off check, top in func mode at SS: setup, hand-off against sign-off | -15.1 against +27.0 ps with the old SDC (run 100); +27.8 against +27.0 ps with the new SDC on release 1.4's files (run 109) | +24.6 against +26.2 ps (run 114) |
| hand-off check, top in func mode at FF: hold | +3.1 against +3.5 ps (run 109) | +3.1 against +3.7 ps (run 114) |
| placed cells at the top, synthesized cells (`synth_cells` of the sign-off, from the new RTL) | 27,513; 19,528 (run 099) | 27,513; 19,633 (run 113) |
| spares used, by kind | none | 6: AO21, AO22 and BUFx4 of clusters 29 and 33; 65 of each of those kinds and 67 of the others stay free at the top, and all 232 in the slice (run 113) |
| nets routed again (`nets_rerouted` of the sign-off), nets the change touches | | 22 and 22: 6 new nets, 12 routed again (4 of them the two clusters' tie nets), 4 that gained a branch; no net was cut (run 113) |
| masks changed | | top cell: M2, M3 and M4 wiring (XOR 17.73, 30.89 and 20.68 um2) and the V1, V2 and V3 vias (VIA12 43 removed and 54 added, VIA23 97 and 128, VIA34 21 and 78); M1 and every layer from V4 and M5 up unchanged; the slices unchanged (`scripts/mask_diff.py` on run 110's GDS, which run 113 rebuilt byte for byte) |
| static drop at 1.25 x peak power: slice VDD_AGG, VSS; top VDD, VDD_AGG, VSS | 0.26%, 0.21%; 1.11%, 0.78%, 0.94% (run 099) | 0.26%, 0.21%; 1.11%, 0.78%, 0.94% (run 113) |
| SLVT share: slice, top | 1.1% and 4.0% (run 099) | 1.1% and 4.0% (run 113) |
| hold buffers at the top, by group (`make hold-buffer-groups`) | 756: bus inputs 579, contributions 135, table access 23, scan hops 11, others 7, completion data 1 (run 100) | the same 756 in the same groups (run 114) |

## Status

### Release 1.5

Release 1.5 is a metal-only change of release 1.4's top, signed off with the release bars at both
levels from one `make signoff` in a clean checkout beside the locked limits: the slice's run ends
`SIGNOFF PASS` with 29 checks and the top's with 31, `frozen` among them, and every project check of
that run passed (run 113). `signoff/pending` holds no row. The default build lays out release 1.4's
base byte for byte, from release 1.4's design sources kept in `rtl/release-1.4/`, and then runs the
change stage on the routed top (`flow/aqaba_agg/change*.tcl`, specification section Metal-only change
of release 1.5). The runs are recorded in [runs/025-release-1.5.rst](runs/025-release-1.5.rst).

Closed in release 1.5:

- Part of review finding S3: lanes 2 and 3 hold the upper four bits of their table address
  (`skid_main[47:44]`) in every cycle without a read, made with six spares of clusters 29 and 33
  (AO21, AO22, BUFx4 in each lane) and new wiring on M2 to M4 only. No cell was added, removed,
  resized or moved; 24 pins moved; 22 nets were routed (6 new, 12 routed again, 4 with a new branch,
  none cut), and the sign-off's `nets_rerouted` reads 22. The sign-off's `frozen` check holds the
  base layers, ports, pins, pin order, outline, clock tree and every layer from V4 and M5 up to
  the routed top before the change (17 of 17 items), and `equiv`, `rtl` and `gatesim` pass on the
  changed netlist (run 113).
- Proofs of the change from reset: the held bits do not change in a cycle without a read (`make
  address-hold`, which fails both on release 1.4's lane and on a lane whose bits wait for `in_valid`
  alone: `make address-hold-bad`), and the lane as lanes 2 and 3 build it equals release 1.2's with the
  table address compared in read cycles (`make equiv-ingress-held`); `make equiv-ingress` still
  passes on the default lane. All three are CI steps.
- The idle workload's power run (`make power-idle-gain`, among the release run's checks) measures
  the gain on the routed top before and after the change: about 0.085 mW at TT (run 113), against
  the 0.35 mW that the whole change would give (trial layout, [doc/power.rst](doc/power.rst)).
- The hand-off SDC holds each port budget as a plain number at its corner, one file for each level,
  mode and corner, and the hand-off check judges setup and hold at SS and FF against the sign-off,
  prints its ten worst paths, and fails on a difference over 3 ps that no endpoint explains or on a
  port path more than 5 ps kinder than the sign-off; `make handoff-check-bad` sees it fail on four
  wrong SDCs (run 114). The top reads +24.6 ps of setup at SS in func mode against the sign-off's
  +26.2 ps (release 1.4's old SDC: -15.1 against +27.0).
- The review findings of release 1.4 are answered in the run record: the slice's worst path of each
  release and the cause of its loss, the top's DRC over four more draws, and the `cfg_clk` leaf
  nets in both extractions. The review of release 1.5's plan is findings U1 to U8 in
  [doc/design_review.rst](doc/design_review.rst).

Open items:

- Review finding S3 is only partly made: the lower four address bits of lanes 2 and 3 and all eight
  of lanes 0 and 1 still follow an idle lane's `in_data`. The whole change met the +20 ps target in
  no form that release 1.4's spares could make (runs 103 to 108; at sign-off run 106 read +12.9 ps
  with `in_valid` taken before its port buffers, which the electrical check fails, and run 107
  -26.4 ps), since `in_valid` arrives late at the lanes' port buffers and the clusters that a lane
  needs lie about 40 um from them. It waits for the next all-layer spin. The locked lane
  comparison bench (`make sim-ingress`) passes on the default lane and on this release; with all eight
  bits held it fails its own coverage rule without a mismatch, so that spin needs a bench change too.
- DRC: two of the four extra draws on the release layout fail rule M4.S.2 (8 and 18 markers; the
  release run's draw and the other two pass, run 114). Every marker lies inside a slice, at the pin
  edge of `u_banks.g_bank[2].u_ram_lo`, where the slice's M5 VSS strap drops a VIA45 onto the macro's
  VSS pin 34 nm from the M4 wire into the neighbouring signal pin, 15 places in each slice copy. The
  slice's own sign-off, which draws the register file from its LEF pins, reports none of them. The
  slices could not change in this release; the fix (keeping that strap's vias off the pin edge) is
  for the next all-layer spin. The five draws checked 244 distinct windows of 600, which hold every
  window that the change's nets cross except two of the six under `port_net1330` (run 114). The
  miss is not in `signoff/pending`: with a row for it, the draw that the release run makes fails on
  a row under which nothing fails (run 116).
- Setup at the top is +26.2 ps, at the held bits of lane 2 from `in2_valid` (release 1.4: +27.0 ps at
  `scan_out[14]`), 6.2 ps over the +20 ps target. The flow's own final report reads these registers
  7 to 10 ps lower, since it counts the input budget from a later reference arrival.
- The spread of the unused spares: three kinds (BUFx4, AO21, AO22) leave row stretches up to 44.8
  um from a free spare of their kind beside cluster 29, which the change used; the check lists them.
- The flow still reads the output budgets 28 to 38 ps short, since this release leaves the SDC that
  the base stages read unchanged; the specification says how the next all-layer spin reads them.
- The slice's setup stays at +37.9 ps (release 1.3: +63.1 ps, whose worst path, `u_pipe.s2_word[55]`
  to `u_pipe.s3_slot[51]`, reads +62.8 ps in release 1.4). The loss lies in the scanner's
  `raw_word[88]` to `row_pointer[0][1]` path (+140.7 ps in release 1.3), whose cells stayed RVT once the spare flops' tree and
  the port buffers ahead of the repair moved the router's repair to another state (run 111); no single
  change takes it back.
- The `cfg_clk` leaf nets read 1.08 to 1.30 times heavier in the router's extraction than in the
  sign-off's (median 1.16, run 111); the flow's 4 ps hold allowance on the crossing to `core_clk` is
  unchanged.
- The hand-off check judges the router's timing at SS and FF only. OpenSTA is shown beside it, and
  with the kit's clock-gate view it reads the top's shift-mode hold at -160.6, -120.3 and -99.7 ps at
  SS, TT and FF where the sign-off reads +12.5, +8.2 and +3.7 ps (run 114); at TT, also shown only,
  the lockup latch's common-path difference is not recorded, so the router's shift setup there
  lists one unexplained end. The check does not confirm that the sign-off's report belongs to the handed-off
  layout (review finding U8).
- The top's DRC draws a sample of its windows each run (120 of 600).
- The review of the specification's sections on the change and on the hand-off SDC (findings U1 to
  U8) came after the trial layouts of the change (runs 101 to 108) and the development layout of the
  release's part (run 110), not before the first change layout. Its serious findings have a check or
  a run each; U8 stays open.
- Carried from release 1.4: a read gate's enable stuck at 1 survives the sign-off's mutant draws
  (caught by the bench's `pulse_needs_enable`), and the bench runs `core_clk` at 910 ps for
  `+period_ns=0.909`. The bench is locked.

### Release 1.4

Release 1.4 is the next all-layer spin of the 1.1 GHz grade, signed off with the release bars at
both levels from one `make signoff` in a clean checkout beside the locked limits: the slice's run
ends `SIGNOFF PASS` with 29 checks and the top's with 30, the lock and record checks among them, and
every project check of that run passed (run 099). `signoff/pending` holds no row. It adds spare
cells at both levels for later metal-only fixes and cuts the top's hold buffers at their cause. The
function, memories, outlines, pipeline and period are release 1.3's, and the RTL is unchanged. The
runs are recorded in [runs/024-release-1.4.rst](runs/024-release-1.4.rst).

Closed in release 1.4:

- The specification's sections Spare cells and Hold buffers of the top, reviewed before the first
  layout (findings T1 to T11 in [doc/design_review.rst](doc/design_review.rst)).
- Spare cells placed by `flow/common/spares.tcl` after global placement: inverters, BUFx4, NAND2,
  NOR2, AO21, XNOR2, AO22 (the kit has no 2:1 multiplexer) and the scan flop SDFHx1, clocked by
  `core_clk` and kept out of the scan chains, in clusters on a 17 um checkerboard with fill-in to 20
  um. The slice has 29 clusters and the top 67. The placed-design check counts them by kind and
  measures their spread (`make check-floorplan`, `make check-routed`), and CI sees it fail on the
  slice with one cluster removed (`make check-spares-bad`). `make handoff` writes each level's spare
  list, and the integration notes describe a metal-only fix with them.
- A metal-only fix stage and its rehearsal (`make rehearse-metal-fix`, outside the default build):
  on the release layouts both levels passed the sign-off's `frozen` (base layers) and `routing`
  checks (run 100).
- Hold fixes H2 to H6 of the specification: port buffers ahead of the hold repair, the forwarded
  `cfg_clk_out` fed from the `cfg_clk` tree above the AXI leaves, the kit's delay cells for the hold
  repair only, the top's margin at 2 ps, and 4 ps more hold uncertainty in the flow alone on the
  crossing from `cfg_clk` to `core_clk`, where the router's extraction reads the `cfg_clk` tree
  heavier than the sign-off's (run 094). The top carries 756 hold buffers against 2,206 in release
  1.3 and the slice 64 against 160.
- The output buffer behind the fourth slice's scan-out clamp is sized by the setup repair
  (`scan_out[22]` from -0.31 ps in run 093 to +34.1 ps in run 095).
- The ingress change of release 1.3 is proven by equivalence from reset against release 1.2's lane,
  with the table address compared only in cycles that read (`make equiv-ingress`, a CI step); the
  reload of a full entry fails it (`make equiv-ingress-bad`).
- The flat comparison times every endpoint of the first flat run on the sign-off's parasitics as
  well. Release run 098 of `91361fb` failed that check alone, for want of one endpoint's figure,
  with both levels signed off. Run 099 repeated the whole release run after the fix.

Open items:

- Setup at the top is thinner than in release 1.3 (+27.0 ps against +41.7 ps), at the output
  budgets of the scan outputs behind the slices' clamps (`scan_out[14]`, `scan_out[22]`). The
  router's timer counts an output budget's reference register at its early arrival and reads these
  outputs some 28 to 38 ps short of the sign-off, so the flow's repair takes them for out of reach
  (run 094).
- The flow's hold allowance on the crossing from `cfg_clk` to `core_clk` is sized from one layout
  (run 094: 2.2 to 4.0 ps between the two extractions at 16 ends). Its 4 ps just cover the largest,
  with the repair's 2 ps margin on top. The router's extraction is otherwise within about 0.6 ps of
  the sign-off's at the median end.
- The top's hold buffers moved by up to 86 between layouts that differed only in where the output
  buffers stand (runs 088 and 090), so the margin to the target (44 in run 100) rests on the layout.
- The spares are RVT and have been used for no functional fix. A fix needing a wide enable takes
  the cluster's BUFx4 and a second repeater from the next cluster, and a select across several bits
  is beyond one cluster.
- A read gate's enable stuck at 1 survives the sign-off's draws at both levels, since it changes
  only power. The gate's assertion `pulse_needs_enable` catches it in the project's bench runs
  (review finding M4). The other survivors and their tests are in [doc/mutants.rst](doc/mutants.rst).
- The lanes' idle loads toggle the tables' address pins in cycles without a read (review finding
  S3); the loads are not gated.
- `+test=reset_cfg +access_at_release` runs in `make sim`; the sign-off's bench runs the design
  file's run list, which the locked bench leaves as it was.
- The top's DRC draws a sample of its windows each run (120 of 600).
- The hand-off check times the top alone from the hand-off SDC and views, for information, and
  reads -15.1 ps of setup at SS in func mode where the sign-off reads +27.0 ps (run 100; release
  1.3: +6.7 ps against +52.8 ps, run 079). Its worst path was not reported. The flow's own final
  report of the same layout reads -9.0 ps at `scan_out[14]`, an output budget, for the reason above.
  An integrator who times the block from the hand-off SDC with such a timer sees the lower figure.
- The bench waits half the period at 1 ps precision, so `+period_ns=0.909` runs `core_clk` at 910 ps,
  as the sign-off's power check reports. The bench is locked.

### Release 1.3

Release 1.3, the 1.1 GHz grade, is signed off with the release bars at both levels, from one `make
signoff` in a clean checkout beside the locked limits: the slice's run ends `SIGNOFF PASS` with 29
checks (run 076) and the top's with 30 (run 077), and the lock check passes at both. Every project
check of that run passed (run 078), and `signoff/pending` holds no row. The grade's own targets are
met: setup is at least +20 ps in func mode at each level and in the flat timing (+33.0 ps at the
least), hold is met at FF in both modes at both levels and in the flat timing, the top carries 2,206
hold buffers (at most 2,700), a slice draws 31.57 mW at the workload (at most 40), SLVT is 4.4% of
cells at the most (at most 28%), and every top rail drops at most 1.06% (at most 1.4%), VDD from
1.47% in release 1.2.

Release 1.2 (1.0 GHz) against release 1.3 (1.1 GHz):

| figure | release 1.2 | release 1.3 |
|---|---|---|
| core_clk period (cfg_clk) | 1,000 ps (2,000 ps) | 909 ps (1,818 ps) |
| setup at SS in func mode: slice, top, flat | +76.3, +70.2, +67.6 (slices +70.0) ps (runs 066 to 068) | +63.1, +41.7, +33.0 (slices +50.5) ps (runs 076 to 078) |
| hold at FF in both modes: slice, top, flat | +7.3, +5.0, +5.3 (slices +8.0) ps (runs 066 to 068) | +6.0, +4.2, +4.4 (slices +8.0) ps (runs 076 to 078) |
| slice power at the workload | 29.75 mW (run 066) | 31.57 mW (run 076) |
| top power at the workload, slices included (the top's own) | 158.1 mW (39.1 mW) (run 067) | 167.2 mW (40.9 mW) (run 077) |
| placed cells without taps and fillers: slice, top | 13,674 and 27,303 (runs 066, 067) | 13,938 and 27,125 (runs 076, 077) |
| synthesized cells: slice, top | 12,347 and 19,707 (runs 066, 067) | 12,525 and 19,522 (runs 076, 077) |
| SLVT share: slice, top | 0.7% and 2.4% (run 068) | 1.7% and 4.4% (run 078) |
| hold buffers: top, slice (`make count-hold-buffers`) | 2,429 and 163 (run 069) | 2,206 and 160 (run 079) |
| slice utilization (routed) | 53.0% (run 068) | 52.9% (run 078) |
| static drop: slice VDD_AGG, VSS | 0.21%, 0.18% (run 066) | 0.18%, 0.19% (run 076) |
| static drop at the top: VDD, VDD_AGG, VSS | 1.47%, 0.73%, 0.89% (run 067) | 1.06%, 0.78%, 0.88% (run 077) |

Closed in release 1.3 ([runs/023-release-1.3.rst](runs/023-release-1.3.rst)):

- The period is one setting (`constraints/grade.tcl`), read by both levels' constraints, the layout
  stages, the bench runs and, through `scripts/grade.py`, the design files; `make check-grade`
  compares them in CI. The slice's partition budgets are derived again for 909 ps (550 ps outside
  the slice, 329 ps inside) in [doc/constraints.rst](doc/constraints.rst).
- Release 1.2's layouts timed at 909 ps (run 070: slice -14.7 ps, top -20.8 ps, flat -23.4 ps)
  gave the classes of failing paths, each with its cause, fix and expected gain in the
  specification, section Speed grade of 1.1 GHz, which was reviewed before the first layout
  (findings S1 to S11 in [doc/design_review.rst](doc/design_review.rst)).
- The tables' clock buffers hang three levels above the nearest register leaf, so the tables are
  clocked 23 ps ahead of the lanes' lookup registers (useful skew): the table read went from
  -20.8 ps to +102.6 ps, with +48.5 ps of hold into the tables and +174.3 ps out of them at FF in
  both modes and no hold buffer on either side (run 071).
- The lane's skid entries load the contribution data whenever they will be free, so `in*_valid`
  no longer drives the skid registers' enables (run 070: -2.5 ps). Every output is unchanged cycle
  for cycle but the table address in cycles without a read; `make sim-ingress` runs release 1.2's
  lane beside the new one in CI, and no register or cycle of latency is added.
- The top's floorplan removes the channels' rows beyond 25 um from the spine, so no cell stands at
  the channels' outer ends, the VDD grid's weakest points: VDD drops 1.06%, against 1.47% in
  release 1.2 at 1.0 GHz. The die and the channels are unchanged; the sign-off's core area, the
  rows' bounding box, reads 34,810 um2 where it read the die's 58,702.
- Synthesis stops when it cannot run a line of the constraints (review finding S10).
- The top's sign-off record takes its power from a whole run (run 075), which counts each slice
  with the power of its own run.

Open items:

- The top's hold buffers moved by up to 360 between layouts that differed only in the slice's
  abstract in release 1.2 (2,437, 2,792 and 2,429 in runs 060, 063 and 065), so the margin to the
  target (494 in run 079) rests on the layout. The passing bus's inputs take most of them, since
  their registers' clock spans the die and the 5% derate parts its early and late arrivals.
- Setup margin is thinnest at the top: the worst paths run from the power sequencer's
  `data_open` register to the completion merge's data registers (+41.7 ps at sign-off, +33.0 ps
  flat) and from the lanes' lookup registers to the skid registers (+46.8 ps); the flat timing's own
  extraction reads them 8 to 11 ps worse than the sign-off's.
- A read gate's enable stuck at 1 survives the sign-off's draws at both levels, since it changes
  only power. The gate's assertion `pulse_needs_enable` catches it in the project's bench runs,
  which the sign-off's draws do not run, and it passes when the enable is unknown (review finding
  M4). The slice's draw leaves five other survivors and the top's two, each with its test or
  assertion ([doc/mutants.rst](doc/mutants.rst)). A mutant that loads a full skid entry again with
  the same data would survive the locked bench (review finding S4); `make sim-ingress` catches such a
  reload.
- The lanes' idle loads toggle the tables' address pins in cycles without a read (review finding
  S3); the plan bounds the cost at under 0.3 mW for the four lanes, which the sign-off's workload,
  with its contribution data held while `in_valid` is low, does not show. The loads are not gated.
- `+test=reset_cfg +access_at_release` runs in `make sim`; the sign-off's bench runs the design
  file's run list, which the locked bench leaves as it was.
- The top's tree stage reads the modes' constraints a second time after the tree (review finding
  M3); the routing and repair stages read them afresh.
- The top's DRC draws a sample of its windows each run (120 of 600).
- The hand-off check times the top alone from the hand-off SDC and views, for information, and reads
  +6.7 ps at SS in func mode at `scan_out[20]`, where the sign-off reads +52.8 ps at that output. In
  that session the output budget's reference register (`-reference_pin`) is timed as a capturing
  clock path, at its early arrival under the SDC's 5% derate (312.6 ps, against 367.4 ps late), less
  11.1 ps of reconvergence credit, which accounts for 43.7 ps of the 46 ps. An integrator who times
  the block from the hand-off SDC with OpenSTA sees the lower figure (run 079).
- The bench waits half the period at 1 ps precision, so `+period_ns=0.909` runs `core_clk` at 910 ps,
  as the sign-off's power check reports; the workload's power reads about 0.1% low (about 0.03 mW
  in a slice). The bench is locked.

## Releases

Each release is named by its commit, and each rebuilds from its own commit: `make final` in a clean
checkout of that commit lays it out again. The repository carries no tags. The default build is release 1.5
(`5efa5c9`), the metal-only change of release 1.4's top; release 1.4 (`c18c8c2`) is the 1.1 GHz grade
with spare cells, release 1.3 (`2a06646`) the same grade without them, and release 1.2 the 1.0 GHz
grade.

Release 1.4 builds in two ways. Its own commit rebuilds it whole: `git checkout c18c8c2`, then `make
final` (or `make signoff`). In this checkout the default build also lays out release 1.4's layouts
on the way: `make final` routes both levels from the sources in `rtl/release-1.4/`, and
`build/agg_slice/` and `build/aqaba_agg/6_final.*` are then release 1.4's slice and top byte for byte
(DEF, GDS, netlist, SPEF and views, runs 110 and 113); only the change stage's output in
`build/aqaba_agg/change/` is release 1.5. The hand-off (`make handoff`) and `make signoff` use release
1.5's top.

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `83fcebf` | 040 to 044 | first release: both levels signed off with the release bars (slice 29 checks, top 30), the hand-off views and these documents. The layout is that of `50bcb31`; `83fcebf` adds the sign-off record and the documents. A clean checkout rebuilds it byte for byte (run 045) |
| 1.1 | `83c061c` | 045 to 053 | the core side's copy of AGE_LIMIT gets a reset, brought into release 1.0's routed top as a functional ECO (19 cells added, 45 hold buffers removed, 37 nets routed again, every other cell and wire held); the slices unchanged; the reset pins' rules and latencies, the end of a `cfg_clk` pause and the outcome of a table access cut by a configuration reset in the interface; new bench cases for review findings K2 to K5 and for the surviving mutants |
| 1.2 | `6b8e463` | 054 to 069 | both levels laid out afresh: clock gates on the slices' bank macro clocks (a slice from 60.85 to 29.75 mW), hold repaired in both modes only up to its margin (1,802 fewer hold buffers at the top), the flat timing's model of the clock gates corrected, the AXI port keeps an access taken at the edge where a configuration reset arrives, the slice's abstract redrawn at its pins, what a BIST start does to contributions in flight in the specification, review findings M1 to M4. The release run is of `6b8e463`; the commits after it add the layout pictures, the run records and these documents, and change no file that the build reads |
| 1.3 | `2a06646` | 070 to 079 | the 1.1 GHz grade (core_clk 909 ps) of the same function, memories, outlines and pipeline; release 1.2 stays the 1.0 GHz grade. The period is one setting; the slice's partition budgets derived again; the tables clocked ahead of the lanes' lookup registers; the skid entries' loads freed of `in*_valid`; the channels' outer rows removed (VDD drop 1.47% to 1.06%); review findings S1 to S11. The release run is of `2a06646`; the commits after it add the layout pictures, the run records and these documents, and change one comment in the top's clock tree script, with which the top rebuilds from the tree byte for byte (DEF, GDS, netlist and views) |
| 1.4 | `c18c8c2` | 080 to 100 | the next all-layer spin of the 1.1 GHz grade: spare cells at both levels (29 clusters of eight kinds in the slice, 67 at the top) with a metal-only fix stage and its rehearsal; the top's hold buffers cut at their cause from 2,206 to 756 (port buffers ahead of the hold repair, `cfg_clk_out` fed from the `cfg_clk` tree, the kit's delay cells, the margin at 2 ps, a hold allowance on the crossing from `cfg_clk` to `core_clk`), the slice's from 160 to 64; the ingress change proven by equivalence; review findings T1 to T11. The release run is of `c18c8c2`; the commits after it add the layout pictures, the run records and these documents, and correct one comment in the top's routing script, with which the top rebuilds from routing byte for byte (DEF, GDS, netlist, SPEF, views and abstract) |
| 1.5 | `5efa5c9` | 101 to 116 | a metal-only change of release 1.4's top: lanes 2 and 3 hold the upper four bits of their table address in cycles without a read (part of review finding S3), made with six spare cells and new wiring on M2 to M4 of 22 nets, signed off with `frozen` against the routed top before the change; release 1.4's base built byte for byte from its own sources in `rtl/release-1.4/`; proofs of the held bits and of the lane against release 1.2's; the idle workload's power run; the hand-off SDC as plain numbers a corner, with a check that can fail; review findings U1 to U8 and the review findings of release 1.4 (slice setup, DRC draws, `cfg_clk` leaf nets). The release run is of `5efa5c9`; the commits after it add the held-bit proof's second bad input and the held lane's proof against release 1.2 (CI steps), the review table, the mask comparison, the pictures of the changed top, the run records and these documents, the DRC window map's boxes from a routed DEF, the bad-SDC check's expected messages and the sign-off record of the changed top (run 115), and change no file that the layout stages, the views or the sign-off read |

What changes for the integrator is listed in [doc/integration.rst](doc/integration.rst), sections
Changes in release 1.5, Changes in release 1.4, Changes in release 1.3 and Changes in release 1.2. The hand-off views build with `make final handoff`.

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
against `constraints/grade.tcl`), the clock divider and reset control bench (`make sim-clocks`), the
AXI slave's bench across configuration resets (`make sim-axi-reset`), the lane comparison bench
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
`make netlist-reset`, `make netlist-isolation`, `make netlist-bist` and `make power-idle-gain` (the
idle workload's power on the routed top before and after the change stage). It runs outside CI and
takes about an hour on six threads (`make signoff THREADS=6`; `SIGNOFF_OPTIONS=--release` applies the
release bars). It ran as one command from a clean checkout for run 113 (70 minutes; release 1.4, run
099: 58 minutes).

### Speed grades

The period of `core_clk` is one setting: `set core_period 909` in
[constraints/grade.tcl](constraints/grade.tcl), in ps at SS. Both levels' functional constraints
source it, make reads it for the layout stages and for the bench runs' `+period_ns`, and the
sign-off's design files carry it in ns. `cfg_clk` follows at twice the period.

- The 1.1 GHz grade (909 ps) is the default: `make final` or `make signoff` in a checkout of this
  branch builds release 1.5 (release 1.4's base and the change stage); release 1.4 builds from
  `c18c8c2` and release 1.3 from `2a06646`.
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
`make change-trial` (the whole S3 change in every lane, on a layout of its own, for the record),
`make power-idle-gain`, `make handoff-check-bad` (the hand-off check on four wrong SDCs, which must
each fail it),
`make scan-sim`, `make ir-estimate`,
`make layout-pictures`, `make model`, `make m6-use` (M6 over the tables and the tables' read data
on the routed top), and `make handoff` (the views for chip integration, with stand-alone SDC
checked at every corner, in `build/handoff/`). Make `build/` a link to a folder outside the checkout
before a long build. A stage reruns only when the content of its scripts and settings changes, or a
stage before it was redone.

The layout pictures in `doc/` are drawn by `make layout-pictures` and copied there: each level
routed (`doc/agg_slice_routed.png`, `doc/aqaba_agg_routed.png`) and with its spare cells marked among
the macros and the slices' outlines (`doc/agg_slice_spares.png`, `doc/aqaba_agg_spares.png`). The
top's are drawn from run 110's changed layout, which release run 113 rebuilt byte for byte, with the
six spares that the change uses drawn larger; the slice's from run 093's layout, which runs 095, 099
and 113 rebuilt byte for byte.

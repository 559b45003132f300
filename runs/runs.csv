run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,agg_slice,global placement,60.6,0,not run,not run,not run,3985,outline 263 x 1972 sites from the synthesis rule; placed utilization 52.7%
001,agg_slice,global placement,93.4,0,not run,0,not run,3997,outline 271 x 2033 sites from the placed scan netlist; density 0.65
002,agg_slice,global placement,135.6,0,not run,0,not run,3997,density 0.5; kept
002,agg_slice,global placement,58.3,0,not run,0,not run,4011,uniform density
003,aqaba_agg,global placement,91.3,0,not run,0,not run,41918,bus stages placed freely
003,aqaba_agg,global placement,98.5,0,not run,0,not run,42013,bus stages fenced at the spine's ends; kept
004,agg_slice,global placement,109.2,0,not run,not run,not run,3998,first placement of the ready netlists
004,aqaba_agg,global placement,57.6,0,not run,0,not run,41879,first placement of the ready netlists
005,aqaba_agg,global placement,142.6,0,not run,0,not run,42248,lanes placed freely; kept
005,aqaba_agg,global placement,69.0,0,not run,0,not run,42113,lanes fenced against their tables in 8 um strips
005,aqaba_agg,global placement (failed),not run,not run,not run,not run,not run,not run,lanes fenced across the full lane width; detailed placement failed (DPL-0036)
006,aqaba_agg,global placement,78.7,0,not run,0,not run,41903,placer's buffering left out; 3658 cells added
006,agg_slice,global placement,115.2,0,not run,not run,not run,3987,placer's buffering left out; 830 cells added; kept
006,aqaba_agg,global placement,57.8,0,not run,0,not run,41824,placer's buffering left out on the new slice views; 3760 cells added; kept
007,agg_slice,global placement,73.8,0,not run,not run,not run,4445,CQ_DEPTH 16 on the 271 x 2033 outline; placed utilization 55.3%
007,agg_slice,global placement,109.4,0,not run,not run,not run,4456,CQ_DEPTH 16 on 287 x 2153 sites (116.26 x 77.49 um); placed utilization 49.5%; kept
007,aqaba_agg,global placement,70.5,0,not run,4.0% of die above 100%,not run,46159,die 244.51 x 251.10 um on the new slice views; kept
008,agg_slice,detailed route (failed),99.3,0,14.4,28 tracks over the adjusted capacity,758,not counted,chains not stitched; no obstruction along the macro pin columns
008,agg_slice,clock tree,68.5,0,7.6,not run,not run,4504,chains stitched; each macro clocked by a BUFx12f fed two levels above the leaves
008,agg_slice,global route,83.0,0,12.6,21 tracks over the adjusted capacity and none over the real one,not run,4519,M5 obstruction along the macro pin columns; grid cut back at the ports
008,agg_slice,routed and extracted,106.5,0,12.4,0,0,4519,no ECO needed; 15785 cells without fillers; routed utilization 50.2%; kept
009,aqaba_agg,clock tree,31.8,0,4.0,not run,not run,46175,on the routed slice's views; chains stitched
009,aqaba_agg,global route (failed),-23.7,-144.2,4.9,1608 tracks over the adjusted capacity and none over the real one,not run,46339,lanes' skid registers miss setup; detailed route finds no access to 216 pins of the eastern slices (off the track grid)
009,aqaba_agg,detailed route (failed),-9.1,-24.6,5.2,1391 tracks over the adjusted capacity and none over the real one,9,46196,scratch floorplan with a channel of 223 sites; VDD of the channel's edge rows cut off by the grid cut at the ports
010,agg_slice,global placement,73.6,0,not run,not run,not run,4451,IR estimate at peak with flat activity 0.2: VDD_AGG 0.78% and VSS 0.75% of 0.8%; 17.0 mW
010,aqaba_agg,global placement,38.9,0,not run,3.7% of die above 100%,not run,46120,grid aligned to the 50 um bump map; IR estimate at peak with flat activity 0.2: VDD 1.34% and VDD_AGG 1.10% and VSS 1.54% of 1.6%; kept
012,agg_slice,whole sign-off,103.7,0,13.2,0,0,9009,routed slice; SIGNOFF OPEN with 26 checks passed; VSS drop 0.96% of 0.8%; 60.8 mW at the workload
013,agg_slice,routed and extracted,67.4,0,9.7,0,0,4521,outline 279 x 2093 sites (113.02 x 75.33 um); macro clock buffers under a strap pair; routed utilization 53.1%
013,agg_slice,whole sign-off,77.7,0,9.6,0,0,8514,SIGNOFF FAIL with 26 checks passed; drop VSS 0.77% and VDD_AGG 0.87% of 0.8% at the bank macros; 60.8 mW at the workload
013,agg_slice,routed and extracted,72.3,0,9.5,0,0,4496,M5 straps every 2.7 um; routed utilization 52.8%; sign-off ir alone 0.38% on both rails; kept
013,aqaba_agg,routed and extracted,43.4,0,6.9,not counted,10,44281,channel of 219 sites; ports placed after the grid; 10 channel straps 9 nm beyond the die
013,aqaba_agg,routed and extracted,43.4,0,6.9,not counted,0,44281,straps from M5 up trimmed to the die; on the slice views with M5 every 5.4 um
013,aqaba_agg,detailed route (failed),-42.5,-64.0,-89.9,1834 gcell edges over the adjusted capacity,49,not counted,slice views with M5 every 2.7 um and the top synthesized again; 1424 hold buffers at global route; bus_clk leaf wires detour at the second bus stage
013,aqaba_agg,detailed route (failed),-31.9,-89.2,5.5,not counted,44,not counted,slice outputs kept from repair and clamps placed at the slice pins; faults left at the second bus stage
013,aqaba_agg,routed and extracted,57.9,0,8.1,not counted,4,44304,bus stages held to 12 um bands at the die's edges; 4 M3 spacings against the slice abstract beside bist_fail[5]; kept
014,agg_slice,whole sign-off,82.8,0,5.2,0,0,8514,SIGNOFF PASS with 27 checks passed; drop 0.38% on both rails at 60.8 mW; coverage 99.5% of lines and 99.4% of branches
015,aqaba_agg,whole sign-off (stopped),not counted,not counted,not counted,not counted,not counted,not counted,first whole run of the routed top; slack 36 of 36; fails: scan lockup latch not listed; two crossing entries match nothing; 883090 supply pins on no net; cfg_clk_out port without a buffer; drop not computed; stopped in drc
016,aqaba_agg,whole sign-off (stopped),not counted,not counted,not counted,not counted,not counted,not counted,cfg_clk_out buffered but the gate's net kept the port's name: a loop and fighting drivers in the netlist; stopped
017,aqaba_agg,whole sign-off (stopped),not counted,not counted,not counted,not counted,not counted,not counted,supply rules declared again after the placed DEF; cfg_clk_out through its own buffer; every earlier fault mended; drop VDD 2.02% of 1.6% at the first bus stage; stopped in drc
018,agg_slice,whole sign-off,82.8,0,5.2,0,0,8514,SIGNOFF PASS with 27 checks passed on the bench with the new checks; the run that the top's levels check reads
019,aqaba_agg,whole sign-off,45.4,0,8.2,0,0,58702,SIGNOFF FAIL with 28 checks passed; failed only ir: VDD 2.02% and VDD_AGG 3.31% and VSS 4.43% of 1.6% at 282.7 mW; drc on 120 of 600 windows
020,agg_slice,routed and extracted,72.3,0,9.5,32 tracks over the adjusted capacity and none over the real one,0,4496,finish stage run twice from the same routed database; GDS written without time stamps; the same 6_final.def and GDS sha256 60080467 both times
021,aqaba_agg,routed and extracted,42.1,0,8.6,756 tracks over the adjusted capacity and none over the real one,4,44302,finish stage run twice from the same routed database; GDS written without time stamps; the same 6_final.def and GDS sha256 0bf3b904 both times
022,agg_slice,routed and extracted,72.3,0,9.5,32 tracks over the adjusted capacity and none over the real one,0,4496,floorplan to GDS on the shared stage scripts; every database and report identical to before; kept
023,aqaba_agg,routed and extracted,42.1,0,8.6,756 tracks over the adjusted capacity and none over the real one,4,44302,floorplan to GDS on the shared stage scripts; every database and report identical to before; kept
024,aqaba_agg,flat timing,54.7,0,8.4,not run,not run,not counted,routed checks on the DEFs of runs 022 and 023; flat hold 8.4 ps in both modes; passed
025,aqaba_agg,global route,6.2,0,6.6,756 tracks over the adjusted capacity and none over the real one,not run,44301,run 019's layout timed again up to its hold repair: 9 ends under the 4 ps margin and none below 0 (worst +0.9 ps at FF); the repair adds 1158 buffers of which 113 on scan hops and 660 on the slices' completion data
026,aqaba_agg,global route (trial),not counted,not counted,4.2,not counted,not run,not counted,hold repair padding only the ends under the margin: 8 buffers in place of 1142; not kept
027,aqaba_agg,clock tree,26.8,0,4.0,not run,not run,44170,chains regrouped by clock leaf after the tree: hops across leaves 1577 to 242; 2263 hold buffers in place of 2357 and 6 on scan hops in place of 99
027,aqaba_agg,global route,16.2,0,6.8,1066 tracks over the adjusted capacity and none over the real one,not run,44290,1099 hold buffers in place of 1158 and 22 on scan hops in place of 113; worst SI hold before repair +8.7 ps in place of +6.5
027,aqaba_agg,routed and extracted,57.0,0,8.6,not counted,0,44290,3364 hold buffers in place of 3517 and 28 on scan hops in place of 212; no router marker on the abstract of run 028; kept
028,agg_slice,routed and extracted,72.3,0,9.5,0,0,4497,abstract with its edge metal as drawn and not merged (11193 rectangles in place of 2166); kept
029,aqaba_agg,router check of run 019's route,not run,not run,not run,not run,0,not counted,no marker against the abstract of run 028 and 4 M3 spacings beside bist_fail[5] against the merged one
030,aqaba_agg,drop estimate (placed),not run,not run,not run,not run,not run,not counted,earlier grid with each slice at 60.8 mW: VDD 1.84% VDD_AGG 3.29% VSS 4.40% against the sign-off's 2.02% 3.31% 4.43% of run 019
031,aqaba_agg,drop estimate (placed),not run,not run,not run,not run,not run,not counted,grid A: M8 and M9 2.0 um straps every 3.125 um; M5 every 2.7 um; M7 pairs every 2.7 um over the slices: VDD 0.98% VDD_AGG 1.78% VSS 2.30%
032,aqaba_agg,drop estimate (placed),not run,not run,not run,not run,not run,not counted,grid B: A with M7 pairs on the slices' pin middles and ends: VDD 0.97% VDD_AGG 1.64% VSS 1.75%
033,aqaba_agg,drop estimate (placed),not run,not run,not run,not run,not run,not counted,grid C: M7 over the slices alternating every 0.675 um: VDD 0.97% VDD_AGG 1.50% VSS 1.42%; kept
034,aqaba_agg,drop estimate (placed),not run,not run,not run,not run,not run,not counted,grid D: C with VDD_AGG outermost at the die's edge: VDD 0.97% VDD_AGG 1.43% VSS 1.49%; not kept
035,aqaba_agg,routed and extracted,29.7,0,8.8,not counted,0,not counted,grid C on the RTL of the freeze; 34336 cells; 1766 hold buffers at global route
036,aqaba_agg,sign-off ir only,not run,not run,not run,not run,not run,not counted,VDD 1.05%; VDD_AGG and VSS not counted because the slices drew no power without a slice run that judged their GDS
037,aqaba_agg,four-state netlist runs,not run,not run,not run,not run,not run,not counted,divider changed: netlist-reset-top 1175 and netlist-isolation 96 failed checks and BIST never started; configuration registers unknown when the core left reset
038,aqaba_agg,routed and extracted,62.3,0,7.3,not counted,0,not counted,core held until the configuration reset is taken: netlist runs pass; sign-off equiv and slack pass (+68.8 and +7.4 ps); electrical 5 SE pins at 0.372 ns over 0.32
039,aqaba_agg,routed and extracted,38.0,0,7.4,not counted,0,not counted,ECO takes 20 INVx1 on the scan-enable tree to INVx3: sign-off electrical 13 of 13 and slack pass (+40.5 and +7.4 ps)
040,agg_slice,whole sign-off (release),82.8,0,5.2,0,0,8514,make signoff from a clean clone of 065dc17 with --release: SIGNOFF PASS with 29 checks; drop 0.38% on both rails at 60.85 mW
041,aqaba_agg,whole sign-off (release; stopped),not counted,not counted,not counted,0,not counted,not counted,same make signoff: every check that ran passed but routing (308 M5 end-of-line keep-outs against the as-drawn slice abstract); drop VDD 1.13% VDD_AGG 1.50% VSS 1.56%; stopped in drc
042,aqaba_agg,project checks after layout,73.6,0,12.5,not run,not run,not counted,top rebuilt with the merged abstract (slice byte-identical): check-routed; scan-sim-final; netlist-reset; netlist-isolation; netlist-bist all pass
043,aqaba_agg,whole sign-off (release),77.7,0,12.4,0,0,58702,SIGNOFF PASS with 30 checks on the top of 50bcb31; drop VDD 1.15% VDD_AGG 1.50% VSS 1.56%; drc on 120 of 600 windows; mutants 100%
044,aqaba_agg,sign-off record,77.7,0,12.4,not run,not run,58702,--record on the layout of 043 for placement routing slack and exceptions: the top's rows of runs/signoff.csv rewritten
045,both,release 1.0 rebuilt (make final),not counted,not counted,not counted,not counted,not run,not counted,clean checkout of 83fcebf at six threads: top DEF 37af3ac5 and GDS ae8e31a2; slice DEF a78db076 and GDS 42319e16; the release's sums
046,aqaba_agg,release 1.0 top from rtl/release-1.0,not counted,not counted,not counted,not counted,not run,not counted,release 1.0's netlist synthesized from rtl/release-1.0 is byte-identical to the release's; the top rebuilt through the new rules has the same four sums
047,aqaba_agg,functional ECO (extracted),74.9,0,10.5,not counted,not run,58702,19 cells added; 45 hold buffers removed; 37 nets routed again; sign-off equiv rtl frozen structure crossings and timing pass; netlist-reset-top fails on release 1.0's netlist (8 checks) and passes on the ECO'd one
048,aqaba_agg,router markers at bist_fail[5],not counted,not counted,not counted,not counted,not run,not counted,four M3 spacings against the merged slice abstract; no top-side change clears them; a grown abstract strip does (slice change); sign-off routing 6 of 6 with them
049,both,mutants draws after the bench changes,not run,not run,not run,not run,not run,not counted,slice 29 of 30 (96.7%) and control 19 of 20 (95%; was 80%) with survivors agg_slice line 79 and agg_scanner line 126 flight_valid; top 30 of 30 and control 19 of 20 with survivor u_slice2.bist_pending; each named by its assertion
050,agg_slice,whole sign-off (release 1.1),82.8,0,5.2,0,0,8514,make signoff from a clean clone of 83c061c with --release: SIGNOFF PASS with 28 checks (lock not applicable: no locked limits beside the clone); layout byte for byte release 1.0's; mutants 96.7% and 80% of control
051,aqaba_agg,whole sign-off (release 1.1),77.9,0,9.3,0,0,58702,same make signoff: SIGNOFF PASS with 30 checks; frozen 6 of 6 with 19 cells added and 45 removed; equiv against the new synthesis; drop VDD 1.15% VDD_AGG 1.50% VSS 1.56%; mutants 96.7% and 95% of control
052,aqaba_agg,project checks after layout,73.6,0,-9.7,not run,not run,not counted,check-routed fails on flat FF hold in shift mode at u_age_timer.age_limit_core[0]/D (sign-off +9.3 ps on the same path); scan-sim-final; netlist-reset; netlist-isolation; netlist-bist pass
053,both,hand-off views,not run,not run,not run,not run,not run,not counted,make handoff in 52 s; SDC checks of both levels in both modes at three corners find no unconstrained endpoint
054,agg_slice,sign-off slack and power (bank macro clock gates),72.0,0,4.8,not run,not run,8514,first layout with the 16 gates on the macro tree: 29.76 mW at the workload (was 60.85 in run 050; about 33 expected from the count of clocked pins)
055,agg_slice,sign-off slack and power (gated branches after the tree),69.6,0,8.7,not run,not run,8514,gates hung after the tree on a feed buffer per bank and a pin buffer per gate: 29.75 mW; enables +117.3 ps setup at SS and +119.8 ps hold at FF (+130.3 ps after placement)
056,both,bench runs (AXI access at the reset's edge),not run,not run,not run,not run,not run,not counted,make sim 13 of 13 including +test=reset_cfg +access_at_release (failed in release 1.1); sim-4state 13 of 13; sim-clocks 8 of 8
057,aqaba_agg,route with the slice abstract redrawn at its pins,not counted,not counted,not counted,0,0,58702,release 1.1's top routed again on the new abstract: no router marker at bist_fail[5] (was 4); the sign-off's routing check passes at both levels
058,both,function draws with the clock gates,not run,not run,not run,not run,not run,not counted,slice mutants 28 of 30 and control 16 of 20; top 28 of 30 and 19 of 20; new survivor at both levels: a read gate's enable stuck at 1 (power only); coverage unchanged
059,aqaba_agg,flat timing with the gates' test enables held low,73.6,0,10.6,not run,not run,not counted,release 1.1's layout: shift FF hold +10.6 ps at u_age_timer.age_limit_core[0]/D (was -9.7 in run 052) and +9.3 ps on the sign-off's parasitics (sign-off +9.3); a hold buffer removed by hand reads -0.1 ps and fails
060,both,layout with the hold repair in both modes at FF,57.8,0,5.3,0,0,58702,the top from the current RTL: 2437 hold buffers (release 1.1: 4231); flow setup/hold slice +68.9/+8.0 and top +57.8/+5.3; sign-off slack top +59.9/+4.5 and slice +76.3/+7.3; flat +59.5/+5.3
061,agg_slice,sign-off record,76.3,0,7.3,not run,0,8514,--record with bench size placement slack exceptions power and routing on the development build: 29.75 mW; synthesized cells 12347; the slice's rows of runs/signoff.csv rewritten
062,aqaba_agg,sign-off record (failed),not counted,not counted,not counted,0,8,58702,same on the top laid out on the abstract of run 057: routing fails with 8 M5 end-of-line keep-outs at cpl_data[71] of each slice where the pin's own wire beyond its halo stayed obstruction against the pin's end
063,aqaba_agg,sign-off record (failed),11.5,0,5.0,0,4,58702,abstract with the pin's own wires joined to the band's edge: the M5 markers are gone; 4 M3 keep-outs at scan_in[2] against a coarse obstruction of the written abstract; 2792 hold buffers (302 on the lanes' inputs at 20 to 55 ps of final hold)
064,both,experiment: constraints read after the global routes,9.5,0,-1.2,0,not run,58702,route stages read the modes after the global routes' parasitics: 2548 hold buffers at the top (286 on the lanes) and the flow's final setup +9.5 ps and hold -1.2 ps; not taken
065,aqaba_agg,sign-off record,70.2,0,5.0,0,0,58702,abstract with the halo grown by the end-of-line keep-out: routing passes; 2429 hold buffers; the top's rows of runs/signoff.csv rewritten with power set to the top's 39.08 mW plus four slices of 29.75 mW (158.06 mW)
066,agg_slice,whole sign-off (release 1.2),76.3,0,7.3,0,0,8514,make signoff from a clean clone of 6b8e463 beside the locked limits with --release: SIGNOFF PASS with 29 checks and the lock check passing; 29.75 mW; drop 0.21% VDD_AGG and 0.18% VSS; mutants 93.3% and 80% of control; layout byte for byte the development build's
067,aqaba_agg,whole sign-off (release 1.2),70.2,0,5.0,0,0,58702,same make signoff: SIGNOFF PASS with 30 checks and the lock check passing; 158.1 mW; drop VDD 1.47% VDD_AGG 0.73% VSS 0.89%; record 17 of 17; mutants 93.3% and 95% of control; drc on 120 of 600 windows
068,aqaba_agg,project checks after layout (release 1.2),67.6,0,5.3,not run,not run,not counted,check-routed (flat setup +67.6 ps top and +70.0 ps slices; hold +5.3 and +8.0 ps in both modes); flat-compare 88 pairs (50 within 2 ps; 36 explained by extraction; 2 by the boundary); scan-sim-final; netlist-reset; netlist-isolation; netlist-bist pass; 104 minutes for the whole make signoff
069,both,hand-off views; hold buffer count; bench runs (release 1.2),not run,not run,not run,not run,not run,not counted,make handoff in 41 s with no unconstrained endpoint in the SDC checks; make count-hold-buffers: top 2429 and slice 163 (release 1.1: 4231 and 190); make sim 13 of 13 and make sim-4state 13 of 13 including +test=reset_cfg +access_at_release
070,both,release 1.2's layouts timed at 909 ps,-20.8,not counted,5.0,not run,not run,not counted,signoff --only timing at both levels and make flat-timing with the period alone changed: slice -14.7 ps (held_slot to s4_slot); top -20.8 ps (table read to lookup_main) and -2.5 ps (in1_valid to the skid registers); flat -23.4 ps top and -21.0 ps slices; hold unchanged
071,both,first layout of the 1.1 GHz grade,41.7,0,4.2,not run,not run,not counted,synthesis at 909 ps; ingress change; tables one tree level higher; channel rows kept to 25 um of the spine (071a: a blockage left 748 end caps under it and placement failed); signoff --only timing power ir: slice +63.1/+6.0 ps 31.57 mW; top +41.7/+4.2 ps; flat +33.0/+50.5 and +4.4/+8.0 ps; VDD 1.06%; 2206 hold buffers
072,agg_slice,whole sign-off of the development build with --record,63.1,0,6.0,0,0,8514,signoff run --record on run 071's slice: SIGNOFF PASS; 31.57 mW; drop VDD_AGG 0.18% VSS 0.19%; mutants 93.3% and 80% of control; coverage 99.5% and 99.4%; figures written to runs/signoff.csv
073,aqaba_agg,whole sign-off of the development build with --record,not run,not run,not run,not run,not run,not counted,stopped with the machine after the lvs check (13 checks passed before it); no verdict; the build folder was lost with it
074,both,first release run of 4f32f1e,41.7,0,4.2,0,0,58702,make signoff THREADS=6 SIGNOFF_OPTIONS=--release from a clean clone in 59 minutes: slice SIGNOFF PASS with 29 checks; top SIGNOFF FAIL on record alone (29 passed; the record held release 1.2's figures: period; setup; power; core area; excepted endpoints); every project check passed
075,aqaba_agg,whole sign-off with --record on run 074's build,41.7,0,4.2,0,0,58702,SIGNOFF PASS with 29 checks (record not compared); 167.16 mW with the slices; figures written to runs/signoff.csv; core area 34810 um2 (the rows' bounding box)
076,agg_slice,whole sign-off (release 1.3),63.1,0,6.0,0,0,8514,make signoff from a clean clone of 2a06646 beside the locked limits with --release: SIGNOFF PASS with 29 checks and the lock check passing; 31.57 mW; drop VDD_AGG 0.18% VSS 0.19%; record 16 of 16; 62 minutes for the whole make signoff
077,aqaba_agg,whole sign-off (release 1.3),41.7,0,4.2,0,0,58702,same make signoff: SIGNOFF PASS with 30 checks and the lock check passing; 167.2 mW; drop VDD 1.06% VDD_AGG 0.78% VSS 0.88%; record 17 of 17; mutants 93.3% and 95% of control; drc on 120 of 600 windows
078,aqaba_agg,project checks after layout (release 1.3),33.0,0,4.4,not run,not run,not counted,check-routed (flat setup +33.0 ps top and +50.5 ps slices; hold +4.4 and +8.0 ps in both modes; SLVT 1.7% and 4.4%; utilization 52.9%); flat-compare 88 pairs (48 within 2 ps; 38 explained by extraction; 2 by the boundary); scan-sim-final; netlist-reset; netlist-isolation; netlist-bist pass
079,both,hand-off views; hold buffer count; bench runs (release 1.3),not run,not run,not run,not run,not run,not counted,make handoff in 27 s with no unconstrained endpoint in the SDC checks (top func SS reads +6.7 ps at scan_out[20]); make count-hold-buffers: top 2206 and slice 160; make sim 13 of 13 and make sim-4state 13 of 13 at period 0.909; make sim-ingress 4 of 4
080,aqaba_agg,hold analysis of release 1.3,not run,not run,not run,not run,not run,not counted,hold buffers by group: bus inputs 1747; contributions 254; AXI inputs 188; completion data 8; scan hops 5; others 4; timed at FF func after global route and design repair
081,aqaba_agg,global route trial H1 to H3,-116.7,not run,not run,not run,not run,not counted,1170 hold buffers (bus inputs 890); bus_out misses setup
082,aqaba_agg,global route trial H1 to H4 with bus repeaters,-70.6,not run,not run,not run,not run,not counted,833 hold buffers (bus inputs 604); scan_out[6] -59.5 ps; H1 dropped
083,aqaba_agg,global route trial H2 to H4,not run,not run,not run,not run,not run,not counted,760 hold buffers (bus inputs 583) on release 1.3's slice
084,both,spare placement trials on release 1.3's layouts,not run,not run,not run,not run,not run,not counted,slice 29 clusters 232 spares 1.62%; top 67 clusters 536 spares 1.93%; worst distance 21.3 um; bad-input spread check fails
085,both,first layout with H2 to H4 and spares; metal-only rehearsal,35.7,0,4.2,not run,not run,not counted,top 794 hold buffers; slice +37.7/+7.0 ps; top electrical fails on bare scan_out[22]; rehearsal frozen 3/3 and routing 6/6 at both levels
086,aqaba_agg,layout with H5,not run,not run,not run,not run,not run,not counted,753 hold buffers; flow setup -18.2 ps at scan_out[14]
087,both,output buffers beside the port,5.2,0,0.07,not run,not run,not counted,top 734 and slice 64 hold buffers; slice +37.9/+6.4 ps; top setup +5.2 ps at scan_out[22] under the 20 ps target
088,both,output buffers beside every driver,33.5,0,2.5,not run,not run,not counted,top 826 and slice 66 hold buffers; slice +44.4/+7.6 ps; slack and electrical pass
089,both,output buffers beside the port behind registers,33.5,0,2.5,not run,not run,not counted,same top as run 088 (bus_out driven by inverters)
090,both,output buffers beside the port behind registers and inverters,9.4,not run,-0.28,not run,not run,not counted,top 740 and slice 64 hold buffers; top slack fails (scan_out[22] +9.4 ps; hold -0.28 ps at 4 table access ends); slice +37.9/+6.4 ps
091,agg_slice,whole sign-off of run 090's build,37.9,0,6.4,0,0,8514,SIGNOFF FAIL: 25 passed; parasitics fail and power and ir cannot run on output buffer names with brackets
093,both,output buffer names without brackets,-0.31,not run,-0.28,not run,not run,not counted,top 740 and slice 64 hold buffers; parasitics pass at both levels; slice slack and electrical pass; top slack fails (scan_out[22] -0.31 ps; hold -0.28 ps at 4 table access ends)
094,aqaba_agg,run 093's layouts laid out again; timing with both extractions,-0.31,not run,-0.28,not run,not run,not counted,byte for byte as run 093 after a machine stop; table access hold reads 2.2 to 4.0 ps better on the router's extraction than on the sign-off's (16 of the 17 ends under 5 ps); the flow reads scan_out[22] at -27.8 ps where the sign-off reads -0.31 ps
095,both,sized output buffer behind the scan-out clamp; hold allowance on cfg_clk to core_clk,27.0,0,3.5,not run,not run,not counted,top 756 and slice 64 hold buffers; signoff --only slack electrical parasitics pass at the top; scan_out[22] +34.1 ps; slice layout unchanged
096,both,whole sign-off with --record of run 095's layouts,27.0,0,3.5,0,0,58702,slice SIGNOFF PASS 28 checks (+37.9/+6.4 ps; 31.52 mW; drop VDD_AGG 0.26% VSS 0.21%); top SIGNOFF PASS 29 checks (167.76 mW; drop VDD 1.11% VDD_AGG 0.78% VSS 0.94%); runs/signoff.csv written
097,both,metal-only fix rehearsal on run 095's layouts,not run,not run,not run,not run,not run,not counted,make rehearse-metal-fix: frozen 3 of 3 and routing 6 of 6 at both levels
098,both,release run of 91361fb,27.0,0,3.5,0,0,58702,make signoff from a clean clone with --release: both levels SIGNOFF PASS (29 and 30 checks); layouts byte for byte as run 095; flat-compare FAILED for want of the second flat run's figure at one endpoint; the other own checks passed
099,both,release run of c18c8c2,27.0,0,3.5,0,0,58702,make signoff from a clean clone with --release in 58 minutes: slice SIGNOFF PASS 29 checks and top SIGNOFF PASS 30 checks with lock and record passing; check-routed (flat +27.6/+2.4 ps; +37.9/+3.5 ps on the sign-off's parasitics; SLVT 1.1% and 4.0%; utilization 53.3%; spares 232 and 536); flat-compare 88 pairs none unexplained; scan-sim-final; netlist-reset; netlist-isolation; netlist-bist pass
100,both,hand-off views; hold buffer count and groups; metal-only rehearsal; bench runs (release 1.4),not run,not run,not run,not run,not run,not counted,make handoff with no unconstrained endpoint (top alone reads -15.1 ps at SS func against the sign-off's +27.0 ps); count-hold-buffers top 756 and slice 64; hold groups bus inputs 579 contributions 135 table access 23 scan hops 11 others 7 completion data 1; rehearse-metal-fix frozen and routing pass at both levels; make sim and sim-4state 13 of 13 and sim-ingress 4 of 4 on run 098's checkout
101,aqaba_agg,metal-only change with the router's incremental route on the routed top,not run,not run,not run,not run,0,not counted,the changed nets routed without a fault; 8 untouched nets moved and 23 changed nets on M5 to M7; with the detailed route held to M4 the router stopped (DRT-0073) at 517 ports above M4
102,aqaba_agg,changed nets routed with every other net held as fixed metal,not run,not run,not run,not run,0,not counted,cutting every net that lost a pin left 2 M2 minimum-area faults; a gate with two pins split over two nets left 3 end-of-line faults; both fixed; 53 nets changed and none on M5 and above
103,aqaba_agg,whole change (8 bits in every lane): NAND2 AO21 inverter,-144.1,-2198.6,3.4,not run,0,not counted,flow's final report; held registers -136.5/-59.3/-96.9/-24.7 ps in lanes 0 to 3
104,aqaba_agg,whole change: AO21 inverter AO22 XNOR2,-253.4,-4097.0,3.4,not run,0,not counted,flow; the AO22 drove 21 pins alone (331 ps slew)
105,aqaba_agg,whole change: AO21 AO22 BUFx4 inverter,-33.6,-336.4,3.4,not run,0,not counted,flow; held registers -26.0/-11.8/-18.5/+28.4 ps (lane 3 from its port's own net)
106,aqaba_agg,whole change with in_valid from the port nets and branches above M4,-9.0,-11.5,3.4,not run,0,not counted,flow +5.2/+25.1/+22.0/+28.5 ps; sign-off --only timing +12.9 ps at lane 0 and electrical FAIL (port_buffers: 4 ports meet logic before a buffer)
107,aqaba_agg,whole change with every port behind its buffer (make change-trial),-35.9,-355.0,3.4,not run,0,not counted,flow -28.3/-13.6/-15.4/-3.3 ps; sign-off --only timing: setup -26.4 ps at lane 0 and 16 ends missing; electrical pass
108,aqaba_agg,upper four address bits in every lane,-23.9,-48.2,3.4,not run,0,not counted,flow -16.2/0.0/+25.2/+28.6 ps in lanes 0 to 3
109,both,hand-off SDC and check on release 1.4's files,27.8,0,11.8,not run,not run,not counted,hand-off top func SS +27.8 ps against the sign-off's +27.0 (old SDC -15.1); every judged point passes once the lockup latch's common-path difference is recorded; handoff-check-bad fails four wrong SDCs
110,aqaba_agg,release 1.5's change (upper 4 bits of lanes 2 and 3) and its whole sign-off,26.2,0,3.7,0,0,58702,6 spares; 24 pins moved; 22 nets (6 new; 12 routed again; 4 branches); SIGNOFF FAIL on levels alone (the slice's report older than the RTL); equiv rtl gatesim frozen (17 of 17) routing lvs drc mutants record pass; base layout byte for byte release 1.4's
111,both,review findings of release 1.4,37.9,0,6.4,not run,not run,not counted,release 1.3's slice rebuilt byte for byte (+63.075 ps); slice loss traced to the spare flops' tree with the port buffers ahead of the repair; cfg_clk leaf caps router/sign-off 1.083 to 1.298 (median 1.160); DRC --seed 1 on release 1.4's top: 8 M4.S.2 markers inside u_slice1
112,aqaba_agg,idle-workload power before and after the change,not run,not run,not run,not run,not run,not counted,make power-idle-gain: address toggles 62169 to 46811; top 27.0819 to 27.0514 mW in the report; address pins 0.2223 to 0.1674 mW outside it
113,both,release run of 5efa5c9,26.2,0,3.7,0,0,58702,make signoff from a clean clone with --release in 70 minutes: slice SIGNOFF PASS 29 checks and top SIGNOFF PASS 31 checks (frozen 17 of 17; cells added removed resized moved 0; nets_rerouted 22); check-routed (flat +24.6/+2.4 ps; spares 6 used; three kinds beyond 25 um of an unused spare near spare_29) flat-compare (+26.2/+3.7 ps) scan-sim-final netlist-reset netlist-isolation netlist-bist power-idle-gain pass; base layouts byte for byte release 1.4's and the changed top run 110's
114,both,hand-off and checks on the release checkout; four more top DRC draws,24.6,0,3.1,not run,26,not counted,make handoff passes (top func SS +24.6 against +26.2 ps; FF hold +3.1 against +3.7); handoff-check-bad failed on an expected message and passed with the corrected patterns; 756 and 64 hold buffers; rehearse-metal-fix and sim sim-4state sim-ingress pass; drc --seed 1 and 2 FAIL M4.S.2 (8 and 18 markers in the slices at g_bank[2].u_ram_lo's pin edge) and --seed 3 and 4 pass; 244 of 600 windows over five draws
115,aqaba_agg,sign-off record of release 1.5's top,26.2,0,3.7,0,not run,58702,signoff --only slack power size structure design routing placement equiv --record on run 113's build: 8 checks pass; runs/signoff.csv renewed (setup 0.026216 ns; hold 0.003687 ns; 167.783 mW; 19633 synthesized cells; 444315 um of wire)
116,aqaba_agg,the slices' M4.S.2 miss as a pending row,not run,not run,not run,not run,18,not counted,signoff --only drc with a row aqaba_agg:drc:rule/M4.S.2 in signoff/pending: the default draw FAILS (nothing fails under the pending row: remove the row) and --seed 2 reads OPEN; the row is not kept and the miss stands in the README
117,agg_slice,layout and whole sign-off of the new slice (two-entry check queue),51.9,0,5.8,0,0,8514,eight threads in about 12 minutes; flow +38.9/+6.5 ps; signoff all checks pass but design (the top bench forced the top's clamp); setup from +37.9 ps since the rewind's write of the row pointer is gone
118,aqaba_agg,first layout of the new top,9.9,0,0.8,0,not run,58702,flow -25.9 ps at scan_out[21]; signoff --only slack electrical: output setup +9.9 ps (u_slice3/scan_out[1] to scan_out[21]) and hold +0.8 ps
119,aqaba_agg,clamp enables kept as nets,39.2,0,1.5,0,not run,58702,flow +1.9 ps; signoff --only slack electrical +39.2/+1.5 ps; crossings 11 of 11 with four entries for agg_power_good (396 36 4 4 endpoints); netlist-reset-top FAILS with the AXI taken flags unknown (clear after three pending rises)
120,aqaba_agg,long-stop flag for the AXI taken flags,not judged,not judged,not judged,0,not run,58702,netlist-reset-top and netlist-bist pass; whole signoff FAILS routing: 30 Lef58EolKeepOut/M3 at four pins of each slice (abstract obstruction 27 nm beyond the extended pin); the later checks of this run read files that run 121 rewrote and are not counted
121,aqaba_agg,abstract halo grown from the extended pin,38.5,0,-0.7,0,not run,58702,routing passes; slack FAILS: hold -0.7 ps at in3_data[46] to g_lane[3].u_ingress.skid_extra[46] where the flow read +6.5 ps
122,aqaba_agg,ECO hold uncertainty 18 ps at the input registers,39.5,0,2.9,0,not run,58702,the timer adds the pin uncertainty to the SDC's 8 ps; slack passes; 857 top hold buffers (target 800)
123,aqaba_agg,ECO hold uncertainty 10 ps,38.5,0,-1.6,0,not run,58702,794 hold buffers; hold -1.6 ps at in3_data[12] (flow +3.9 ps after the ECO)
124,aqaba_agg,ECO hold uncertainty 13 ps,38.5,0,2.9,0,not run,58702,slack passes; 812 hold buffers (over the target)
125,aqaba_agg,10 ps in routing and ECO; AXI readys gated by the long-stop flag,-322.4,-966.6,2.1,0,not run,58702,flow final report: the flag's core_clk register reached s_axi_*ready; the gating was taken out
126,aqaba_agg,as 125 without the gating,26.4,0,3.4,0,0,58702,signoff --only slack electrical routing pass; output setup +26.4 ps at scan_out[20] from status_open; 765 top hold buffers and 78 in the slice; netlist-reset-top passes
127,both,release run of bbe793c,26.4,0,3.4,0,0,58702,make signoff THREADS=8 --release from a clean clone in 75 minutes: slice SIGNOFF PASS 29 checks and top SIGNOFF PASS 30 checks (lock and record pass); check-routed (flat +29.3/+4.1 ps) flat-compare (+26.5/+3.4 ps) scan-sim-final netlist-reset netlist-isolation (release 143 cycles) netlist-bist pass; both levels byte for byte runs 117 and 126
128,aqaba_agg,hold buffers on the release checkout,not run,not run,not run,not run,not run,58702,count-hold-buffers 765 at the top and 78 in the slice; hold-buffer-groups: bus inputs 568 contributions 117 table access 51 others 22 scan hops 6 completion data 1
129,aqaba_agg,four-state bench of the interface figures,not run,not run,not run,not run,not run,not run,on the RTL of bbe793c: every figure and rule added in 6cde6cf read as written (runs/027-interface-figures.rst); the bench is not in the tree
130,aqaba_agg,four-state bench of the reset hold figures,not run,not run,not run,not run,not run,not run,on the RTL of bbe793c: a core_rst_n rise 3 or 4 cycles after a cfg_rst_n rise held up to 2 edges (readys one cfg_clk_out rise late); gaps of 5 to 12 cycles met the Reset pins rows in 216 cases (runs/028-reset-hold-figures.rst); the bench is not in the tree
131,agg_reset_control,four-state AXI reset bench on the long-stop mutant,not run,not run,not run,not run,not run,not run,make sim-axi-reset on a copy of the RTL of 72e4db4 with cfg_long_stop never set: all four seeds fail (275 to 300 errors; first: a response 6 rises after the reset arrived after a long clock stop); the catch seen again after the master-reset task was shared in c74689b

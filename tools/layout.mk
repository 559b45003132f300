# LAYOUT: floorplan, grid, taps, scan swap, placement, clock trees, routing and GDS of both levels,
# run by laypnr, with the GDS merged by KLayout

.PHONY: floorplan-slice place-slice abstract-slice floorplan-top place-top congestion-top place ci-flow \
  layout-pictures cts-slice route-slice finish-slice cts-top route-top finish-top final FORCE

FORCE:

PNR = laypnr -threads $(THREADS) -exit

SLICE_DIR := $(BUILD)/agg_slice
TOP_DIR := $(BUILD)/aqaba_agg
SLICE_NETLIST := $(SLICE_DIR)/synth/agg_slice.v
TOP_NETLIST := $(TOP_DIR)/synth/aqaba_agg.v
SLICE_SDC := constraints/agg_slice.func.sdc
TOP_SDC := constraints/aqaba_agg.func.sdc
# The stages behind the tree read each mode's constraints from beside the functional ones.
SLICE_SHIFT_SDC := constraints/agg_slice.shift.sdc
TOP_SHIFT_SDC := constraints/aqaba_agg.shift.sdc
LAYOUT_COMMON := flow/common/technology.tcl flow/common/libraries.tcl flow/common/design.tcl \
  flow/common/scan_swap.tcl flow/common/checks.tcl flow/common/place_report.tcl constraints/grade.tcl

SLICE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) \
  RESULTS=$(SLICE_DIR) REPORTS=$(SLICE_DIR)/reports
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  RESULTS=$(TOP_DIR) REPORTS=$(TOP_DIR)/reports \
  SLICE_LEF=$(SLICE_DIR)/agg_slice.lef SLICE_LIB=$(SLICE_DIR)/agg_slice_ss.lib

# One stage: the script's log goes to logs/, and its tail is shown when it fails. A constraint that
# matches nothing is only a warning in the timer, so the log is searched for those warnings too, and
# the stage's outputs (the target and the files in the fourth argument) are removed when it has any.
define run_stage
	@mkdir -p $(dir $(3))
	@echo "laypnr $(2) -> $(3)"
	@env $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(3); then rm -f $@ $(4); exit 1; fi
endef

# SLICE
$(SLICE_DIR)/floorplan.sha: $(SLICE_NETLIST) FORCE
	@scripts/stamp.sh $@ $(SLICE_NETLIST) $(SLICE_SDC) $(LAYOUT_COMMON) \
	  flow/agg_slice/floorplan.tcl flow/agg_slice/power_grid.tcl

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.sha
	$(call run_stage,$(SLICE_ENV),flow/agg_slice/floorplan.tcl,$(SLICE_DIR)/logs/2_floorplan.log)

$(SLICE_DIR)/place.sha: FORCE
	@scripts/stamp.sh $@ $(SLICE_SDC) $(LAYOUT_COMMON) flow/agg_slice/place.tcl flow/common/scan_stitch.tcl \
	  flow/common/place.tcl flow/common/spares.tcl

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/place.sha
	$(call run_stage,$(SLICE_ENV),flow/agg_slice/place.tcl,$(SLICE_DIR)/logs/3_place.log,$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v)

$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;

# The slice's views for the top come from an SDC without set_driving_cell (see abstract.tcl), one
# session a corner. The SS session also writes the abstract.
$(SLICE_DIR)/abstract.sdc: $(SLICE_SDC) constraints/grade.tcl
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi
	@cmp -s constraints/grade.tcl $(@D)/grade.tcl || cp constraints/grade.tcl $(@D)/grade.tcl

$(SLICE_DIR)/views.sha: FORCE
	@scripts/stamp.sh $@ flow/agg_slice/abstract.tcl flow/common/views.tcl flow/common/libraries.tcl \
	  flow/common/design.tcl

SLICE_VIEW_INPUTS = $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/abstract.sdc $(SLICE_DIR)/views.sha

$(SLICE_DIR)/agg_slice.lef $(SLICE_DIR)/agg_slice_ss.lib &: $(SLICE_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) CORNER=SS ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/agg_slice/abstract.tcl,$(SLICE_DIR)/logs/abstract_ss.log,$(SLICE_DIR)/agg_slice_ss.lib)

$(SLICE_DIR)/agg_slice_tt.lib: $(SLICE_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) CORNER=TT ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/agg_slice/abstract.tcl,$(SLICE_DIR)/logs/abstract_tt.log)

$(SLICE_DIR)/agg_slice_ff.lib: $(SLICE_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) CORNER=FF ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/agg_slice/abstract.tcl,$(SLICE_DIR)/logs/abstract_ff.log)

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.def
abstract-slice: $(SLICE_DIR)/agg_slice.lef $(SLICE_DIR)/agg_slice_tt.lib $(SLICE_DIR)/agg_slice_ff.lib

# TOP
$(TOP_DIR)/floorplan.sha: $(TOP_NETLIST) $(SLICE_DIR)/agg_slice.lef FORCE
	@scripts/stamp.sh $@ $(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_COMMON) $(SLICE_DIR)/agg_slice.lef \
	  $(SLICE_DIR)/agg_slice_ss.lib flow/aqaba_agg/floorplan.tcl flow/aqaba_agg/power_grid.tcl \
	  flow/aqaba_agg/supply_nets.tcl flow/aqaba_agg/port_grid.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call run_stage,$(TOP_ENV),flow/aqaba_agg/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)

$(TOP_DIR)/place.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(LAYOUT_COMMON) flow/aqaba_agg/place.tcl flow/common/scan_stitch.tcl \
	  flow/aqaba_agg/clamp_nets.tcl flow/common/place.tcl flow/common/spares.tcl

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/place.sha
	$(call run_stage,$(TOP_ENV),flow/aqaba_agg/place.tcl,$(TOP_DIR)/logs/3_place.log,$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v)

$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb ;

# Global route of the placed top, with the nets that cross each table by layer
$(TOP_DIR)/reports/table_crossings.rpt: $(TOP_DIR)/3_place.odb flow/aqaba_agg/congestion.tcl
	$(call run_stage,$(TOP_ENV),flow/aqaba_agg/congestion.tcl,$(TOP_DIR)/logs/congestion.log)

floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.def $(SLICE_DIR)/agg_slice_tt.lib $(SLICE_DIR)/agg_slice_ff.lib
congestion-top: $(TOP_DIR)/reports/table_crossings.rpt

place: place-slice abstract-slice place-top

# CI: the slice through global placement, with the stage checks above
ci-flow: place-slice

# PICTURES
# OpenROAD draws the placed DEF off screen.
$(SLICE_DIR)/place.png: $(SLICE_DIR)/3_place.def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  openroad -exit -no_splash flow/common/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

$(TOP_DIR)/place.png: $(TOP_DIR)/3_place.def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  BLOCK_LEFS=$(SLICE_DIR)/agg_slice.lef \
	  openroad -exit -no_splash flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# The routed levels, each drawn from its final DEF
$(SLICE_DIR)/final.png: $(SLICE_DIR)/6_final.def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  openroad -exit -no_splash flow/common/picture.tcl > $(SLICE_DIR)/logs/picture_final.log 2>&1

$(TOP_DIR)/final.png: $(TOP_FINAL_DIR)/6_final.def $(SLICE_DIR)/6_final.lef flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  BLOCK_LEFS=$(SLICE_DIR)/6_final.lef \
	  openroad -exit -no_splash flow/common/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1

# The spares of each routed level, marked on a copy of its DEF that holds only them and the macros
$(SLICE_DIR)/spares.png: $(SLICE_DIR)/6_final.def scripts/spare_def.py flow/common/spares_picture.tcl
	python3 scripts/spare_def.py $< $(SLICE_DIR)/spares.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SLICE_DIR)/spares.def PICTURE=$@ \
	  openroad -exit -no_splash flow/common/spares_picture.tcl > $(SLICE_DIR)/logs/picture_spares.log 2>&1

$(TOP_DIR)/spares.png: $(TOP_FINAL_DIR)/6_final.def $(SLICE_DIR)/6_final.lef scripts/spare_def.py \
  flow/common/spares_picture.tcl
	python3 scripts/spare_def.py $< $(TOP_DIR)/spares.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_DIR)/spares.def PICTURE=$@ \
	  BLOCK_LEFS=$(SLICE_DIR)/6_final.lef \
	  openroad -exit -no_splash flow/common/spares_picture.tcl > $(TOP_DIR)/logs/picture_spares.log 2>&1

layout-pictures: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png $(SLICE_DIR)/final.png $(TOP_DIR)/final.png \
  $(SLICE_DIR)/spares.png $(TOP_DIR)/spares.png

# CLOCK TREE, ROUTING AND FINISH
# These stages load SS and FF in one session, the tree, route and ECO stages one mode a scene.
# laypnr's own settings for them are in
# layout_settings.tcl, which the scripts source through TOOL_SETTINGS.
STAGE_COMMON := flow/common/corners.tcl flow/common/design.tcl flow/common/stage_report.tcl \
  tools/layout_settings.tcl constraints/grade.tcl
SLICE_STAGE_ENV = $(SLICE_ENV) TOOL_SETTINGS=tools/layout_settings.tcl
TOP_STAGE_ENV = $(TOP_ENV) TOOL_SETTINGS=tools/layout_settings.tcl SLICE_FINAL_LEF=$(SLICE_DIR)/6_final.lef \
  BLOCK_LIB_SS=$(SLICE_DIR)/6_final_ss.lib BLOCK_LIB_FF=$(SLICE_DIR)/6_final_ff.lib

# The routed slice's abstract keeps its real metal within 1 um of the outline, which the top's
# router needs at the ports, merged as the writer grows it. The merged metal also covers each pin
# and the empty tracks beside it, and the router measured one of its pieces 3 nm from bist_fail[5]
# (run 048). Written as drawn (-bloat_factor 0) it cleared those markers, but the sign-off's routing
# check then found 308 end-of-line keep-outs on M5 at the inner corners of the slices' M5 pins, where
# the obstruction drawn over each pin ends and counts as another net (run 041). Around each signal
# pin, out to the layer's widest spacing, the abstract is therefore redrawn from the slice's metal:
# the pin's own net joins the pin, other metal stays obstruction and the rest is cleared. The top's
# own abstract blocks its layers whole.
SLICE_ABSTRACT_OPTIONS = ABSTRACT_OPTIONS='-edge_detail 1'
TOP_ABSTRACT_OPTIONS = ABSTRACT_OPTIONS=-bloat_occupied_layers

# The KLayout merge reads the cells' LEFs by absolute paths and streams every level with the
# platform's layer map. The memories have no GDS in the kit and stay empty cells.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE = klayout -zz -rd allow_empty='fake.*' -r flow/common/merge_gds.py

# KLayout would also read every LEF beside the DEF, the level's own abstracts among them.
define klayout_tech
	sed 's,<lef-files>.*</lef-files>,<read-lef-with-def>false</read-lef-with-def>$(foreach lef,$(1),<lef-files>$(abspath $(lef))</lef-files>),' $< > $@
endef

define merge_gds
	@echo "klayout $(2) -> $@"
	@$(GDS_MERGE) -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(3)" -rd tech_file=$(4) \
	  -rd out_file=$@ > $(5) 2>&1 || { tail -n 30 $(5); rm -f $@; exit 1; }
endef

# SLICE
# Each stage's scripts and settings are stamped by content, as for the floorplan and placement.
$(SLICE_DIR)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/agg_slice/cts.tcl flow/common/cts.tcl flow/common/macro_clocks.tcl \
	  $(STAGE_COMMON)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/cts.sha
	$(call run_stage,$(SLICE_STAGE_ENV),flow/agg_slice/cts.tcl,$(SLICE_DIR)/logs/4_cts.log)

$(SLICE_DIR)/route.sha: FORCE
	@scripts/stamp.sh $@ $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/agg_slice/route.tcl flow/common/route.tcl flow/common/macro_pins.tcl \
	  flow/common/pin_clearance.tcl flow/common/port_buffers.tcl $(STAGE_COMMON)

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/route.sha
	$(call run_stage,$(SLICE_STAGE_ENV),flow/agg_slice/route.tcl,$(SLICE_DIR)/logs/5_route.log,$(SLICE_DIR)/5_1_grt.odb)

$(SLICE_DIR)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/agg_slice/eco.tcl flow/common/eco.tcl $(STAGE_COMMON)

$(SLICE_DIR)/5_eco.odb: $(SLICE_DIR)/5_route.odb $(SLICE_DIR)/eco.sha
	$(call run_stage,$(SLICE_STAGE_ENV),flow/agg_slice/eco.tcl,$(SLICE_DIR)/logs/5_eco.log)

$(SLICE_DIR)/finish.sha: FORCE
	@scripts/stamp.sh $@ flow/agg_slice/finish.tcl flow/common/finish.tcl $(STAGE_COMMON)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/5_eco.odb $(SLICE_DIR)/finish.sha
	$(call run_stage,$(SLICE_STAGE_ENV),flow/agg_slice/finish.tcl,$(SLICE_DIR)/logs/6_final.log,$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v)

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v: $(SLICE_DIR)/6_final.odb ;

$(SLICE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(CELL_LEFS))

$(BUILD)/gds_merge.sha: FORCE
	@scripts/stamp.sh $@ flow/common/merge_gds.py

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/klayout.lyt $(BUILD)/gds_merge.sha
	$(call merge_gds,agg_slice,$<,$(CELL_GDS),$(SLICE_DIR)/klayout.lyt,$(SLICE_DIR)/logs/6_gds.log)

# The routed slice's views, one session a corner, as for the placed ones
SLICE_FINAL_VIEW_INPUTS = $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/abstract.sdc $(SLICE_DIR)/views.sha

# The abstract is written again when its options change.
$(SLICE_DIR)/abstract_options.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE_ABSTRACT_OPTIONS)" > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi

SLICE_EDGE_METAL := $(SLICE_DIR)/6_final_edge_metal.txt

$(SLICE_DIR)/6_final_written.lef $(SLICE_EDGE_METAL) $(SLICE_DIR)/6_final_ss.lib &: $(SLICE_FINAL_VIEW_INPUTS) \
  $(SLICE_DIR)/abstract_options.txt
	$(call run_stage,$(SLICE_ENV) $(SLICE_ABSTRACT_OPTIONS) ABSTRACT_LEF=$(SLICE_DIR)/6_final_written.lef EDGE_METAL=$(SLICE_EDGE_METAL) CORNER=SS ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/common/views.tcl,$(SLICE_DIR)/logs/views_ss.log,$(SLICE_DIR)/6_final_ss.lib $(SLICE_EDGE_METAL))

$(SLICE_DIR)/6_final.lef: $(SLICE_DIR)/6_final_written.lef $(SLICE_EDGE_METAL) scripts/abstract_clearance.py
	@echo "abstract_clearance.py $< -> $@"
	@python3 scripts/abstract_clearance.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --edge-metal $(SLICE_EDGE_METAL) --out $@ $< > $(SLICE_DIR)/logs/abstract_clearance.log 2>&1 \
	  || { tail -n 20 $(SLICE_DIR)/logs/abstract_clearance.log; exit 1; }

$(SLICE_DIR)/6_final_tt.lib: $(SLICE_FINAL_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) CORNER=TT ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/common/views.tcl,$(SLICE_DIR)/logs/views_tt.log)

$(SLICE_DIR)/6_final_ff.lib: $(SLICE_FINAL_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) CORNER=FF ABSTRACT_SDC=$(SLICE_DIR)/abstract.sdc,flow/common/views.tcl,$(SLICE_DIR)/logs/views_ff.log)

cts-slice: $(SLICE_DIR)/4_cts.odb
route-slice: $(SLICE_DIR)/5_route.odb
finish-slice: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.lef \
  $(SLICE_DIR)/6_final_tt.lib $(SLICE_DIR)/6_final_ff.lib

# TOP
# The top's tree balances against the routed slice's insertion delay, so it starts from the slice's
# final views.
$(TOP_DIR)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(TOP_SHIFT_SDC) flow/aqaba_agg/cts.tcl flow/aqaba_agg/clamp_nets.tcl \
	  flow/aqaba_agg/supply_nets.tcl flow/common/cts.tcl flow/common/scan_reorder.tcl \
	  flow/common/macro_clocks.tcl $(STAGE_COMMON)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.def $(TOP_DIR)/cts.sha $(SLICE_DIR)/6_final.lef $(SLICE_DIR)/6_final_ss.lib \
  $(SLICE_DIR)/6_final_ff.lib
	$(call run_stage,$(TOP_STAGE_ENV),flow/aqaba_agg/cts.tcl,$(TOP_DIR)/logs/4_cts.log)

$(TOP_DIR)/route.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(TOP_SHIFT_SDC) flow/aqaba_agg/route.tcl flow/aqaba_agg/clamp_nets.tcl flow/common/route.tcl \
	  flow/common/macro_pins.tcl flow/common/pin_clearance.tcl flow/common/port_buffers.tcl $(STAGE_COMMON)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/route.sha
	$(call run_stage,$(TOP_STAGE_ENV),flow/aqaba_agg/route.tcl,$(TOP_DIR)/logs/5_route.log,$(TOP_DIR)/5_1_grt.odb)

$(TOP_DIR)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(TOP_SHIFT_SDC) flow/aqaba_agg/eco.tcl flow/aqaba_agg/clamp_nets.tcl flow/common/eco.tcl $(STAGE_COMMON)

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_DIR)/eco.sha
	$(call run_stage,$(TOP_STAGE_ENV),flow/aqaba_agg/eco.tcl,$(TOP_DIR)/logs/5_eco.log)

$(TOP_DIR)/finish.sha: FORCE
	@scripts/stamp.sh $@ flow/aqaba_agg/finish.tcl flow/common/finish.tcl $(STAGE_COMMON)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_eco.odb $(TOP_DIR)/finish.sha
	$(call run_stage,$(TOP_STAGE_ENV),flow/aqaba_agg/finish.tcl,$(TOP_DIR)/logs/6_final.log,$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb ;

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_DIR)/6_final.lef
	$(call klayout_tech,$(CELL_LEFS) $(SLICE_DIR)/6_final.lef)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(SLICE_DIR)/6_final.gds \
  $(BUILD)/gds_merge.sha
	$(call merge_gds,aqaba_agg,$<,$(CELL_GDS) $(SLICE_DIR)/6_final.gds,$(TOP_DIR)/klayout.lyt,$(TOP_DIR)/logs/6_gds.log)

$(TOP_DIR)/abstract.sdc: $(TOP_SDC) constraints/grade.tcl
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; fi
	@cmp -s constraints/grade.tcl $(@D)/grade.tcl || cp constraints/grade.tcl $(@D)/grade.tcl

$(TOP_DIR)/views.sha: FORCE
	@scripts/stamp.sh $@ flow/common/views.tcl flow/common/libraries.tcl flow/common/design.tcl

TOP_FINAL_VIEW_INPUTS = $(TOP_DIR)/6_final.odb $(TOP_DIR)/abstract.sdc $(TOP_DIR)/views.sha

$(TOP_DIR)/6_final.lef $(TOP_DIR)/6_final_ss.lib &: $(TOP_FINAL_VIEW_INPUTS)
	$(call run_stage,$(TOP_ENV) $(TOP_ABSTRACT_OPTIONS) CORNER=SS ABSTRACT_SDC=$(TOP_DIR)/abstract.sdc BLOCK_LIB=$(SLICE_DIR)/6_final_ss.lib,flow/common/views.tcl,$(TOP_DIR)/logs/views_ss.log,$(TOP_DIR)/6_final_ss.lib)

$(TOP_DIR)/6_final_tt.lib: $(TOP_FINAL_VIEW_INPUTS)
	$(call run_stage,$(TOP_ENV) CORNER=TT ABSTRACT_SDC=$(TOP_DIR)/abstract.sdc BLOCK_LIB=$(SLICE_DIR)/6_final_tt.lib,flow/common/views.tcl,$(TOP_DIR)/logs/views_tt.log)

$(TOP_DIR)/6_final_ff.lib: $(TOP_FINAL_VIEW_INPUTS)
	$(call run_stage,$(TOP_ENV) CORNER=FF ABSTRACT_SDC=$(TOP_DIR)/abstract.sdc BLOCK_LIB=$(SLICE_DIR)/6_final_ff.lib,flow/common/views.tcl,$(TOP_DIR)/logs/views_ff.log)

cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
finish-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.lef \
  $(TOP_DIR)/6_final_tt.lib $(TOP_DIR)/6_final_ff.lib

final: finish-slice finish-top

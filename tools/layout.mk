# LAYOUT: floorplan, grid, taps, scan swap and global placement of both levels, run by laypnr

.PHONY: floorplan-slice place-slice abstract-slice floorplan-top place-top congestion-top place ci-flow \
  layout-pictures FORCE

FORCE:

PNR = laypnr -threads $(THREADS) -exit

SLICE_DIR := $(BUILD)/agg_slice
TOP_DIR := $(BUILD)/aqaba_agg
SLICE_NETLIST := $(SLICE_DIR)/synth/agg_slice.v
TOP_NETLIST := $(TOP_DIR)/synth/aqaba_agg.v
SLICE_SDC := constraints/agg_slice.func.sdc
TOP_SDC := constraints/aqaba_agg.func.sdc
LAYOUT_COMMON := flow/common/technology.tcl flow/common/libraries.tcl flow/common/design.tcl \
  flow/common/scan_swap.tcl flow/common/checks.tcl flow/common/place_report.tcl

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
	@scripts/stamp.sh $@ $(SLICE_SDC) $(LAYOUT_COMMON) flow/agg_slice/place.tcl

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/place.sha
	$(call run_stage,$(SLICE_ENV),flow/agg_slice/place.tcl,$(SLICE_DIR)/logs/3_place.log,$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v)

$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;

# The slice's views for the top come from an SDC without set_driving_cell (see abstract.tcl), one
# session a corner. The SS session also writes the abstract.
$(SLICE_DIR)/abstract.sdc: $(SLICE_SDC)
	grep -v '^ *set_driving_cell' $< > $@

SLICE_VIEW_INPUTS = $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/abstract.sdc flow/agg_slice/abstract.tcl \
  flow/common/libraries.tcl flow/common/design.tcl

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
	  $(SLICE_DIR)/agg_slice_ss.lib flow/aqaba_agg/floorplan.tcl flow/aqaba_agg/power_grid.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call run_stage,$(TOP_ENV),flow/aqaba_agg/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)

$(TOP_DIR)/place.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(LAYOUT_COMMON) flow/aqaba_agg/place.tcl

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

layout-pictures: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png

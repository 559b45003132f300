# HAND-OFF VIEWS: both levels' views for chip integration, with stand-alone SDC written and checked
# by laypnr

.PHONY: handoff

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := $(SLICE) $(TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# ROUTED VIEWS
# The top's views read the slice's view of the same corner, so they follow it.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(TOP_FINAL_DIR)/6_final_$(corner).lib: $(BUILD)/$(SLICE)/6_final_$(corner).lib))

# COPIES
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# views.tcl writes each corner's SPEF before its Liberty, in the same session, so the Liberty
# stands for both.
define handoff_spef
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call final_dir,$(1))/6_final_$(2).lib
	@mkdir -p $$(@D)
	cp $(call final_dir,$(1))/6_final_$(2).spef $$@
endef

define handoff_level
$(call handoff_copy,$(1)/$(1).gds,$(call final_dir,$(1))/6_final.gds)
$(call handoff_copy,$(1)/$(1).lef,$(call final_dir,$(1))/6_final.lef)
$(call handoff_copy,$(1)/$(1).v,$(call final_dir,$(1))/6_final.v)
$(call handoff_copy,$(1)/$(1).upf,power/$(1).upf)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(1)/$(1)_$(corner).lib,$(call final_dir,$(1))/6_final_$(corner).lib)
$(call handoff_spef,$(1),$(corner)))

$(HANDOFF_DIR)/$(1)/$(1).pins.txt: $(call final_dir,$(1))/6_final.lef scripts/pin_table.py
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py $$< > $$@

$(HANDOFF_DIR)/$(1)/$(1).spares.txt: $(call final_dir,$(1))/6_final.def scripts/spare_list.py
	@mkdir -p $$(@D)
	python3 scripts/spare_list.py $$< > $$@.tmp && mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

$(eval $(call handoff_copy,bumps.csv,power/bumps.csv))
$(eval $(call handoff_copy,signoff/pending,signoff/pending))
$(eval $(call handoff_copy,signoff/signoff.csv,runs/signoff.csv))
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,signoff/$(level).limits.toml,signoff/$(level).limits.toml)))

# STAND-ALONE SDC
# One session for each level and mode, on the routed database with SS and FF loaded, as the stages
# after the clock tree run. The top reads the slice's routed views.
HANDOFF_SDC_INPUTS = flow/common/handoff_sdc.tcl flow/common/corners.tcl
HANDOFF_BLOCK_ENV = BLOCK_LIB_SS=$(BUILD)/$(SLICE)/6_final_ss.lib BLOCK_LIB_FF=$(BUILD)/$(SLICE)/6_final_ff.lib

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(call final_dir,$(1)) \
  SDC=constraints/$(1).$(2).sdc MODE=$(2) OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc $(4)
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(call final_dir,$(1))/6_final.odb $(call final_dir,$(1))/6_final_ss.lib \
  $(call final_dir,$(1))/6_final_ff.lib constraints/$(1).$(2).sdc constraints/grade.tcl $(HANDOFF_SDC_INPUTS) $(3)
	@mkdir -p $$(@D)
	$$(call run_stage,$$(HANDOFF_ENV),flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/$(1).$(2).sdc.log)
endef
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(SLICE),$(mode)))\
  $(eval $(call handoff_sdc,$(TOP),$(mode),$(BUILD)/$(SLICE)/6_final_ss.lib $(BUILD)/$(SLICE)/6_final_ff.lib,$(HANDOFF_BLOCK_ENV))))

# SDC CHECKS
# A fresh session for each level, mode and corner reads only handed-off files. A check's summary is
# written only when it passes.
define handoff_check
$(HANDOFF_WORK)/checks/$(1).$(2).$(3).txt: HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) \
  CORNER=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef REPORT=$(HANDOFF_WORK)/checks/$(1).$(2).$(3).txt \
  $(addprefix BLOCK_LIB=,$(4))
$(HANDOFF_WORK)/checks/$(1).$(2).$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef flow/common/handoff_sdc_check.tcl $(4)
	@mkdir -p $$(@D)
	$$(call run_stage,$$(HANDOFF_ENV),flow/common/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/$(1).$(2).$(3).check.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check,$(SLICE),$(mode),$(corner)))\
  $(eval $(call handoff_check,$(TOP),$(mode),$(corner),$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$(corner).lib))))

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/checks/$(level).$(mode).$(corner).txt)))

$(HANDOFF_DIR)/sdc_checks.txt: $(HANDOFF_CHECKS)
	cat $^ > $@

# LIST
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .upf .pins.txt .spares.txt $(HANDOFF_MODES:%=.%.sdc) \
    $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))) \
  $(addprefix $(HANDOFF_DIR)/,bumps.csv sdc_checks.txt signoff/pending signoff/signoff.csv \
    $(HANDOFF_LEVELS:%=signoff/%.limits.toml))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

handoff: $(HANDOFF_DIR)/SHA256SUMS

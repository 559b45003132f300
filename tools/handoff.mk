# HAND-OFF VIEWS: both levels' views for chip integration, with stand-alone SDC written by laypnr and
# checked by laypnr and OpenSTA's sta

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
# One laypnr session for each level, mode and corner, on the routed database and that corner's
# parasitics alone, as each session of the sign-off. The top reads the slice's view of the corner.
HANDOFF_SDC_INPUTS = flow/common/handoff_sdc.tcl flow/common/libraries.tcl
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(call final_dir,$(1)) \
  SDC=constraints/$(1).$(2).sdc MODE=$(2) CORNER=$(call handoff_upper,$(3)) OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc \
  $(addprefix BLOCK_LIB=,$(4))
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(call final_dir,$(1))/6_final.odb $(call final_dir,$(1))/6_final_$(3).lib \
  constraints/$(1).$(2).sdc constraints/grade.tcl $(HANDOFF_SDC_INPUTS) $(4)
	@mkdir -p $$(@D)
	$$(call run_stage,$$(HANDOFF_ENV),flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(SLICE),$(mode),$(corner)))\
  $(eval $(call handoff_sdc,$(TOP),$(mode),$(corner),$(BUILD)/$(SLICE)/6_final_$(corner).lib))))

# SDC CHECKS
# Each handed-off SDC is timed in fresh sessions that read only handed-off files, by laypnr
# (router) and by OpenSTA's sta (opensta), and by both again on the sign-off's own parasitics,
# which show what extraction makes of a difference. scripts/handoff_compare.py sets the worst
# slacks beside the sign-off's figures of the same mode and corner, and fails on the router's miss
# at SS or FF. TT and OpenSTA are shown only. With the kit's clock-gate view, whose clock arc has a
# 'when' condition, OpenSTA loses cfg_clk's insertion delay in shift mode, so the top's hold from
# cfg_clk to core_clk reads far below the sign-off's there. A check's summary is written only when
# it passes.
HANDOFF_JUDGED := ss ff
HANDOFF_TIMERS := router opensta
HANDOFF_TIMER_router = $(PNR)
HANDOFF_TIMER_opensta = sta -no_splash -threads $(THREADS) -exit
HANDOFF_TOLERANCE := 3
# The asynchronous inputs have no budget, only set_max_delay, and the kindness rule leaves them out.
HANDOFF_UNBUDGETED := agg_power_good core_rst_n cfg_rst_n
signoff_dir = $(BUILD)/signoff/$(1)

# A timer's session: the script's log, its tail when it fails, and no target when the log holds a
# warning of a constraint that matches nothing (sta also says 'not found' of the fill and tap cells,
# which have no timing view).
define handoff_session
	@mkdir -p $$(dir $(3))
	@echo "$$(word 1,$$(HANDOFF_TIMER_$(4))) $(2) -> $(3)"
	@env $(1) $$(HANDOFF_TIMER_$(4)) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@if grep -E '(WARNING STA-[0-9]+\]|Warning( [0-9]+)?:) .*(not found|does nothing)' $(3) | grep -v 'Creating black box'; then \
	  rm -f $$@; exit 1; fi
endef

# 1 level, 2 mode, 3 corner, 4 timer, 5 parasitics (handoff or signoff), 6 SPEF, 7 slice view
define handoff_timing
$(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(4).$(5).facts: HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) \
  CORNER=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  HANDOFF_SPEF=$(6) OUT=$(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(4).$(5) $(addprefix BLOCK_LIB=,$(7))
$(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(4).$(5).facts: $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
  $(6) flow/common/handoff_sdc_check.tcl $(7)
$(call handoff_session,$$(HANDOFF_ENV),flow/common/handoff_sdc_check.tcl,$(HANDOFF_WORK)/logs/$(1).$(2).$(3).$(4).$(5).log,$(4))
endef

handoff_runs = $(foreach timer,$(HANDOFF_TIMERS),--run $(timer)=$(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(timer).handoff \
  --same-rc $(timer)=$(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(timer).signoff)
handoff_facts = $(foreach timer,$(HANDOFF_TIMERS),$(foreach rc,handoff signoff,\
  $(HANDOFF_WORK)/checks/$(1).$(2).$(3).$(timer).$(rc).facts))

define handoff_check
$(foreach timer,$(HANDOFF_TIMERS),
$(call handoff_timing,$(1),$(2),$(3),$(timer),handoff,$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef,$(4))
$(call handoff_timing,$(1),$(2),$(3),$(timer),signoff,$(call signoff_dir,$(1))/parasitics/$(call handoff_upper,$(3)).spef,$(4)))

$(HANDOFF_WORK)/checks/$(1).$(2).$(3).txt: $(call handoff_facts,$(1),$(2),$(3)) scripts/handoff_compare.py constraints/handoff_explained.txt \
  $(call signoff_dir,$(1))/report.json
	python3 scripts/handoff_compare.py --level $(1) --mode $(2) --corner $(3) --signoff $(call signoff_dir,$(1)) \
	  $(call handoff_runs,$(1),$(2),$(3)) \
	  --tolerance $(HANDOFF_TOLERANCE) $(if $(filter $(3),$(HANDOFF_JUDGED)),--judge router) \
	  --explained constraints/handoff_explained.txt --unbudgeted $(HANDOFF_UNBUDGETED) --out $$@ \
	  > $(HANDOFF_WORK)/logs/$(1).$(2).$(3).compare.log || { cat $(HANDOFF_WORK)/logs/$(1).$(2).$(3).compare.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check,$(SLICE),$(mode),$(corner)))\
  $(eval $(call handoff_check,$(TOP),$(mode),$(corner),$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$(corner).lib))))

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/checks/$(level).$(mode).$(corner).txt)))

$(HANDOFF_DIR)/sdc_checks.txt: $(HANDOFF_CHECKS)
	cat $^ > $@

# THE CHECK ON A BAD SDC
# Four wrong SDCs of the top's func mode, each timed as above, must fail the comparison: every
# output's setup budget 40 ps tighter (scan_out[14] reads 40 ps short), 40 ps looser (the scan
# outputs read kinder than the sign-off), every input's setup budget 40 ps looser (kinder paths off
# the worst one), and the SS file read at FF (about 144 ps of hold kinder at the inputs). Each
# variant is NAME:COMMAND:SHIFT:CORNER:EXPECTED, where EXPECTED, a pattern for grep -E that the
# comparison's log must hold, has no colon or space.
.PHONY: handoff-check-bad
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad
HANDOFF_BAD_VARIANTS := tighter:set_output_delay:40:ss:scan_out.14..*not.explained \
  looser:set_output_delay:-40:ss:ss.setup.router..FAIL.*kinder \
  inputs:set_input_delay:-40:ss:ss.setup.router..FAIL.*kinder \
  corner:none:0:ff:ff.hold.router..FAIL
HANDOFF_BAD_SPEF_ss := handoff:$(HANDOFF_DIR)/$(TOP)/$(TOP)_ss.spef signoff:$(call signoff_dir,$(TOP))/parasitics/SS.spef
HANDOFF_BAD_SPEF_ff := handoff:$(HANDOFF_DIR)/$(TOP)/$(TOP)_ff.spef signoff:$(call signoff_dir,$(TOP))/parasitics/FF.spef

handoff-check-bad: $(HANDOFF_DIR)/$(TOP)/$(TOP).func.ss.sdc $(HANDOFF_DIR)/$(TOP)/$(TOP).v $(HANDOFF_DIR)/$(TOP)/$(TOP)_ss.spef \
  $(HANDOFF_DIR)/$(TOP)/$(TOP)_ff.spef $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_ss.lib $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_ff.lib \
  $(call signoff_dir,$(TOP))/parasitics/SS.spef $(call signoff_dir,$(TOP))/parasitics/FF.spef \
  $(call signoff_dir,$(TOP))/report.json flow/common/handoff_sdc_check.tcl scripts/handoff_compare.py
	@for variant in $(HANDOFF_BAD_VARIANTS); do \
	  set -- $$(echo "$$variant" | tr : " "); name=$$1; command=$$2; shift=$$3; corner=$$4; expected=$$5; \
	  dir=$(HANDOFF_BAD_DIR)/$$name; mkdir -p $$dir; \
	  awk -v command=$$command -v shift=$$shift '$$1 == command && / -max / { $$2 = sprintf("%.4f", $$2 + shift) } { print }' \
	    $(HANDOFF_DIR)/$(TOP)/$(TOP).func.ss.sdc > $$dir/$(TOP).func.$$corner.sdc; \
	  if [ $$corner = ss ]; then spefs="$(HANDOFF_BAD_SPEF_ss)"; else spefs="$(HANDOFF_BAD_SPEF_ff)"; fi; \
	  for rc in $$spefs; do \
	    $(foreach timer,$(HANDOFF_TIMERS),echo "$(word 1,$(HANDOFF_TIMER_$(timer))) flow/common/handoff_sdc_check.tcl -> $$dir/$(timer).$${rc%%:*}.log"; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(TOP) MODE=func CORNER=$$corner HANDOFF_SDC=$$dir/$(TOP).func.$$corner.sdc \
	      HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v HANDOFF_SPEF=$${rc#*:} OUT=$$dir/$(timer).$${rc%%:*} \
	      BLOCK_LIB=$(HANDOFF_DIR)/$(SLICE)/$(SLICE)_$$corner.lib $(HANDOFF_TIMER_$(timer)) flow/common/handoff_sdc_check.tcl \
	      > $$dir/$(timer).$${rc%%:*}.log 2>&1 || { tail -n 30 $$dir/$(timer).$${rc%%:*}.log; exit 1; }; ) \
	  done; \
	  if python3 scripts/handoff_compare.py --level $(TOP) --mode func --corner $$corner --signoff $(call signoff_dir,$(TOP)) \
	    $(foreach timer,$(HANDOFF_TIMERS),--run $(timer)=$$dir/$(timer).handoff --same-rc $(timer)=$$dir/$(timer).signoff) \
	    --tolerance $(HANDOFF_TOLERANCE) --judge router --explained constraints/handoff_explained.txt \
	    --unbudgeted $(HANDOFF_UNBUDGETED) --out $$dir/check.txt > $$dir/compare.log 2>&1; then \
	    echo "handoff-check-bad failed: the check passed the $$name SDC"; exit 1; fi; \
	  grep -E "$$expected" $$dir/compare.log > /dev/null \
	    || { tail -n 20 $$dir/compare.log; echo "handoff-check-bad failed: no '$$expected' in $$dir/compare.log"; exit 1; }; \
	  echo "handoff-check-bad: the $$name SDC fails the check"; \
	done
	@echo "handoff-check-bad passed: the check failed every wrong SDC"

# LIST
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .upf .pins.txt .spares.txt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=.$(mode).%.sdc)) \
    $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))) \
  $(addprefix $(HANDOFF_DIR)/,bumps.csv sdc_checks.txt signoff/pending signoff/signoff.csv \
    $(HANDOFF_LEVELS:%=signoff/%.limits.toml))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

handoff: $(HANDOFF_DIR)/SHA256SUMS

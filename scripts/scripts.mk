# OWN CHECKS

.PHONY: check-floorplan check-floorplan-top

# Floorplan and scan targets on the placed slice, and on the placed top when asked for
check-floorplan: $(BUILD)/agg_slice/3_place.def
	python3 scripts/check_floorplan.py --level agg_slice $<

check-floorplan-top: $(BUILD)/aqaba_agg/3_place.def
	python3 scripts/check_floorplan.py --level aqaba_agg --lef $(BUILD)/agg_slice/agg_slice.lef $<

# POWER

.PHONY: bump-map power-sources ir-estimate

# The bump map is written from the floorplan scripts, and the sign-off's feed points from the map.
bump-map:
	python3 scripts/bump_map.py --out power/bumps.csv

power-sources: power/bumps.csv
	python3 scripts/power_sources.py --map $<

# Static drop at the peak workload with a flat activity, on both placed levels. The slice's own
# estimate gives each slice's power at the top. Fails where a rail is over its level's share.
IR_DIR := $(BUILD)/ir
IR_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

$(IR_DIR)/agg_slice/ir_summary.txt: $(BUILD)/agg_slice/3_place.def power/ir_estimate.tcl
	@mkdir -p $(@D)
	env $(IR_ENV) LEVEL=agg_slice REPORTS=$(@D) DEF=$< SDC=constraints/agg_slice.func.sdc \
	  openroad -no_splash -threads $(THREADS) -exit power/ir_estimate.tcl > $(@D)/ir.log 2>&1 \
	  || { tail -n 20 $(@D)/ir.log; exit 1; }

$(IR_DIR)/aqaba_agg/ir_summary.txt: $(BUILD)/aqaba_agg/3_place.def $(IR_DIR)/agg_slice/ir_summary.txt \
  $(BUILD)/agg_slice/agg_slice_tt.lib power/ir_estimate.tcl power/bumps.csv scripts/power_sources.py
	@mkdir -p $(@D)
	python3 scripts/power_sources.py --map power/bumps.csv --vsrc $(IR_DIR)/vsrc
	env $(IR_ENV) LEVEL=aqaba_agg REPORTS=$(@D) DEF=$< SDC=constraints/aqaba_agg.func.sdc \
	  SLICE_LEF=$(BUILD)/agg_slice/agg_slice.lef SLICE_LIB=$(BUILD)/agg_slice/agg_slice_tt.lib \
	  SLICE_POWER_MW=$$(awk '$$1 == "power_mw" {print $$2}' $(IR_DIR)/agg_slice/ir_summary.txt) \
	  VSRC_DIR=$(IR_DIR)/vsrc \
	  openroad -no_splash -threads $(THREADS) -exit power/ir_estimate.tcl > $(@D)/ir.log 2>&1 \
	  || { tail -n 20 $(@D)/ir.log; exit 1; }

ir-estimate: $(IR_DIR)/agg_slice/ir_summary.txt $(IR_DIR)/aqaba_agg/ir_summary.txt
	@for level in agg_slice:0.8 aqaba_agg:1.6; do \
	  name=$${level%%:*}; limit=$${level##*:}; \
	  awk -v level=$$name -v limit=$$limit '$$2 == "worst_drop_mv" { \
	    verdict = ($$5 + 0 <= limit + 0) ? "ok  " : "over"; print verdict, level, $$1, $$5 "%", "limit " limit "%"; \
	    if (verdict == "over") failed = 1 } END { exit failed }' $(IR_DIR)/$$name/ir_summary.txt || exit 1; \
	done

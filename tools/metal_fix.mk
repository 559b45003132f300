# METAL-ONLY FIX REHEARSAL: one spare-cell change on a copy of each routed level (laypnr), judged by
# the sign-off command's frozen and routing checks. No default target depends on it.

.PHONY: rehearse-metal-fix metal-fix-layouts

METAL_FIX_DIR := $(BUILD)/metal_fix
METAL_FIX_LEVELS := agg_slice aqaba_agg

# Like the other checks of the routed layout, the rehearsal reads the levels as they are built and
# never remakes them. Each run starts afresh from the routed database and writes only under
# METAL_FIX_DIR.
define metal_fix_layout
	@test -f $(call final_dir,$(1))/6_final.odb || { echo "no $(call final_dir,$(1))/6_final.odb: route the level first"; exit 1; }
	@rm -rf $(METAL_FIX_DIR)/$(1)
	@mkdir -p $(METAL_FIX_DIR)/$(1)
	@echo "laypnr flow/common/metal_fix.tcl -> $(METAL_FIX_DIR)/$(1)"
	@env LEVEL=$(1) INPUT_DIR=$(call final_dir,$(1)) OUTPUT_DIR=$(METAL_FIX_DIR)/$(1) $(PNR) flow/common/metal_fix.tcl \
	  > $(METAL_FIX_DIR)/$(1)/metal_fix.log 2>&1 || { tail -n 30 $(METAL_FIX_DIR)/$(1)/metal_fix.log; exit 1; }
	@grep '^metal_fix:' $(METAL_FIX_DIR)/$(1)/metal_fix.log

endef

# With --only the best verdict is SIGNOFF PARTIAL, so each check's own line is read as well: both
# must say PASS, and no line may say FAIL or ERROR. The configurations name build/, so BUILD must
# be that folder.
define metal_fix_signoff
	@echo "signoff run signoff/metal_fix/$(1).toml --only frozen,routing"
	@log=$(METAL_FIX_DIR)/signoff-$(1).log; \
	  signoff run signoff/metal_fix/$(1).toml --only frozen,routing -j $(THREADS) \
	    --out $(METAL_FIX_DIR)/signoff-$(1) > $$log 2>&1; \
	  cat $$log; \
	  grep -qE '^PASS +frozen ' $$log && grep -qE '^PASS +routing ' $$log \
	  && ! grep -qE '^(FAIL|ERROR|OPEN)\b' $$log && tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL ' \
	  || { echo "metal-fix rehearsal of $(1) failed: $$log"; exit 1; }

endef

metal-fix-layouts:
	$(foreach level,$(METAL_FIX_LEVELS),$(call metal_fix_layout,$(level)))

# One sign-off run at a time, after both layouts
rehearse-metal-fix: metal-fix-layouts
	@test "$(abspath $(BUILD))" = "$(abspath build)" || { echo "the metal-fix configurations read build/, not $(BUILD)"; exit 1; }
	$(foreach level,$(METAL_FIX_LEVELS),$(call metal_fix_signoff,$(level)))

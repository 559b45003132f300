# IDLE-WORKLOAD POWER (poppy on the routed top, then the power report of OpenROAD)

.PHONY: power-idle power-idle-sim
FORCE:

# The top's routed netlist and its typical parasitics. POWER_TOP_DIR points the run at another layout
# with the same file names.
POWER_TOP_DIR ?= $(TOP_FINAL_DIR)
POWER_NETLIST ?= $(POWER_TOP_DIR)/6_final.v
POWER_SPEF ?= $(POWER_TOP_DIR)/6_final_tt.spef
POWER_DEF ?= $(POWER_TOP_DIR)/6_final.def
POWER_NAME ?= $(notdir $(POWER_TOP_DIR))
POWER_DIR = $(BUILD)/power_idle/$(POWER_NAME)

# The slice comes from the same netlist as in the netlist runs, with its own parasitics and view.
POWER_SLICE_DIR = $(dir $(NETSIM_SLICE_NETLIST))
POWER_SLICE_SPEF ?= $(POWER_SLICE_DIR)6_final_tt.spef
POWER_SLICE_LIB ?= $(POWER_SLICE_DIR)6_final_tt.lib

# WINDOW
# The window opens a quarter period after the falling edge that ends cycle POWER_WINDOW_START and
# lasts POWER_WINDOW cycles, up to the end of the run.
POWER_SEED ?= 1
POWER_WINDOW_START ?= 1000
POWER_WINDOW ?= 4000
POWER_FROM_PS = $(shell echo $$(( $(POWER_WINDOW_START) * $(CORE_PERIOD) + $(CORE_PERIOD) / 4 )))
POWER_WINDOW_NS = $(shell awk 'BEGIN { print $(POWER_WINDOW) * $(CORE_PERIOD) / 1000 }')

$(POWER_DIR)/inputs.sha: FORCE
	@test -f $(POWER_NETLIST) || { echo "no top netlist: $(POWER_NETLIST)"; exit 1; }
	@scripts/stamp.sh $@ $(POWER_NETLIST) $(NETSIM_SLICE_NETLIST) tests/power/idle_workload_tb.sv \
	  tests/power/idle_bench.f tools/power_idle.mk

# A run passes only on exit 0 with the bench's own pass line and no failure or error line.
$(POWER_DIR)/activity.saif: $(POWER_DIR)/inputs.sha $(NETSIM_CELLS) $(NETSIM_DIR)/agg_slice_netlist.v
	@rm -f $@
	@start=$$(date +%s%N); \
	  $(NETSIM_POPPY) -f tests/power/idle_bench.f $(NETSIM_DIR)/agg_slice_netlist.v $(POWER_NETLIST) \
	    --top idle_workload_tb --activity $@.tmp --activity-scope idle_workload_tb.u_dut \
	    --activity-from $(POWER_FROM_PS) +period_ps=$(CORE_PERIOD) +window_from_ps=$(POWER_FROM_PS) \
	    +window_cycles=$(POWER_WINDOW) +seed=$(POWER_SEED) > $(@D)/sim.log 2>&1; \
	  status=$$?; end=$$(date +%s%N); cat $(@D)/sim.log; \
	  echo "run time $$(((end - start) / 1000000)) ms, exit $$status" | tee -a $(@D)/sim.log; \
	  test $$status -eq 0 && grep -qx 'IDLE WORKLOAD PASS' $(@D)/sim.log \
	    && ! grep -q -E '^FAIL|%Error|%Fatal|[Ee]rror:' $(@D)/sim.log && test -s $@.tmp \
	  || { echo "idle workload simulation failed: $(@D)/sim.log"; exit 1; }
	@mv $@.tmp $@

power-idle-sim: $(POWER_DIR)/activity.saif

# PARASITICS
# The router writes slashes unescaped in the flat names of the top's clamp cells, so the copies read
# by the power run name another divider.
$(POWER_DIR)/top_tt.spef: $(POWER_SPEF) $(POWER_DIR)/inputs.sha
	sed '1,40s/^\*DIVIDER \/$$/*DIVIDER |/' $< > $@
	@grep -q '^\*DIVIDER |$$' $@ || { echo "no divider line in $<"; exit 1; }

$(POWER_DIR)/slice_tt.spef: $(POWER_SLICE_SPEF) $(POWER_DIR)/inputs.sha
	sed '1,40s/^\*DIVIDER \/$$/*DIVIDER |/' $< > $@
	@grep -q '^\*DIVIDER |$$' $@ || { echo "no divider line in $<"; exit 1; }

# POWER
# One session for the top and one for the slice, which takes each of the four instances' activity in
# turn. A session passes only on exit 0 with its closing line.
define power_session
	@start=$$(date +%s%N); \
	  POWER_DESIGN=$(1) POWER_DEF=$(strip $(2)) POWER_SPEF=$(strip $(3)) POWER_SDC=$(strip $(4)) \
	  POWER_LEFS="$(strip $(5))" POWER_LIBS="$(strip $(6))" \
	  POWER_SCOPES="$(strip $(7))" POWER_SAIF=$(POWER_DIR)/activity.saif POWER_WINDOW_NS=$(POWER_WINDOW_NS) \
	  POWER_OUT=$(POWER_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit power/idle_power.tcl > $(POWER_DIR)/$(1).log 2>&1; \
	  status=$$?; end=$$(date +%s%N); \
	  echo "run time $$(((end - start) / 1000000)) ms, exit $$status" >> $(POWER_DIR)/$(1).log; \
	  grep -E '^(FIGURE|Error|\[ERROR)|^run time' $(POWER_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -qx 'POWER DONE' $(POWER_DIR)/$(1).log \
	  || { echo "power run failed: $(POWER_DIR)/$(1).log"; exit 1; }
endef

POWER_TOP_SCOPE = idle_workload_tb/u_dut
POWER_SLICE_SCOPES = $(foreach slice,0 1 2 3,$(POWER_TOP_SCOPE)/u_slice$(slice)/u_netlist)

power-idle: $(POWER_DIR)/activity.saif $(POWER_DIR)/top_tt.spef $(POWER_DIR)/slice_tt.spef
	$(call power_session,aqaba_agg,$(POWER_DEF),$(POWER_DIR)/top_tt.spef,constraints/aqaba_agg.func.sdc,\
	  $(POWER_SLICE_DIR)6_final.lef,$(POWER_SLICE_LIB),$(POWER_TOP_SCOPE))
	$(call power_session,agg_slice,$(POWER_SLICE_DIR)6_final.def,$(POWER_DIR)/slice_tt.spef,\
	  constraints/agg_slice.func.sdc,,,$(POWER_SLICE_SCOPES))
	@awk '/^FIGURE .*\/u_dut (cells|fakeram_256x128):/ { top += $$4 } /^FIGURE .*\/u_netlist total:/ { slices += $$4 } \
	  END { printf "FIGURE top %.4f mW, slices %.4f mW, together %.4f mW\n", top, slices, top + slices }' \
	  $(POWER_DIR)/aqaba_agg.log $(POWER_DIR)/agg_slice.log | tee $(POWER_DIR)/summary.txt

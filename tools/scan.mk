# SCAN SHIFT (Verilator, on the placed netlists, with cell models that Yosys writes from the kit's Liberty)

.PHONY: scan-sim scan-sim-slice scan-sim-top
FORCE:

SCAN_DIR = $(BUILD)/scan
SCAN_LAYOUT ?= $(BUILD)
SCAN_SLICE_NETLIST ?= $(SCAN_LAYOUT)/agg_slice/3_place.v
SCAN_SLICE_CHAINS ?= $(SCAN_LAYOUT)/agg_slice/scan_chains.txt
SCAN_TOP_NETLIST ?= $(SCAN_LAYOUT)/aqaba_agg/3_place.v
SCAN_TOP_CHAINS ?= $(SCAN_LAYOUT)/aqaba_agg/scan_chains.txt
SCAN_PERIOD ?= 10.0

# Cell functions are the same at every corner, so the TT views serve. Yosys leaves out the clock
# gate, whose Liberty has a state table, and the tap cell, which has no view, so tests/models has both.
SCAN_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(foreach family,AO_$(vt)_TT_nldm_211120 INVBUF_$(vt)_TT_nldm_220122 OA_$(vt)_TT_nldm_211120 \
  SIMPLE_$(vt)_TT_nldm_211120,$(SCAN_LIB_DIR)/asap7sc7p5t_$(family).lib.gz))
SCAN_MODELS = tests/models/agg_macro_fault_pkg.sv tests/models/ICGx2_ASAP7_75t_R.v \
  tests/models/TAPCELL_ASAP7_75t_R.v $(SCAN_DIR)/cells.v
SCAN_BENCH = tests/scan/scan_shift.svh
# The benches run a few microseconds, so the model is compiled without optimization.
VERILATOR_SCAN = verilator --binary --timing -j $(THREADS) -MAKEFLAGS OPT_FAST=-O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Itests/scan

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY) tools/scan.mk
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@"

# A run passes only if the bench exits 0 and its own line SCAN PASS is there.
define scan_run
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  test $$status -eq 0 && grep -qx 'SCAN PASS' $(2) && ! grep -q -E '^%(Error|Fatal)|FAIL' $(2) \
	  || { echo "scan shift failed: $(2)"; exit 1; }
endef

# SLICE
$(SCAN_DIR)/slice/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(SCAN_SLICE_NETLIST) $(SCAN_BENCH) tests/scan/scan_slice_tb.sv \
	  tests/models/fakeregfile_128x64.v $(filter-out $(SCAN_DIR)/cells.v,$(SCAN_MODELS)) tools/scan.mk

$(SCAN_DIR)/slice/Vscan_slice_tb: $(SCAN_DIR)/slice/inputs.sha $(SCAN_DIR)/cells.v
	$(VERILATOR_SCAN) --top-module scan_slice_tb --Mdir $(@D) -o $(@F) $(SCAN_MODELS) \
	  tests/models/fakeregfile_128x64.v $(SCAN_SLICE_NETLIST) tests/scan/scan_slice_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

scan-sim-slice: $(SCAN_DIR)/slice/Vscan_slice_tb $(SCAN_SLICE_CHAINS)
	$(call scan_run,$< +slice_chains=$(SCAN_SLICE_CHAINS) +period_ns=$(SCAN_PERIOD),$(SCAN_DIR)/slice/run.log)

# TOP
$(SCAN_DIR)/top/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_BENCH) tests/scan/scan_top_tb.sv \
	  tests/models/fakeram_256x128.v tests/models/fakeregfile_128x64.v \
	  $(filter-out $(SCAN_DIR)/cells.v,$(SCAN_MODELS)) tools/scan.mk

$(SCAN_DIR)/top/Vscan_top_tb: $(SCAN_DIR)/top/inputs.sha $(SCAN_DIR)/cells.v
	$(VERILATOR_SCAN) --top-module scan_top_tb --Mdir $(@D) -o $(@F) $(SCAN_MODELS) \
	  tests/models/fakeram_256x128.v tests/models/fakeregfile_128x64.v $(SCAN_SLICE_NETLIST) \
	  $(SCAN_TOP_NETLIST) tests/scan/scan_top_tb.sv > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

scan-sim-top: $(SCAN_DIR)/top/Vscan_top_tb $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS)
	$(call scan_run,$< +top_chains=$(SCAN_TOP_CHAINS) +slice_chains=$(SCAN_SLICE_CHAINS) \
	  +period_ns=$(SCAN_PERIOD),$(SCAN_DIR)/top/run.log)

scan-sim: scan-sim-slice scan-sim-top

# FINAL NETLISTS
# The same benches on the routed levels, in a folder of their own. Fill and decap cells have no
# function and no Liberty view, so they take the kit's empty models, copied for each threshold
# flavour. The tap cell model stays the one in tests/models.
SCAN_FINAL_DIR = $(BUILD)/netlist_sim/scan
SCAN_FINAL_LAYOUT ?= $(BUILD)
SCAN_FINAL_SLICE_NETLIST ?= $(SCAN_FINAL_LAYOUT)/agg_slice/6_final.v
SCAN_FINAL_TOP_NETLIST ?= $(SCAN_FINAL_LAYOUT)/aqaba_agg/6_final.v
SCAN_FINAL_SLICE_CHAINS ?= $(SCAN_FINAL_LAYOUT)/agg_slice/scan_chains.txt
SCAN_FINAL_TOP_CHAINS ?= $(SCAN_FINAL_LAYOUT)/aqaba_agg/scan_chains_cts.txt
SCAN_EMPTY_CELLS = $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-sim-final scan-sim-final-slice scan-sim-final-top

$(SCAN_FINAL_DIR)/fill_cells.v: $(SCAN_EMPTY_CELLS) tools/scan.mk
	@mkdir -p $(@D)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SCAN_EMPTY_CELLS); done \
	  | sed '/^module TAPCELL_ASAP7_75t_R;/,/^endmodule/d' > $@

SCAN_FINAL_SETTINGS = SCAN_DIR=$(SCAN_FINAL_DIR) \
  SCAN_SLICE_NETLIST=$(SCAN_FINAL_SLICE_NETLIST) SCAN_TOP_NETLIST=$(SCAN_FINAL_TOP_NETLIST) \
  SCAN_SLICE_CHAINS=$(SCAN_FINAL_SLICE_CHAINS) SCAN_TOP_CHAINS=$(SCAN_FINAL_TOP_CHAINS) \
  SCAN_MODELS="$(filter-out $(SCAN_DIR)/cells.v,$(SCAN_MODELS)) $(SCAN_FINAL_DIR)/cells.v $(SCAN_FINAL_DIR)/fill_cells.v"

scan-sim-final-slice: $(SCAN_FINAL_DIR)/fill_cells.v
	$(MAKE) --no-print-directory scan-sim-slice $(SCAN_FINAL_SETTINGS)

scan-sim-final-top: $(SCAN_FINAL_DIR)/fill_cells.v
	$(MAKE) --no-print-directory scan-sim-top $(SCAN_FINAL_SETTINGS)

scan-sim-final: scan-sim-final-slice scan-sim-final-top

# BENCH RUNS (Verilator for the two-state runs, poppy for the four-state runs)

.PHONY: sim sim-4state sim-clocks sim-axi-reset sim-ingress sim-bist-skew
FORCE:

SIM_DIR = $(BUILD)/sim
SIM_RTL = $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),rtl/agg_pkg.sv $(filter-out rtl/agg_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SIM_BENCH = $(shell cat tests/bench/bench.f)
SIM_INCLUDE = tests/common
SIM_RUNS = tests/cases/bench_runs.txt
SIM_PERIOD ?= $(CORE_PERIOD_NS)
SIM_SEED ?= 1
TEST ?=

# The clock gate wrapper instantiates a kit cell, so its model comes from the kit at run time.
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_BINARY = $(SIM_DIR)/verilator/Vaqaba_agg_tb
SIM_SELECTED = $(SIM_DIR)/selected_runs.txt

$(SIM_DIR)/inputs.sha: FORCE
	@test -f "$(SIM_CELLS)" || { echo "kit cell models not found: $(SIM_CELLS)"; exit 1; }
	@scripts/stamp.sh $@ $(SIM_RTL) $(SIM_BENCH) $(wildcard $(SIM_INCLUDE)/*.svh) $(SIM_CELLS) tools/sim.mk

$(SIM_BINARY): $(SIM_DIR)/inputs.sha
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module aqaba_agg_tb --Mdir $(SIM_DIR)/verilator -o Vaqaba_agg_tb -I$(SIM_INCLUDE) \
	  $(SIM_RTL) $(SIM_BENCH) -v $(SIM_CELLS) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

# One run with TEST=name, else every line of the run list.
$(SIM_SELECTED): FORCE
	@mkdir -p $(@D)
	@if [ -n "$(TEST)" ]; then \
	  grep -E -- '(^| )\+test=$(TEST)( |$$)' $(SIM_RUNS) > $@ || echo "+test=$(TEST)" > $@; \
	else \
	  cp $(SIM_RUNS) $@; \
	fi

sim: $(SIM_BINARY) $(SIM_SELECTED)
	tools/sim_runs.sh $(SIM_DIR)/verilator_runs $(SIM_SELECTED) +period_ns=$(SIM_PERIOD) $(SIM_BINARY)

# Each four-state run compiles the same files again.
$(SIM_DIR)/poppy.f: $(SIM_DIR)/inputs.sha
	@printf '%s\n' --timescale 1ns/1ps -I$(SIM_INCLUDE) $(SIM_RTL) $(SIM_BENCH) -v $(SIM_CELLS) > $@

sim-4state: $(SIM_DIR)/poppy.f $(SIM_SELECTED)
	tools/sim_runs.sh $(SIM_DIR)/poppy_runs $(SIM_SELECTED) +period_ns=$(SIM_PERIOD) \
	  poppy sim -f $(SIM_DIR)/poppy.f --top aqaba_agg_tb --seed $(SIM_SEED) --threads $(THREADS)

# CLOCK AND RESET RUNS (poppy, four-state)
# The divider and the reset control alone, against the two reset pins in every order, one run a seed.
CLOCKS_RTL = rtl/agg_sync.sv rtl/agg_clock_gate.sv rtl/agg_clock_divider.sv rtl/agg_reset_control.sv
CLOCKS_EPISODES ?= 2000

sim-clocks: $(SIM_DIR)/inputs.sha
	tools/sim_runs.sh $(SIM_DIR)/clock_runs tests/cases/clock_runs.txt +episodes=$(CLOCKS_EPISODES) \
	  poppy sim --timescale 1ns/1ps $(CLOCKS_RTL) tests/clocks/clock_reset_tb.sv -v $(SIM_CELLS) \
	  --top clock_reset_tb --threads $(THREADS)

# AXI PORT ACROSS A CONFIGURATION RESET (poppy, four-state)
# The divider, the reset control and the AXI slave, with short cfg_rst_n pulses met by a master that
# starts again at once, one run a seed.
AXI_RESET_RTL = rtl/agg_pkg.sv $(CLOCKS_RTL) rtl/agg_axi_regs.sv
AXI_RESET_EPISODES ?= 5000

sim-axi-reset: $(SIM_DIR)/inputs.sha
	tools/sim_runs.sh $(SIM_DIR)/axi_reset_runs tests/cases/axi_reset_runs.txt +episodes=$(AXI_RESET_EPISODES) \
	  poppy sim --timescale 1ns/1ps $(AXI_RESET_RTL) tests/axi/axi_reset_tb.sv -v $(SIM_CELLS) \
	  --top axi_reset_tb --threads $(THREADS)

# BIST CONTROL AT A POWER-GOOD FALL (poppy, four-state)
# The BIST control alone, with the status clamps modelled so that the fail bits close one edge before
# the done bits, and the fall swept around the edges that end a run, one run a seed.
BIST_SKEW_RTL = rtl/agg_pkg.sv rtl/agg_bist_control.sv
BIST_SKEW_SEEDS ?= 1 2 3 4

sim-bist-skew: $(SIM_DIR)/inputs.sha
	@printf '+seed=%s\n' $(BIST_SKEW_SEEDS) > $(SIM_DIR)/bist_skew_runs.txt
	tools/sim_runs.sh $(SIM_DIR)/bist_skew_runs $(SIM_DIR)/bist_skew_runs.txt +period_ns=$(SIM_PERIOD) \
	  poppy sim --timescale 1ns/1ps $(BIST_SKEW_RTL) tests/bench/bist_skew_tb.sv --top bist_skew_tb --threads $(THREADS)

# INGRESS AGAINST RELEASE 1.2 (poppy, four-state)
# The lane and release 1.2's under one random stimulus, every output compared each cycle, one run a seed.
INGRESS_RTL = rtl/agg_pkg.sv rtl/agg_ingress.sv tests/ingress/agg_ingress_release_1_2.sv
INGRESS_CYCLES ?= 500000

sim-ingress: $(SIM_DIR)/inputs.sha
	tools/sim_runs.sh $(SIM_DIR)/ingress_runs tests/cases/ingress_runs.txt +cycles=$(INGRESS_CYCLES) \
	  poppy sim --timescale 1ns/1ps $(INGRESS_RTL) tests/ingress/ingress_compare_tb.sv \
	  --top ingress_compare_tb --threads $(THREADS)

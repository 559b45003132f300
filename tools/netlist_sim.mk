# FINAL NETLIST SIMULATION (poppy, four-state, with the kit's cell models and no timing)

.PHONY: netlist-isolation netlist-reset netlist-reset-slice netlist-reset-top netlist-sim \
  netlist-bist netlist-bist-pass netlist-bist-fault
FORCE:

NETSIM_DIR = $(BUILD)/netlist_sim
NETSIM_TOP_NETLIST ?= $(TOP_FINAL_DIR)/6_final.v
NETSIM_SLICE_NETLIST ?= $(BUILD)/agg_slice/6_final.v
NETSIM_SEED ?= 1

# The kit has models of its RVT cells only. Cell functions do not change with the threshold, so
# the LVT (_L) and SLVT (_SL) cells are copies under their own names, without the primitives again.
NETSIM_KIT = $(PLATFORM_DIR)/verilog/stdcell
NETSIM_KIT_MODELS = $(foreach family,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  AO_RVT_TT_201020 OA_RVT_TT_201020,$(NETSIM_KIT)/asap7sc7p5t_$(family).v) $(NETSIM_KIT)/empty.v
NETSIM_CELLS = $(NETSIM_DIR)/cells.v

$(NETSIM_CELLS): $(NETSIM_KIT_MODELS) tools/netlist_sim.mk
	@mkdir -p $(@D)
	cat $(NETSIM_KIT_MODELS) > $@
	for flavour in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(NETSIM_KIT_MODELS) >> $@; \
	done

# The wrapper in tests/netlist takes the name agg_slice, so the slice's own module is renamed.
$(NETSIM_DIR)/slice.sha: FORCE
	@scripts/stamp.sh $@ $(NETSIM_SLICE_NETLIST)

$(NETSIM_DIR)/agg_slice_netlist.v: $(NETSIM_DIR)/slice.sha
	sed 's/^module agg_slice (/module agg_slice_netlist (/' $(NETSIM_SLICE_NETLIST) > $@
	@test $$(grep -c '^module agg_slice_netlist (' $@) -eq 1 || { echo "no module agg_slice in $(NETSIM_SLICE_NETLIST)"; exit 1; }

$(NETSIM_DIR)/top/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST)

$(NETSIM_DIR)/top/slice_loads.svh: $(NETSIM_DIR)/top/inputs.sha $(NETSIM_CELLS) tests/netlist/slice_loads.py
	python3 tests/netlist/slice_loads.py --top $(NETSIM_TOP_NETLIST) --slice $(NETSIM_SLICE_NETLIST) \
	  --cells $(NETSIM_CELLS) tests/models/fakeram_256x128.v --output $@ | tee $(@D)/slice_loads.log

NETSIM_POPPY = poppy sim --timescale 1ns/1ps -Itests/common -nospecify --seed $(NETSIM_SEED) --threads $(THREADS) -v $(NETSIM_CELLS)

# A run passes only on exit 0 with the bench's own NETLIST PASS line and no failure or error line.
define netsim_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s%N); $(1) > $(2) 2>&1; status=$$?; end=$$(date +%s%N); cat $(2); \
	  echo "run time $$(((end - start) / 1000000)) ms, exit $$status" | tee -a $(2); \
	  test $$status -eq 0 && grep -qx 'NETLIST PASS' $(2) && ! grep -q -E '^FAIL|%Error|%Fatal|[Ee]rror:' $(2) \
	  || { echo "netlist simulation failed: $(2)"; exit 1; }
endef

netlist-isolation: $(NETSIM_CELLS) $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_DIR)/top/slice_loads.svh
	$(call netsim_run,$(NETSIM_POPPY) -I$(NETSIM_DIR)/top -f tests/netlist/top_bench.f \
	  $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_TOP_NETLIST) --top netlist_top_tb +run=isolation,$(NETSIM_DIR)/top/isolation.log)

netlist-reset-top: $(NETSIM_CELLS) $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_DIR)/top/slice_loads.svh
	$(call netsim_run,$(NETSIM_POPPY) -I$(NETSIM_DIR)/top -f tests/netlist/top_bench.f \
	  $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_TOP_NETLIST) --top netlist_top_tb +run=reset,$(NETSIM_DIR)/top/reset.log)

netlist-reset-slice: $(NETSIM_CELLS)
	$(call netsim_run,$(NETSIM_POPPY) -f tests/netlist/slice_bench.f $(NETSIM_SLICE_NETLIST) --top netlist_slice_tb,$(NETSIM_DIR)/slice/reset.log)

netlist-reset: netlist-reset-slice netlist-reset-top

netlist-bist-pass: $(NETSIM_CELLS) $(NETSIM_DIR)/agg_slice_netlist.v
	$(call netsim_run,$(NETSIM_POPPY) -f tests/netlist/bist_bench.f \
	  $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_TOP_NETLIST) --top netlist_bist_tb +run=pass,$(NETSIM_DIR)/bist/pass.log)

netlist-bist-fault: $(NETSIM_CELLS) $(NETSIM_DIR)/agg_slice_netlist.v
	$(call netsim_run,$(NETSIM_POPPY) -f tests/netlist/bist_bench.f \
	  $(NETSIM_DIR)/agg_slice_netlist.v $(NETSIM_TOP_NETLIST) --top netlist_bist_tb +run=fault,$(NETSIM_DIR)/bist/fault.log)

netlist-bist: netlist-bist-pass netlist-bist-fault

netlist-sim: netlist-isolation netlist-reset netlist-bist

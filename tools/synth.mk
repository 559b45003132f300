# SYNTHESIS AND EQUIVALENCE (gatesyn, eqcheck)

.PHONY: synth-slice synth-top equiv
FORCE:

synth_comma := ,
synth_empty :=
synth_space := $(synth_empty) $(synth_empty)

# Each level's RTL is the file list of its design file, in compile order.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Leakier twins count this much larger, which holds SLVT under 28% of the cells.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT ?= high

synth: synth-slice synth-top
synth-slice: $(BUILD)/agg_slice/synth/agg_slice.v
synth-top: $(BUILD)/aqaba_agg/synth/aqaba_agg.v

# The top reads the slice's timing view from the slice's layout. SYNTH_SLICE_VIEW= (empty) takes
# the slice as a black box with guessed port times, which serves before the slice is placed.
SYNTH_SLICE_VIEW ?= $(BUILD)/agg_slice/agg_slice_ss.lib

$(BUILD)/agg_slice/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(call design_files,agg_slice) designs/agg_slice.json \
	  constraints/agg_slice.func.sdc constraints/grade.tcl tools/synth.tcl

$(BUILD)/aqaba_agg/synth/inputs.sha: $(SYNTH_SLICE_VIEW) FORCE
	@scripts/stamp.sh $@ $(call design_files,aqaba_agg) designs/aqaba_agg.json \
	  constraints/aqaba_agg.func.sdc constraints/grade.tcl tools/synth.tcl $(SYNTH_SLICE_VIEW)

# gatesyn only warns (SDC-002) on a constraint line that it cannot run, such as a clock whose period
# names a missing variable, and then synthesizes without it.
define synth_sdc_check
	@if grep -h "SDC-002" $(@D)/synth.log; then \
	  echo "synthesis could not run the constraint lines above"; rm -f $@; exit 1; fi
endef

# The slice alone, with its register files by their Liberty views
$(BUILD)/agg_slice/synth/agg_slice.v: $(BUILD)/agg_slice/synth/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl -top agg_slice -out $(@D) -threads $(THREADS) \
	  -sdc constraints/agg_slice.func.sdc $(call design_files,agg_slice) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_sdc_check)
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/flavours.txt

# The top, with the slice as a hardened block. The clamps keep their own module, so their gates
# stay apart from the top's logic at the slice boundary.
define synth_top
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl -top aqaba_agg -out $(@D) -threads $(THREADS) \
	  -sdc constraints/aqaba_agg.func.sdc -blackbox agg_slice $(addprefix -view ,$(SYNTH_SLICE_VIEW)) \
	  -keep agg_clamp \
	  $(1) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(synth_sdc_check)
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/flavours.txt
endef

$(BUILD)/aqaba_agg/synth/aqaba_agg.v: $(BUILD)/aqaba_agg/synth/inputs.sha
	$(call synth_top,$(call design_files,aqaba_agg))

# EQUIVALENCE
# The slice's last netlist, from global placement, against its RTL; EQUIV_NETLIST names another,
# such as the synthesized one. The checker refuses inputs in its working folder and paths through a
# link, so it runs in the real folder with its inputs one level below. scan_out comes off both sides,
# since layout stitches the chains onto it, and scan_en is held low.
EQUIV_TOP ?= agg_slice
EQUIV_FILES ?= $(call design_files,$(EQUIV_TOP))
EQUIV_NETLIST ?= $(BUILD)/$(EQUIV_TOP)/3_place.v
EQUIV_DIR ?= $(BUILD)/$(EQUIV_TOP)/equiv
EQUIV_HINTS ?= $(BUILD)/$(EQUIV_TOP)/synth/stages
EQUIV_CLOCK ?= core_clk
EQUIV_BUDGET_S ?= 1800
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The netlist's copy loses its scan_out port, which becomes a wire that the chains still drive.
EQUIV_STRIP_SCAN_OUT = s{(module\s+$(EQUIV_TOP)\s*\()([^;]*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\bscan_out\b\s*,\s*//; $$p =~ s/\s*,\s*\bscan_out\b//; "$$h$$p$$t"}se; s{^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;}{$$1wire$$2 scan_out;}m

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(SYNTH_LIBS); do zcat -f $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz); done
	gatesyn ref --top $(EQUIV_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	  $(EQUIV_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0777 -pe '$(EQUIV_STRIP_SCAN_OUT)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"; \
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"; \
	  echo "liberty_files: [$(subst $(synth_space),$(synth_comma)$(synth_space),$(strip $(foreach lib,$(SYNTH_LIBS),'in/lib/$(notdir $(lib:.gz=))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(EQUIV_CLOCK)']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

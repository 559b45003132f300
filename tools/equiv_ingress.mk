# INGRESS AGAINST RELEASE 1.2 FROM RESET (gatesyn, eqcheck)

.PHONY: equiv-ingress equiv-ingress-bad

EQUIV_INGRESS_DIR = $(BUILD)/equiv_ingress

# The lane's netlist against its RTL, then release 1.2's lane against that netlist
equiv-ingress:
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv_ingress.sh $(EQUIV_INGRESS_DIR)/lane rtl/agg_ingress.sv

# A copy of the lane whose full extra entry takes in_data again (the reload of review finding S4).
# The proof against release 1.2 has to fail on it, so this target ends with an error.
$(EQUIV_INGRESS_DIR)/agg_ingress_reload.sv: rtl/agg_ingress.sv tools/equiv_ingress.mk
	@mkdir -p $(@D)
	perl -0777 -pe 's/else if \(!skid_extra_valid\) begin\n(\s*)extra_from_input = 1.b1;\n(\s*)skid_extra_valid_next = push;/else begin\n$$1extra_from_input = 1\x27b1;\n$$2skid_extra_valid_next = skid_extra_valid | push;/' $< > $@
	@if cmp -s $< $@; then echo "the reload could not be written into the lane"; rm -f $@; exit 1; fi

equiv-ingress-bad: $(EQUIV_INGRESS_DIR)/agg_ingress_reload.sv
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv_ingress.sh $(EQUIV_INGRESS_DIR)/reload $<

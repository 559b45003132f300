# TABLE ADDRESS HOLD FROM RESET (gatesyn, eqcheck)

.PHONY: address-hold address-hold-bad equiv-ingress-held

ADDRESS_HOLD_DIR = $(BUILD)/address_hold

# Lanes 2 and 3 hold the upper four bits of their table address without a read or an accept, and a
# lane built with all eight bits held (the next spin's) holds them all.
address-hold:
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/held address_hold_lane
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/full address_hold_full_lane

# Two bad inputs, and the proof has to fail on each, so this target ends with an error. Lanes 0 and
# 1, like release 1.4's lanes, load idle in_data into their empty head entry. A copy of the lane whose
# held bits wait for in_valid alone, not for an accepted contribution, takes in_data that a closed
# lane refuses.
$(ADDRESS_HOLD_DIR)/agg_ingress_valid.sv: rtl/agg_ingress.sv tools/address_hold.mk
	@mkdir -p $(@D)
	sed 's/      if (!push)$$/      if (!in_valid)/' $< > $@
	@if cmp -s $< $@; then echo "the valid-only hold could not be written into the lane"; rm -f $@; exit 1; fi

address-hold-bad: $(ADDRESS_HOLD_DIR)/agg_ingress_valid.sv
	@status=0; \
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/open address_hold_open_lane && status=1; \
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/valid address_hold_lane $< && status=1; \
	if [ $$status -ne 0 ]; then echo "address-hold-bad: a bad lane passed the proof"; exit 1; fi; \
	echo "address-hold-bad: both bad lanes fail the proof"; exit 1

# The lane as lanes 2 and 3 build it, against release 1.2's lane from reset, with the table address
# compared only in read cycles (equiv_ingress.mk)
$(ADDRESS_HOLD_DIR)/agg_ingress_held.sv: rtl/agg_ingress.sv tools/address_hold.mk
	@mkdir -p $(@D)
	sed 's/parameter int HELD_ADDRESS_BITS = 0 /parameter int HELD_ADDRESS_BITS = 4 /' $< > $@
	@if cmp -s $< $@; then echo "the held lane could not be written"; rm -f $@; exit 1; fi

equiv-ingress-held: $(ADDRESS_HOLD_DIR)/agg_ingress_held.sv
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/equiv_ingress.sh $(EQUIV_INGRESS_DIR)/held $<

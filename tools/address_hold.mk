# TABLE ADDRESS HOLD FROM RESET (gatesyn, eqcheck)

.PHONY: address-hold address-hold-bad

ADDRESS_HOLD_DIR = $(BUILD)/address_hold

# Lanes 2 and 3 hold the upper four bits of their table address without a read or an accept, and a
# lane built with all eight bits held (the next spin's) holds them all.
address-hold:
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/held address_hold_lane
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/full address_hold_full_lane

# Lanes 0 and 1, like release 1.4's lanes, load idle in_data into their empty head entry, so the
# proof has to fail on them and this target ends with an error.
address-hold-bad:
	tools/address_hold.sh $(ADDRESS_HOLD_DIR)/open address_hold_open_lane

# OWN CHECKS

.PHONY: check-floorplan check-floorplan-top

# Floorplan and scan targets on the placed slice, and on the placed top when asked for
check-floorplan: $(BUILD)/agg_slice/3_place.def
	python3 scripts/check_floorplan.py --level agg_slice $<

check-floorplan-top: $(BUILD)/aqaba_agg/3_place.def
	python3 scripts/check_floorplan.py --level aqaba_agg --lef $(BUILD)/agg_slice/agg_slice.lef $<

# Build of aqaba-agg: simulation, synthesis, layout and sign-off of both levels
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE ?= agg_slice
TOP ?= aqaba_agg

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

# The speed grade: core_clk's period in ps, from constraints/grade.tcl (see there)
CORE_PERIOD := $(shell sed -n 's/^set core_period \([0-9][0-9]*\) *$$/\1/p' constraints/grade.tcl)
ifeq ($(words $(CORE_PERIOD)),1)
CORE_PERIOD_NS := $(shell awk 'BEGIN { print $(CORE_PERIOD) / 1000 }')
else
$(error constraints/grade.tcl must hold one line 'set core_period PS')
endif

TOP_FINAL_DIR = $(BUILD)/$(TOP)
final_dir = $(if $(filter $(TOP),$(1)),$(TOP_FINAL_DIR),$(BUILD)/$(1))

.PHONY: all lint model sim synth place ci-flow equiv early signoff clean ci check-grade

all: place

include $(wildcard tools/*.mk)
-include model/model.mk
-include scripts/scripts.mk

# Every level from a clean checkout to GDS, then the sign-off command on each and the project's own
# checks. It runs outside CI.
signoff: final
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*

# The design files' core_clk period against the grade (python3 scripts/grade.py --write sets them)
check-grade:
	python3 scripts/grade.py

ci:
	scripts/ci.sh

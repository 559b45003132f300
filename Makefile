# Build of aqaba-agg: simulation, synthesis, layout and sign-off of both levels
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE ?= agg_slice
TOP ?= aqaba_agg

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

TOP_FINAL_DIR = $(BUILD)/$(TOP)
final_dir = $(BUILD)/$(1)

.PHONY: all lint model sim synth place ci-flow equiv early signoff clean ci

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

ci:
	scripts/ci.sh

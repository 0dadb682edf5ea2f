# vtu physical flow: ORFS synthesis, then the stages in flow/

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# One eight-thread job at a time on the shared machine
export NUM_CORES := 8

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
RTL ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/vtu

# ORFS synthesis
# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BUILD_PATH = $(abspath $(BUILD))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	WORK_HOME=$(BUILD_PATH)/orfs \
	RESULTS_DIR=$(BUILD_PATH) \
	LOG_DIR=$(BUILD_PATH)/logs \
	REPORTS_DIR=$(BUILD_PATH)/reports \
	OBJECTS_DIR=$(BUILD_PATH)/objects

# Content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a fresh
# checkout or an edit that changes nothing reruns no stage.
STAMPS = $(BUILD)/stamps

# The SDC is no synthesis input, since ABC takes its clock period from the
# config and the stages read the constraints themselves.
inputs_synth = $(RTL) flow/config.mk flow/synth.tcl
inputs_scan = flow/scan.tcl
inputs_floorplan = flow/floorplan.tcl
inputs_macros = flow/macros.tcl
inputs_grid = flow/grid.tcl
inputs_global_place = flow/global_place.tcl flow/timing.tcl flow/constraints/vtu_func.sdc
inputs_detail_place = flow/detail_place.tcl flow/timing.tcl flow/constraints/vtu_func.sdc

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
$(BUILD)/1_synth.odb: $(STAMPS)/synth
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f '1_synth %e s' -a -o $(BUILD)/logs/stage_times.txt $(ORFS) synth

# Own stages
# Each reads the database of the stage before and writes its own. A stage
# fails on a Tcl error, on an SDC name that matches nothing and on any
# endpoint or register that check_setup finds unconstrained or unclocked.
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/flow/constraints/vtu_func.sdc
UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|no valid objects)
UNCONSTRAINED = ^Warning: There (is|are) [0-9]+

define stage
$(BUILD)/$(1)_$(2).odb: $(3) $(STAMPS)/$(2)
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) INPUT_DB=$$< OUTPUT_DB=$$@ /usr/bin/time -f '$(1)_$(2) %e s' -a -o $(BUILD)/logs/stage_times.txt \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/$(2).tcl 2>&1 | tee $(BUILD)/logs/$(1)_$(2).log
	@! grep -E '$(UNMATCHED)|$(UNCONSTRAINED)' $(BUILD)/logs/$(1)_$(2).log
endef

$(eval $(call stage,2,scan,$(BUILD)/1_synth.odb))
$(eval $(call stage,3,floorplan,$(BUILD)/2_scan.odb))
$(eval $(call stage,4,macros,$(BUILD)/3_floorplan.odb))
$(eval $(call stage,5,grid,$(BUILD)/4_macros.odb))
$(eval $(call stage,6,global_place,$(BUILD)/5_grid.odb))
$(eval $(call stage,7,detail_place,$(BUILD)/6_global_place.odb))

# Targets
PLACED ?= $(BUILD)/7_detail_place.odb

.PHONY: synth floorplan place early check ci-flow test model help
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/5_grid.odb
place: $(BUILD)/7_detail_place.odb

early: $(PLACED)
	signoff run signoff/vtu.toml --early $(PLACED)

check: $(PLACED) $(BUILD)/2_scan.odb
	FLOW_DIR=$(CURDIR)/flow PLACED_DB=$(PLACED) SCAN_DB=$(BUILD)/2_scan.odb \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci-flow: $(BUILD)/6_global_place.odb

# Bench, mutants and reference model
test:
	signoff run signoff/vtu.toml --only lock,design,bench,mutants
	python3 -m pytest -q model
	python3 model/gen_vectors.py --check

# Protocol models (Rumur), outside CI
model:
	MODEL_OUT=$(abspath $(BUILD))/model model/run_models.sh

help:
	@echo "make test | model | synth | floorplan | place | early | check | ci-flow   (BUILD=$(BUILD); PLACED=$(PLACED) for early and check)"

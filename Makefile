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
inputs_stitch = flow/stitch.tcl flow/clock_root.tcl
inputs_detail_place = flow/detail_place.tcl flow/timing.tcl flow/constraints/vtu_func.sdc
inputs_cts = flow/config.mk flow/backend.mk flow/budgets.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/cts_branches.tcl flow/cts_sram.tcl flow/constraints/vtu_func.sdc
inputs_route = flow/backend.mk flow/grt_pre.tcl flow/route_pre.tcl
inputs_finish = flow/backend.mk flow/route_pre.tcl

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
$(eval $(call stage,7,stitch,$(BUILD)/6_global_place.odb))
$(eval $(call stage,8,detail_place,$(BUILD)/7_stitch.odb))

# Clock tree, routing and GDS
# ORFS's own steps take over from the detailed placement, which enters them
# as 3_place. Each is called by its do- target, so that ORFS does not rebuild
# the stages before it. Run 06's detailed routing peaked at 46 GB of the
# machine's 48 on 12 threads, so the back end runs on 10.
BACKEND_CORES ?= 10
ORFS_BACKEND = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk NUM_CORES=$(BACKEND_CORES)

# Own stages share the numbers 4 to 6 with ORFS's, so old results are
# removed by name.
ROUTED = $(addprefix $(BUILD)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
FINISHED = $(addprefix $(BUILD)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds final.odb final.gds)

$(BUILD)/4_cts.odb: $(BUILD)/8_detail_place.odb $(STAMPS)/cts
	rm -f $(BUILD)/4_1_* $(BUILD)/4_cts.* $(ROUTED) $(FINISHED)
	cp $< $(BUILD)/3_place.odb
	cp flow/constraints/vtu_func.sdc $(BUILD)/3_place.sdc
	$(ORFS_BACKEND) do-4_1_cts do-4_cts

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/route
	rm -f $(BUILD)/5_1_* $(ROUTED) $(FINISHED)
	$(ORFS_BACKEND) do-5_1_grt

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb
	rm -f $(ROUTED) $(FINISHED)
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb $(STAMPS)/finish
	rm -f $(FINISHED)
	$(ORFS_BACKEND) do-finish

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(ORFS_BACKEND) do-gds
	cp $(BUILD)/6_final.odb $(BUILD)/final.odb
	cp $(BUILD)/6_final.gds $(BUILD)/final.gds
	cp $(BUILD)/6_final.v $(BUILD)/final.v

# Targets
PLACED ?= $(BUILD)/8_detail_place.odb

.PHONY: synth floorplan place cts grt route gds early check mode-timing ci-flow signoff scan-sim four-state idle-power power image test unit model help \
	views check-views check-views-lef check-views-liberty check-views-timing clock-latency pin-map port-budgets known-risks
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/5_grid.odb
place: $(BUILD)/8_detail_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
gds: $(BUILD)/6_final.gds

early: $(PLACED)
	signoff run signoff/vtu.toml --early $(PLACED)

check: $(PLACED) $(BUILD)/2_scan.odb
	FLOW_DIR=$(CURDIR)/flow PLACED_DB=$(PLACED) SCAN_DB=$(BUILD)/2_scan.odb \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci-flow: $(BUILD)/7_stitch.odb

# Both modes at both corners on a placed or routed database, one corner a
# session, since the back end repairs against the functional SDC alone
# The database is no prerequisite, so that timing a stage never rebuilds it.
MODE_DB ?= $(BUILD)/5_1_grt.odb
mode-timing:
	test -s $(MODE_DB)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) DB=$(MODE_DB) SDC=flow/constraints/vtu_$$mode.sdc CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/mode_timing.tcl 2>&1 | grep -v STA-1212; \
	  done; \
	done

# Sign-off
# The command runs in full on final.*, the routed block, then the project's
# own scripts. Each runs even when one before it failed, and the target
# fails if any did. SIGNOFF_ARGS=--record records the figures.
FINAL_DB = $(BUILD)/final.odb
FINAL_NETLIST = $(BUILD)/final.v

SIGNOFF_ARGS ?=
signoff: $(BUILD)/6_final.gds views
	status=0; \
	signoff run signoff/vtu.toml $(SIGNOFF_ARGS) || status=1; \
	for target in check check-views scan-sim four-state idle-power; do \
	  $(MAKE) --no-print-directory $$target PLACED=$(FINAL_DB) || status=1; \
	done; \
	exit $$status

# Hand-off views
# Every view comes from one routed database and sign-off's extraction of it
# (make views FINAL=... SPEF_DIR=...). Each Liberty corner is written in a
# session of its own, because with both loaded the fast model gets the slow
# clock-to-output delays.
FINAL ?= $(FINAL_DB)
FINAL_GDS ?= $(dir $(FINAL))final.gds
SPEF_DIR ?= build/signoff/vtu/parasitics
VIEWS ?= build/views
VIEW_WORK = $(VIEWS)/work
VIEW_THREADS ?= 2
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) FINAL=$(FINAL) VIEWS=$(VIEWS) WORK=$(VIEW_WORK)
VIEW_FILES = $(addprefix $(VIEWS)/,vtu.gds vtu.v vtu.lef vtu_SS.lib vtu_FF.lib \
	vtu_SS.spef vtu_TT.spef vtu_FF.spef vtu_func.sdc vtu_shift.sdc)

# Sign-off empties its folder at every run, so the parasitics that the views
# read come from a run of their own when the database is newer.
SIGNOFF_SPEF = build/signoff/vtu/parasitics
$(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/TT.spef $(SIGNOFF_SPEF)/FF.spef &: $(FINAL_DB)
	signoff run signoff/vtu.toml --only parasitics

define fresh_spef
@if [ $(SPEF_DIR)/$(1).spef -ot $(FINAL) ]; then \
  echo "$(SPEF_DIR)/$(1).spef is older than $(FINAL)"; exit 1; \
fi
endef

views: $(VIEW_FILES)

$(VIEWS)/vtu.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vtu.v $(VIEWS)/vtu.lef &: $(FINAL) flow/views.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl 2>&1 | tee $(VIEW_WORK)/views.log

$(VIEWS)/vtu_%.lib: $(FINAL) $(SPEF_DIR)/%.spef flow/liberty.tcl flow/view_corner.tcl flow/constraints/vtu_views.sdc flow/constraints/vtu_func.sdc
	$(call fresh_spef,$*)
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) CORNER=$* SPEF=$(SPEF_DIR)/$*.spef VIEW_SDC=flow/constraints/vtu_views.sdc \
	$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/liberty.tcl 2>&1 | tee $(VIEW_WORK)/liberty_$*.log

$(VIEWS)/vtu_%.spef: $(SPEF_DIR)/%.spef $(FINAL)
	$(call fresh_spef,$*)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/vtu_%.sdc: flow/constraints/vtu_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Own checks of the views
# Sign-off does not judge a block's own views. The wrapper around the timing
# model is timed in OpenSTA alone, since OpenROAD links no netlist without a
# technology, and its port slack must lie within VIEW_TOLERANCE (ps) of the
# block's, as doc/integration.rst derives it.
STA ?= sta
VIEW_TOLERANCE ?= 16

check-views: check-views-lef check-views-liberty check-views-timing

check-views-lef: $(VIEWS)/vtu.lef
	$(OPENROAD) -python -no_splash -exit scripts/check_lef.py $(FINAL) $(VIEWS)/vtu.lef

check-views-liberty: $(VIEWS)/vtu_SS.lib $(VIEWS)/vtu_FF.lib
	$(OPENROAD) -python -no_splash -exit scripts/check_liberty.py $(FINAL) $^

check-views-timing: $(VIEWS)/vtu_SS.lib $(VIEWS)/vtu_FF.lib
	@mkdir -p $(VIEW_WORK)
	status=0; \
	for corner in SS FF; do \
	  rm -f $(VIEW_WORK)/block_$$corner.tsv $(VIEW_WORK)/wrapper_$$corner.tsv; \
	  if $(VIEW_ENV) CORNER=$$corner SIDE=block SPEF=$(SPEF_DIR)/$$corner.spef SDC_FILE=flow/constraints/vtu_func.sdc \
	     $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/view_timing.tcl > $(VIEW_WORK)/timing_block_$$corner.log 2>&1 && \
	     $(VIEW_ENV) CORNER=$$corner SIDE=wrapper LIBERTY=$(VIEWS)/vtu_$$corner.lib \
	     $(STA) -no_init -exit -threads $(VIEW_THREADS) scripts/view_timing.tcl > $(VIEW_WORK)/timing_wrapper_$$corner.log 2>&1; then \
	    python3 scripts/compare_port_slack.py --corner $$corner --tolerance $(VIEW_TOLERANCE) \
	      $(VIEW_WORK)/block_$$corner.tsv $(VIEW_WORK)/wrapper_$$corner.tsv || status=1; \
	  else \
	    echo "check-views-timing: $$corner could not be timed, see $(VIEW_WORK)/timing_*_$$corner.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Port slack by interface for the integration notes, from the block's side
# of check-views-timing
port-budgets:
	python3 scripts/port_budgets.py SS=$(VIEW_WORK)/block_SS.tsv FF=$(VIEW_WORK)/block_FF.tsv

# The known risks' timing on the final database, at SS and FF
known-risks: $(FINAL)
	@mkdir -p $(VIEW_WORK)
	for corner in SS FF; do \
	  if [ $(SPEF_DIR)/$$corner.spef -ot $(FINAL) ]; then echo "$(SPEF_DIR)/$$corner.spef is older than $(FINAL)"; exit 1; fi; \
	  $(VIEW_ENV) CORNER=$$corner SPEF=$(SPEF_DIR)/$$corner.spef SDC_FILE=flow/constraints/vtu_func.sdc \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/known_risks.tcl > $(VIEW_WORK)/known_risks_$$corner.log 2>&1 \
	  || { tail -5 $(VIEW_WORK)/known_risks_$$corner.log; exit 1; }; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(VIEW_WORK)/known_risks_$$corner.log; \
	done

# Pin map for the integration notes
pin-map: $(VIEWS)/vtu.lef
	python3 scripts/pin_map.py $<

# Clock insertion delay for the integration notes
clock-latency: $(FINAL)
	@mkdir -p $(VIEW_WORK)
	for corner in SS TT FF; do \
	  if [ $(SPEF_DIR)/$$corner.spef -ot $(FINAL) ]; then echo "$(SPEF_DIR)/$$corner.spef is older than $(FINAL)"; exit 1; fi; \
	  $(VIEW_ENV) CORNER=$$corner SPEF=$(SPEF_DIR)/$$corner.spef SDC_FILE=flow/constraints/vtu_func.sdc \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/clock_latency.tcl 2>&1 | tee $(VIEW_WORK)/clock_latency_$$corner.log \
	  | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'; \
	done

# Project scripts on the final netlist and database
scan-sim: $(FINAL_DB)
	scripts/scan_shift.sh $(FINAL_NETLIST)

four-state: $(FINAL_DB)
	scripts/four_state.sh $(FINAL_NETLIST)

idle-power: $(FINAL_DB)
	scripts/idle_power.sh $(FINAL_NETLIST) $(FINAL_DB)

# Power at full load and idle for hand-off, with the wires of sign-off's own
# extraction
SPEF_DIR ?= build/signoff/vtu/parasitics

power: $(FINAL_DB)
	SPEF_DIR=$(SPEF_DIR) scripts/power.sh $(FINAL_NETLIST) $(FINAL_DB)

# Layout picture of the routed block, committed under runs/images
IMAGE ?= runs/images/vtu_routed.png
IMAGE_VIEW ?= routed
image: $(FINAL_DB)
	QT_QPA_PLATFORM=offscreen FINAL_DB=$(FINAL_DB) IMAGE=$(IMAGE) IMAGE_VIEW=$(IMAGE_VIEW) \
	$(OPENROAD) -no_init -exit scripts/layout_image.tcl

# Bench, mutants and reference model
test: unit
	signoff run signoff/vtu.toml --only lock,design,bench,mutants
	python3 -m pytest -q model
	python3 model/gen_vectors.py --check

# Register port under a core reset at the edge that ends an access, in a
# bench of its own since it forces flops inside the port
UNIT = $(BUILD)/unit
unit:
	@mkdir -p $(UNIT)
	iverilog -g2012 -o $(UNIT)/cfg_reset_race.vvp -s cfg_reset_race_tb tb/cfg_reset_race_tb.sv \
	  rtl/vtu_sync.sv rtl/vtu_cfg_port.sv rtl/vtu_regs.sv
	vvp -n $(UNIT)/cfg_reset_race.vvp > $(UNIT)/cfg_reset_race.log
	@cat $(UNIT)/cfg_reset_race.log
	@grep -q '^PASS cfg_reset_race_tb' $(UNIT)/cfg_reset_race.log

# Protocol models (Rumur), outside CI
model:
	MODEL_OUT=$(abspath $(BUILD))/model model/run_models.sh

help:
	@echo "make test | unit | model | synth | floorplan | place | cts | grt | route | gds | signoff | early | check | mode-timing | scan-sim | four-state | idle-power | power | image | ci-flow"
	@echo "make views | check-views | check-views-lef | check-views-liberty | check-views-timing"
	@echo "  BUILD=$(BUILD); PLACED=$(PLACED) for early and check; FINAL=$(FINAL) SPEF_DIR=$(SPEF_DIR) VIEWS=$(VIEWS) for views"

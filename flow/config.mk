# ORFS synthesis of vtu at the slow corner

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = vtu
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/vtu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Macros
SRAM_MACROS = fakeram_256x128 fakeram7_64x28 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corner and cell mix
# LVT comes first because the first threshold gives the flops and clock buffers.
# With SLVT capped at 35% of cells, the speed script of ABC is kept (ABC_AREA 0).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 0

# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are
# left to ABC and Yosys's own carry logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Own script for clock gating; the staging file keeps its hierarchy so that
# its cells can be fenced
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_KEEP_MODULES = vtu_stage

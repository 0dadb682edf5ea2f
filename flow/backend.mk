# ORFS clock tree, routing and finishing of vtu

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Both corners are repaired together. The SRAMs have only a typical view,
# which serves at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VTU_SDC = $(PROJECT_DIR)/flow/constraints/vtu_func.sdc
export VTU_FLOW_DIR = $(PROJECT_DIR)/flow

# Clock tree
# A short trunk from the clock pin feeds the four root gates, each at the
# centre of its flops, and the free-running registers. Only the two strongest
# buffers are used, so that a branch of 6,500 flops stays within five levels.
# The SRAMs are tapped after the tree (cts_sram.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list "BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl

# Repair margins
# Flat timing of the block inside a top reads hold a few picoseconds worse
# than the block alone, so hold is repaired to 15 ps. On run 06, sign-off's
# extracted setup slack lay below the global-route estimate by a median of
# 8 ps and by 24 ps or more on a tenth of 4,143 endpoints, and by 47 to 88
# ps on high-fanout nets, whose wires the estimate undercounts. On run 09,
# repaired to 25 ps, the coalescer's select paths lost 55 ps and its first
# stage's endpoints, fed from the address unit's output register, came out
# at -6.0 ps. Setup is therefore repaired to 40 ps, and slew and capacitance
# to 20% inside the limits.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The router stops after 30 passes, violations or not, so that a floorplan
# that does not route ends in hours and shows where it failed. Run 05 took
# about 20 minutes a pass for the first five and 5 minutes each after.
export DETAILED_ROUTE_END_ITERATION = 30

# Finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/route_pre.tcl
export SKIP_REPORT_METRICS = 1

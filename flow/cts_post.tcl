# Constraints and repair on the built tree

# Port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VTU_SDC)
set_propagated_clock [all_clocks]

# Scan paths
# The functional SDC holds scan_en and scan_mode low, which hides the paths
# from each QN to the next SI. Freed here, they are timed at the functional
# clock, so the shift mode gets its hold repair too.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Scan inputs
# Sign-off times each corner alone, and its port budgets' reference register
# is then the one nearest that corner's mean; with both corners loaded here
# it is another. On run 09 the scan inputs came out of routing with 3.6 ps
# of hold missing at FF, and the other input ports 9 ps under the flow's
# margin. The scan inputs, sixteen paths, are repaired here against a
# minimum input delay 15 ps earlier than the SDC's.
set_input_delay {*}[at_mean_arrival clk_core] -min -15 [get_ports {scan_in[*]}]

# Gated branches in line, then the SRAMs a little before them
source $::env(VTU_FLOW_DIR)/cts_branches.tcl
source $::env(VTU_FLOW_DIR)/cts_sram.tcl

# Slew and capacitance, then setup and hold at both corners
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and timing after repair
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

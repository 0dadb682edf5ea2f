# Constraints and repair on the built tree

# Port budgets from the mean clock arrival, against the reference registers
# that sign-off's slow and fast sessions choose (flow/budgets.tcl)
set ::clock_tree_built 1
source $::env(VTU_FLOW_DIR)/budgets.tcl
::vtu_budget::apply {
  read_sdc $::env(VTU_SDC)
}
set_propagated_clock [all_clocks]

# Scan paths
# The functional SDC holds scan_en and scan_mode low, which hides the paths
# from each QN to the next SI. Freed here, they are timed at the functional
# clock, so the shift mode gets its hold repair too.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Scan inputs
# On run 09 the scan inputs came out of routing with 3.6 ps of hold missing
# at FF, and on run 16 with 13.3 ps. The scan inputs, sixteen paths, are
# repaired here against a minimum input delay 15 ps earlier than the SDC's.
::vtu_budget::apply {
  set_input_delay {*}[at_mean_arrival clk_core] -min -15 [get_ports {scan_in[*]}]
}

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

# Figures on the legalized placement
# Up to run 18 the figures below were read after detailed_placement without
# new parasitics, so they were the repair's own: +5.5 ps, where the same
# database reads -49.3 ps at SS. The hold buffers on l2_fill_data[76] had
# been legalized up to 22 um from where the repair put them
# (runs/18_legalization.rst). The parasitics are estimated again first.
# Setup is repaired again after global routing (flow/grt_pre.tcl).
check_placement -verbose
estimate_parasitics -placement

# Tree and timing after repair
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

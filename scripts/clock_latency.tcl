# Clock insertion delay of the routed vtu at one corner (make clock-latency)

set corner $::env(CORNER)
source [file join [file dirname [info script]] .. flow view_corner.tcl]
read_db $::env(FINAL)
read_signoff_spef $::env(SPEF) $::env(WORK)/annotation_latency_$corner.rpt

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Mean arrival at the registers, as the port budgets take it
foreach clock {clk_core clk_cfg} {
  puts [format "clock latency %s %s: mean %.1f ps at the registers" $corner $clock [mean_clock_arrival $clock]]
}
report_clock_latency -include_internal_latency -digits 1

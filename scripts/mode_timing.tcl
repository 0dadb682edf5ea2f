# Worst slack of one mode at one corner on a placed or routed database (make mode-timing)

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set corner $::env(CORNER)
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)

# Parasitics
# Wires are estimated from the global routes where the database has them,
# else from placement. Clocks are propagated only once a tree is built.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set built [expr {[llength [get_cells -hierarchical clkbuf_*]] > 0}]
set ::clock_tree_built $built
read_sdc $::env(SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
set routed [expr {![catch {estimate_parasitics -global_routing}]}]
if {!$routed} {
  estimate_parasitics -placement
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set slews [sta::max_slew_violation_count]
puts [format "mode timing: %s %s, %s clocks, %s wires: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d pins over their slew limit" \
  [file rootname [file tail $::env(SDC)]] $corner [expr {$built ? "propagated" : "ideal"}] \
  [expr {$routed ? "global-route" : "placement"}] [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] \
  [sta::time_sta_ui $hold] $slews]
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1

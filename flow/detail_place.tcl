# Repair, detailed placement and placed timing

source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

# Electrical and setup repair
# The setup repair sizes cells and swaps thresholds on the worst paths. What
# it leaves is logic depth, which goes back to the RTL.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Staging fence
# Buffers that the repairs put on staging nets join no group. Those that
# landed inside the fence join it, and the rest stay outside, because the
# legalizer cannot pull a cell into a fence.
set block [ord::get_db_block]
set staging [$block findGroup staging]
set fence [lindex [[$staging getRegion] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[string match u_stage/* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $staging addInst $inst
    }
  }
}

# Detailed placement
# Cells that the timing repair of global placement left inside the fence
# must move out of it, up to half the fence's width.
detailed_placement -max_displacement {40 40}
optimize_mirroring
check_placement -verbose

# Supply connections of the new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

write_db $::env(OUTPUT_DB)

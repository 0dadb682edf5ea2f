# Timing of the block's known risks on the routed database at one corner
# (make known-risks)

set corner $::env(CORNER)
source [file join [file dirname [info script]] .. flow view_corner.tcl]
read_db $::env(FINAL)
read_signoff_spef $::env(SPEF) $::env(WORK)/annotation_risks_$corner.rpt

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc pins_of {pattern pin} {
  set found [get_pins -quiet -hierarchical $pattern/$pin]
  if {[llength $found] == 0} {
    error "no pins match $pattern/$pin"
  }
  return $found
}

# Staging read
# The lanes' input registers load the staging file's word in the cycle
# after the read select is registered, with no exception on the path.
set lane_inputs [pins_of {g_lane*.u_lane.texels*} D]
# The netlist is flat, and the staging file's registers are named u_stage.
# or u_stage/ after their arrays, so they are picked by name.
set stage_registers {}
foreach register [all_registers -cells] {
  if {[string match {u_stage[./]*} [get_full_name $register]]} {
    lappend stage_registers $register
  }
}
if {[llength $stage_registers] == 0} {
  error "no staging registers"
}
puts "known risks $corner: staging read, [llength $stage_registers] staging registers to [llength $lane_inputs] lane input pins"
report_checks -path_delay max -from $stage_registers -to $lane_inputs -format full_clock_expanded -digits 1
report_checks -path_delay min -from $stage_registers -to $lane_inputs -digits 1

# SRAMs against the gated branches
# The SRAMs are tapped from the free-running tree, and the flops around them
# sit on gated branches.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 9} {
  error "expected 9 SRAMs, found [llength $srams]"
}
puts "known risks $corner: hold into and out of the [llength $srams] SRAMs"
report_checks -path_delay min -to $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay min -from $srams -group_path_count 3 -format end -digits 1
report_checks -path_delay min -to $srams -digits 1

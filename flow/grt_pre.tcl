# Before global routing

source $::env(VTU_FLOW_DIR)/route_pre.tcl
set block [ord::get_db_block]

# Layer capacity
# ORFS sets the platform's reserve of a quarter of each layer in its own
# floorplan step, which flow/floorplan.tcl replaces, so up to run 10 global
# routing reserved nothing (0% in its resources table) and could fill M2
# and M3 to their last track without overflow; in the band under the banks
# run 10's detailed router then stalled. The platform's reserve is set here.
# A reserve set in an earlier stage stays in the database (runs/11_routability.rst).
set_global_routing_layer_adjustment M2-M7 0.25

# Port names on inner nets
# The tie that held scan_out low in the RTL also feeds two spare data bits of
# the queue SRAM, and its net kept the name scan_out[0] when the chains took
# the port over. write_verilog would print that net as the port, so every
# inner net named after a port is renamed.
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] ne "NULL"} {
    $net rename "[regsub -all {[][]} [$net getName] _]tie"
  }
}

# Scan enable and test mode trees
# Until the tree the SDC held scan_en and scan_mode constant, so no repair
# buffered them, and scan_en alone reached 14,922 pins on one net. With the
# case analysis gone they get their buffer trees here, before any wire.
repair_design_helper
detailed_placement
check_placement -verbose

# Repair after global routing
# ORFS repairs setup and hold in one repair_timing call, whose hold loop runs
# until a fifth of the block's instances have been added as buffers. On run
# 15 it cleared all but -56.7 ps of the -2,149.5 ps it found within 230
# iterations and 495 buffers, then added about one buffer an iteration for
# over 1,000 iterations without changing its worst or total slack
# (u_data.read_done[3] captures on the data branch long after its launch on
# the queue branch). Neither -max_passes nor -max_iterations ends that loop
# (run 16); only the buffer bound of half a percent of the instances does.
# Reaching it is an error (RSZ-0060), which is caught and printed here; the
# buffers inserted until then stay.
#
# Hold is repaired here to 5 ps, not to the 15 ps of HOLD_SLACK_MARGIN. On
# run 16 the repair to 15 ps spent its 761 buffers, five of them on the
# l2_fill_data inputs, and sign-off still found 38 hold misses at FF on
# extracted wires, while that input path missed setup at SS by 323.7 ps: the
# estimate's error is larger than the margin, which therefore belongs to
# the routed block's ECO, where the parasitics are sign-off's own.
#
# The repair's own figures are taken before legalization. The hold buffers
# go in where the repair puts them, and the detailed placement after it
# moves them and their neighbours; run 16's setup read -2.4 ps there and
# -323.7 ps at sign-off, with its worst slews at the ends of long two-pin
# nets of repair buffers (113 um). So the changed cells are legalized and
# their nets routed again here, and slew, capacitance and setup are
# repaired a second time on the legalized placement, with the figures
# printed before and after.
set ::grt_hold_margin 5

proc grt_figures {label} {
  estimate_parasitics -global_routing
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  puts [format "grt figures %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew_violations $cap_violations]
}

proc grt_legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

proc repair_timing_helper { args } {
  set setup_args {}
  append_env_var setup_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var setup_args TNS_END_PERCENT -repair_tns 1
  log_cmd repair_timing -setup {*}$setup_args -verbose
  if {[catch {log_cmd repair_timing -hold -hold_margin $::grt_hold_margin \
      {*}[lrange $setup_args 0 1] -max_iterations 400 -max_buffer_percent 0.5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its buffer bound: $message"
  }
  grt_legalize
  grt_figures "after the first repair, legalized"
  repair_design_helper
  log_cmd repair_timing -setup {*}$setup_args -verbose
  grt_legalize
  grt_figures "after the second repair, legalized"
}

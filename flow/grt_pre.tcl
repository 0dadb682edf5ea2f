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
# the queue branch). -max_passes did not end that loop (run 16's first
# attempt was still at iteration 390), so the hold repair is bounded by its
# iterations and by half a percent of the instances as buffers. Reaching
# the buffer bound is an error (RSZ-0060) that ended run 16's second
# attempt without a database, so it is caught and printed here; the
# buffers inserted until then stay. What the repair leaves is for the
# routed block's ECO, which repairs hold against sign-off's own
# parasitics. The setup repair keeps ORFS's arguments.
proc repair_timing_helper { args } {
  set common {}
  append_env_var common SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var common HOLD_SLACK_MARGIN -hold_margin 1
  set setup_args {}
  append_env_var setup_args TNS_END_PERCENT -repair_tns 1
  log_cmd repair_timing -setup {*}$common {*}$setup_args -verbose
  if {[catch {log_cmd repair_timing -hold {*}$common -max_iterations 400 -max_buffer_percent 0.5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its buffer bound: $message"
  }
}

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

# Timing-driven global placement

source $::env(FLOW_DIR)/timing.tcl

# Synthesis buffers and port buffers
# The placer's own repair rebuffers from scratch, so Yosys's buffers go first.
remove_buffers
buffer_ports

# Room under the fill pins
# The 512 l2_fill_data pins sit above the two bank channels, and the fill
# buffer's flops and multiplexers crowd the channels' top rows under them
# (run 18's tree: 84 to 96% of the 10 um tiles there). The hold buffers that
# the tree's repair put on the fill inputs were then legalized up to 22 um
# away, and l2_fill_data[76] zigzagged between the pins and the channel
# through five of them, missing setup at SS by 49.3 ps. A soft blockage over
# the top of each channel keeps the global placer out, and leaves the rows
# to the buffers that the repairs add later, which only the legalizer
# places.
set block [ord::get_db_block]
set core [$block getCoreArea]
set fill_strip [ord::microns_to_dbu 15.0]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set bank_boxes [lsort -integer -index 0 $bank_boxes]
set channels 0
foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 0 && $gap < [ord::microns_to_dbu 40.0]} {
    set blockage [odb::dbBlockage_create $block [lindex $left 1] [expr {[$core yMax] - $fill_strip}] \
      [lindex $right 0] [$core yMax]]
    $blockage setSoft
    incr channels
    puts [format "fill strip: soft blockage x %.2f to %.2f um, top %.1f um of the core" \
      [ord::dbu_to_microns [lindex $left 1]] [ord::dbu_to_microns [lindex $right 0]] [ord::dbu_to_microns $fill_strip]]
  }
}
if {$channels != 2} {
  error "fill strip: expected 2 bank channels, found $channels"
}
global_placement -timing_driven -density 0.60

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

write_db $::env(OUTPUT_DB)

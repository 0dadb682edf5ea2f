# Macro placement, pins and the staging region

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# Macros by master
set banks {}
set tags {}
set queue {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_64x28 { lappend tags $inst }
    fakeram7_64x256 { lappend queue $inst }
  }
}
if {[llength $banks] != 4 || [llength $tags] != 4 || [llength $queue] != 1} {
  error "macros: expected 4 banks, 4 tag macros and 1 queue macro, found [llength $banks], [llength $tags], [llength $queue]"
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Data banks
# Banks 0 and 1, then 2 and 3, form mirrored pairs on the north edge. The
# pins of a fakeram are on its left edge, so MY and R0 turn them to face the
# shared channel of the pair, and the pairs meet back to back.
set channel 20.0
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set bank_row [expr {4 * $bank_width + 2 * $channel}]

# place_macro snaps the pins to the tracks and can move a macro up by half a
# track, so every macro is aimed one M4 track below the core's top edge.
set track 0.048
set bank_bottom [expr {$core_top - $track - $bank_height}]
set x [expr {$core_middle - $bank_row / 2}]
set channel_middles {}
foreach {left right} $banks {
  place_macro -macro_name [$left getName] -location [list $x $bank_bottom] -orientation MY
  lappend channel_middles [expr {$x + $bank_width + $channel / 2}]
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$right getName] -location [list $x $bank_bottom] -orientation R0
  set x [expr {$x + $bank_width}]
}

# Queue and tag macros
# The queue sits in the north-west corner with the tag macros stacked below
# it, all with their pins facing east into the tag and queue logic.
set halo 2.0
set queue_height [height_of $queue]
set y [expr {$core_top - $track - $queue_height}]
place_macro -macro_name [$queue getName] -location [list $core_left $y] -orientation MY
foreach tag $tags {
  set y [expr {$y - $halo - [height_of $tag]}]
  place_macro -macro_name [$tag getName] -location [list $core_left $y] -orientation MY
}
set west_macros_bottom $y
set queue_right [expr {$core_left + [width_of $queue]}]

# Macro legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [concat $banks $tags $queue]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Pins
suppress_message PPL 70

# Pins go in bit order, evenly spread over a stretch of one edge and snapped
# to the routing tracks, at least two tracks (96 nm) apart.
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
proc place_pin_row {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} {
    error "pins: $count pins do not fit between $from and $to um on the $edge edge"
  }
  set layer [expr {$edge eq "west" ? "M4" : "M5"}]
  set size [expr {$edge eq "west" ? {0.192 0.024} : {0.024 0.192}}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      north { set location [list $position $::die_top] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Shader link, west edge below the queue and tag macros
# Responses take the lower stretch, in proportion to their 146 of 568 pins.
set response_top [expr {$core_bottom + ($west_macros_bottom - $halo - $core_bottom) * 146 / 568}]
place_pin_row [concat shd_req_valid shd_req_ready [bus shd_req_data 420]] west $response_top [expr {$west_macros_bottom - $halo}]
place_pin_row [concat shd_rsp_valid [bus shd_rsp_data 145]] west $core_bottom $response_top

# L2 ports, north edge
# Requests leave above the queue and tag macros. The fill data of each bank
# pair enters above its channel, spread over the inner halves of the two banks.
place_pin_row [concat l2_req_valid l2_req_ready [bus l2_req_addr 34]] north $core_left $queue_right
set fill_data [bus l2_fill_data 512]
set pair_span [expr {$channel + $bank_width}]
lassign $channel_middles first_channel second_channel
place_pin_row [concat l2_fill_valid l2_fill_ready [lrange $fill_data 0 255]] north \
  [expr {$first_channel - $pair_span / 2}] [expr {$first_channel + $pair_span / 2}]
place_pin_row [lrange $fill_data 256 511] north \
  [expr {$second_channel - $pair_span / 2}] [expr {$second_channel + $pair_span / 2}]

# Register port, clocks, resets and scan, south edge
set core_width [expr {$core_right - $core_left}]
place_pin_row [concat cfg_req cfg_we cfg_ack [bus cfg_addr 12] [bus cfg_wdata 32] [bus cfg_rdata 32]] south \
  $core_left [expr {$core_left + $core_width / 3}]
place_pin_row {rst_cfg_n clk_cfg clk_core rst_core_n} south [expr {$core_middle - 2}] [expr {$core_middle + 2}]
place_pin_row [concat scan_mode scan_en [bus scan_in 16] [bus scan_out 16]] south \
  [expr {$core_right - $core_width / 3}] $core_right

# Unplaced ports
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# Staging region
# The staging file's cells are fenced at 55% density below the bank channels,
# leaving twenty microns under the banks for the bank output registers and the
# wires between the banks' pins and the fence. Run 05 fenced them at 70% with
# ten microns: after ten passes the router's remaining violations lay almost
# all in that gap (runs/05_first_route.rst).
set stage_area 0.0
set stage_cells {}
foreach inst [$block getInsts] {
  if {[string match u_stage/* [$inst getName]]} {
    set master [$inst getMaster]
    set stage_area [expr {$stage_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend stage_cells $inst
  }
}
set region_area [expr {$stage_area / 0.55}]
set core_area [expr {$core_width * ($core_top - $core_bottom)}]
if {$region_area > $core_area / 5} {
  error [format "region: the staging file needs %.0f um2, more than a fifth of the core (%.0f um2)" $region_area [expr {$core_area / 5}]]
}
set region_top [expr {$bank_bottom - 20.0}]
set region_height [expr {min(sqrt($region_area), $region_top - $core_bottom)}]
set region_width [expr {$region_area / $region_height}]
set region [odb::dbRegion_create $block staging]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$core_middle - $region_width / 2}]] [ord::microns_to_dbu [expr {$region_top - $region_height}]] \
  [ord::microns_to_dbu [expr {$core_middle + $region_width / 2}]] [ord::microns_to_dbu $region_top]
set group [odb::dbGroup_create $region staging]
foreach inst $stage_cells {
  $group addInst $inst
}
puts [format "region: %d staging cells, %.0f um2, fenced in %.1f x %.1f um" [llength $stage_cells] $stage_area $region_width $region_height]

write_db $::env(OUTPUT_DB)

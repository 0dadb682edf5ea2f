# Core size, rows and tracks

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Core size
# The core holds the cells and macros at 54% utilization in a rectangle 1.3
# wide to 1 tall. Both sides are rounded up to whole sites and rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.54
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

# Die and core
# The margin of eight rows leaves room for the pins to turn into the core.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# Routing tracks
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(OUTPUT_DB)

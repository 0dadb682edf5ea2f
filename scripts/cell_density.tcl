# Standard-cell area per 10 um tile, in percent of the tile, one row per tile row, north
# first; macros, taps and fill are left out.
# DB=build/vtu/8_detail_place.odb openroad -exit -no_init scripts/cell_density.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 10.0]
array set area {}
set maxx 0; set maxy 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [string match *FILL* [$m getName]] || [string match *TAP* [$m getName]]} continue
  set bb [$inst getBBox]
  set tx [expr {([$bb xMin] + [$bb xMax]) / 2 / $tile}]
  set ty [expr {([$bb yMin] + [$bb yMax]) / 2 / $tile}]
  set a [expr {double([$m getWidth]) * [$m getHeight] / $tile / $tile}]
  if {![info exists area($tx,$ty)]} {set area($tx,$ty) 0.0}
  set area($tx,$ty) [expr {$area($tx,$ty) + $a}]
  if {$tx > $maxx} {set maxx $tx}
  if {$ty > $maxy} {set maxy $ty}
}
for {set y $maxy} {$y >= 0} {incr y -1} {
  set row [format "%2d" $y]
  for {set x 0} {$x <= $maxx} {incr x} {
    append row [format " %3.0f" [expr {[info exists area($x,$y)] ? 100*$area($x,$y) : 0}]]
  }
  puts $row
}

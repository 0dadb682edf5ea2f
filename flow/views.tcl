# LEF abstract and netlist of the routed vtu (make views)

read_db $::env(FINAL)
set block [ord::get_db_block]
set views $::env(VIEWS)
set work $::env(WORK)

# Netlist
# Fillers, decaps and taps have no signal pin and stay out of it.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
write_verilog -remove_cells $physical $views/vtu.v
puts "views: netlist without $left_out physical-only instances"

# LEF abstract
# With bloated layers every occupied layer is covered whole, M8 and M9 too,
# which would keep the top's supply straps off the block and bury its M9
# supply pins. M1 to M7 are therefore covered over the whole outline, M8 gets
# the block's own straps from the unbloated abstract, and M9 keeps only the
# supply pins.
write_abstract_lef -bloat_occupied_layers $work/vtu.bloated.lef
write_abstract_lef $work/vtu.shapes.lef

proc obstructions {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  if {$start < 0} {
    error "no OBS section in $path"
  }
  set end [lsearch -exact -start $start $lines "  END"]
  set layers {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set layers $layer {}
    } elseif {[string trim $line] ne ""} {
      dict lappend layers $layer [string trim $line]
    }
  }
  return [list [lrange $lines 0 [expr {$start - 1}]] $layers [lrange $lines $end end]]
}

lassign [obstructions $work/vtu.bloated.lef] head bloated tail
lassign [obstructions $work/vtu.shapes.lef] - shapes -
if {![dict exists $shapes M8]} {
  error "the unbloated abstract has no M8 shapes"
}
set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

set body {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend body "    LAYER $layer ;" "     $outline"
}
dict for {layer rects} $bloated {
  if {![regexp {^M\d$} $layer]} {
    lappend body "    LAYER $layer ;" {*}[lmap rect $rects {string cat "     " $rect}]
  }
}
lappend body "    LAYER M8 ;" {*}[lmap rect [dict get $shapes M8] {string cat "     " $rect}]

set channel [open $views/vtu.lef w]
puts $channel "# vtu abstract written by flow/views.tcl (OpenROAD write_abstract_lef) from the routed database"
puts -nonewline $channel [join [concat $head [list "  OBS"] $body $tail] \n]
close $channel
puts "views: wrote $views/vtu.lef with [dict size $bloated] bloated layers, [llength [dict get $shapes M8]] M8 shapes"

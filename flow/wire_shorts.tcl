# Wire shapes of a routed block, and the check for shorts between the nets
# that a session routed and every other net (flow/wire_shapes.py).
#
# Sourced by flow/eco_route.tcl. Run on its own, it checks a database:
#   WIRE_SHORTS_ODB=<routed database> WIRE_SHORTS_NETS=<file, one routed net
#   a line> WIRE_SHORTS_OUT=<prefix> openroad -exit -no_init flow/wire_shorts.tcl
# and exits with an error if a routed net's wire overlaps or touches another
# net's wire on the same layer.

# A wire's segments as drawn ({S layer x1 y1 x2 y2}) and its vias
# ({V via x y}). The wire path iterator leaves out the patches, which
# eco_patches reads from the DEF.
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc eco_wire_shapes {wire} {
  global path_itr wire_path path_shape
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list V $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list S [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The patches of every net's wire, from the block's DEF, as a dictionary
# from net to {layer x1 y1 x2 y2}; the file PREFIX.patches keeps them.
proc eco_patches {prefix} {
  write_def $prefix.def
  exec python3 [file join $::wire_shorts_dir wire_shapes.py] patches $prefix.def $prefix.patches >@ stdout
  file delete $prefix.def
  set patches {}
  set channel [open $prefix.patches]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] net layer x1 y1 x2 y2
    dict lappend patches $net [list $layer $x1 $y1 $x2 $y2]
  }
  close $channel
  return $patches
}

# Writes every signal net's segments and vias, and every via's boxes, to
# PREFIX.shapes, and compares the nets named in NETS_FILE with all others.
# Returns the number of overlapping pairs of shapes (listed in
# PREFIX.shorts).
proc eco_wire_shorts {block nets_file prefix} {
  eco_patches $prefix
  set channel [open $prefix.shapes w]
  set vias {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    foreach shape [eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape - via x y
        dict set vias [$via getName] $via
        puts $channel "$name\tV\t[$via getName]\t$x\t$y"
      } else {
        lassign $shape - layer x1 y1 x2 y2
        puts $channel "$name\tS\t[$layer getName]\t$x1\t$y1\t$x2\t$y2"
      }
      incr count
    }
  }
  dict for {name via} $vias {
    foreach box [$via getBoxes] {
      puts $channel "D\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  close $channel
  puts "eco: $count segments and vias written to $prefix.shapes"
  set status [catch {exec python3 [file join $::wire_shorts_dir wire_shapes.py] shorts \
    $prefix.shapes $prefix.patches $nets_file $prefix.shorts >@ stdout} message options]
  if {$status} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 1} {
      error "flow/wire_shapes.py did not run through: $message"
    }
  }
  set channel [open $prefix.shorts]
  set pairs [llength [split [string trim [read $channel]] \n]]
  close $channel
  if {!$status} { set pairs 0 }
  file delete $prefix.shapes
  return $pairs
}

set wire_shorts_dir [file dirname [file normalize [info script]]]

if {[info exists ::env(WIRE_SHORTS_ODB)]} {
  read_db $::env(WIRE_SHORTS_ODB)
  set pairs [eco_wire_shorts [ord::get_db_block] $::env(WIRE_SHORTS_NETS) $::env(WIRE_SHORTS_OUT)]
  if {$pairs} { error "$pairs pairs of shapes overlap, see $::env(WIRE_SHORTS_OUT).shorts" }
  puts "wire_shorts: no short between the routed nets and the others"
}

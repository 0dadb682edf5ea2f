# ECO on the routed block, last session: routing, antennas and fill

source [file join [file dirname [info script]] eco_common.tcl]
eco_libraries {slow SS}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Held wiring
# In a new session the router stops with DRT-1231, a pin without an access
# point, on nets that the ECO did not touch (run 19: quad_line[807]/SE
# three times, then s3_above[2]/SI once that pin's neighbourhood had been
# unrouted). It builds a pin of a net that it reads with wires from every
# wire end that lies on the pin inside its window, and fails when none of
# the pin's access points lies in that window. So, with ECO_ROUTE_MODE=held,
# every net that kept its wires is marked special for the session, and the
# router routes only the nets without. The router reads a special net's
# special wiring alone, so each held net gets its wire's segments, vias and
# patches as special wires, drawn exactly (no end extension): on run 21,
# held nets given their ordinary wire were no obstacle, and sign-off found
# 1,136 shorts between them and the nets routed (runs/21_held_route.rst).
# Four more things were needed before the router would run it through
# (runs/21_held_route.rst): the held nets' guides, which the router rejects
# for a special net (DRT-0218), are kept aside and put back afterwards,
# since the next session's global route starts from them; every pin's
# preferred access point is cleared, or the router crashes writing them back
# (dbITerm::setAccessPoint); each held net's wire is detached for the
# session and attached again after; and pin access runs at the end, since
# the router writes access points only for the pins of the nets it routed.
# After the route, the nets routed are checked for shorts against every
# other net's wire (flow/wire_shapes.py), and the session fails if there is
# one.
# With ECO_ROUTE_MODE=full every signal wire is destroyed and the block is
# routed again from its guides; clock nets keep their wires.
set mode $::env(ECO_ROUTE_MODE)
set folder [file dirname $::env(OUTPUT_DB)]
set held {}
set guides {}
set originals {}

source [file join $::env(FLOW_DIR) wire_shorts.tcl]

proc eco_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

if {$mode eq "held"} {
  set tech [ord::get_db_tech]
  set patches [eco_patches $folder/eco_route_in]
  set guide_count 0
  set box_count 0
  set routed_nets {}
  set routed {}
  # A later held session (flow/eco_route.sh) routes the nets in the
  # violations that the one before left, held or routed, once more, and
  # its short check covers every net that any of them routed.
  set released_late 0
  if {[info exists ::env(ECO_RELEASE_NETS)]} {
    foreach name [eco_names $::env(ECO_RELEASE_NETS)] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "net $name of $::env(ECO_RELEASE_NETS) is not in the block" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr released_late
    }
    # Releasing only the nets named left run 22's round 2 with more
    # violations than before (25 in one area of 21 by 6 um, then 90):
    # the router had no room around them. So every signal wire with a
    # segment or via within 3 um of a violation is released too.
    set windows {}
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    foreach line [eco_names $::env(ECO_RELEASE_WINDOWS)] {
      lassign $line x1 y1 x2 y2
      lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set in_windows 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set inside 0
      foreach shape [eco_wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "V"} {
          lassign $shape - - x1 y1
          set x2 $x1
          set y2 $y1
        } else {
          lassign $shape - - x1 y1 x2 y2
        }
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {$x1 <= $wx2 && $wx1 <= $x2 && $y1 <= $wy2 && $wy1 <= $y2} { set inside 1; break }
        }
        if {$inside} break
      }
      if {$inside} {
        odb::dbWire_destroy [$net getWire]
        incr in_windows
      }
    }
    set routed_nets [eco_names $folder/eco_route.nets]
    puts "eco: $released_late nets in the last session's [llength $windows] violations released, and $in_windows more with wires near them"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
      dict set routed [$net getName] 1
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $routed_nets} { lappend routed_nets [$net getName] }
    }
  }
  # Cells that the ECO added, resized or moved have no wire on any of their
  # signal pins. A held wire on M1, V1 or M2 over such a cell can leave a
  # pin without a way in: a trial route of run 21's round 2 database ended
  # with 194 violations, 124 of them shorts on M2 between a held net and a
  # new buffer's net (runs/22_special_held.rst). So a held net whose wire
  # lies over such a cell, or within two M2 tracks of its sides, and has
  # no pin on it, is routed again too. (On that trial the rule took 120 of
  # the 121 held nets in the shorts; the last one ended 1 nm short of a
  # resized driver's side.)
  set bin 2000
  set side [expr {2 * [[$tech findLayer M2] getPitch]}]
  set changed_cells {}
  set changed_count 0
  foreach inst [$block getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    if {![llength $nets]} continue
    set all_routed 1
    foreach name $nets { if {![dict exists $routed $name]} { set all_routed 0; break } }
    if {!$all_routed} continue
    set box [$inst getBBox]
    set cell [list [$inst getName] [expr {[$box xMin] - $side}] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]]
    for {set bx [expr {([$box xMin] - $side) / $bin}]} {$bx <= ([$box xMax] + $side) / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend changed_cells $bx,$by $cell
      }
    }
    incr changed_count
  }
  set low_layers {M1 V1 M2}
  set via_low {}
  proc eco_over_changed {net rects} {
    global changed_cells bin
    set own {}
    foreach term [$net getITerms] { dict set own [[$term getInst] getName] 1 }
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $changed_cells $bx,$by]} continue
          foreach cell [dict get $changed_cells $bx,$by] {
            lassign $cell name cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2 && ![dict exists $own $name]} { return 1 }
          }
        }
      }
    }
    return 0
  }
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set original [$net getWire]
    set shapes [eco_wire_shapes $original]
    set low {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape - via x y
        set name [$via getName]
        if {![dict exists $via_low $name]} {
          set boxes {}
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
          }
          dict set via_low $name $boxes
        }
        foreach box [dict get $via_low $name] {
          lassign $box x1 y1 x2 y2
          lappend low [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      } elseif {[[lindex $shape 1] getName] in $low_layers} {
        lappend low [lrange $shape 2 end]
      }
    }
    if {[eco_over_changed $net $low]} {
      odb::dbWire_destroy $original
      lappend routed_nets [$net getName]
      incr released
      continue
    }
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    incr guide_count [llength $kept]
    dict set guides [$net getName] $kept
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    set rects {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lappend rects [lrange $shape 1 end]
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        lappend rects [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      }
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      # The router takes a box's narrow side as its width and wants one side
      # even; a box odd both ways gains a unit.
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} { incr x2 }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    }
    incr box_count [llength [$swire getWires]]
    $original detach
    dict set originals [$net getName] $original
    $net setSpecial
    lappend held $net
  }
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] { $term clearPrefAccessPoints }
  }
  puts "eco: $changed_count cells added, resized or moved; $released nets with wires over them released"
  puts "eco: [llength $held] nets held with their wires as $box_count special boxes ($guide_count guides kept aside); [llength $routed_nets] nets routed in this and earlier sessions"
} elseif {$mode eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: every signal wire destroyed ($destroyed nets); routing from the guides"
} else {
  error "ECO_ROUTE_MODE is '$mode', not held or full"
}

# Detailed routing
# The router keeps the wires that are left and routes the nets without, but
# every pass visits the whole block, so it needs nearly the memory of the
# flow's own route (44.8 GB at peak in run 09). Other jobs share the
# machine, so it waits up to two hours until this session and the free
# memory together reach 44 GB, and fails after. On an idle machine of 47 GB
# they reach about 46.
proc gigabytes {file key} {
  set channel [open $file]
  regexp "$key:\\s+(\\d+) kB" [read $channel] -> kilobytes
  close $channel
  expr {$kilobytes / 1048576}
}
set waited 0
while {[gigabytes /proc/meminfo MemAvailable] + [gigabytes /proc/self/status VmRSS] < 44} {
  set free [gigabytes /proc/meminfo MemAvailable]
  if {$waited >= 40} {
    error "$free GB free after two hours, [expr {44 - [gigabytes /proc/self/status VmRSS]}] GB needed for detailed routing"
  }
  puts "eco: $free GB free, waiting for [expr {44 - [gigabytes /proc/self/status VmRSS]}] GB before detailed routing"
  after 180000
  incr waited
}

set drc_report [file dirname $::env(OUTPUT_DB)]/eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 30 -verbose 1]

if {$mode eq "held"} {
  detailed_route -output_drc $drc_report -droute_end_iter 15 -verbose 1
} else {
  detailed_route {*}$route_args
}
set passes 1
while {[check_antennas] && $passes < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
# The held nets become ordinary nets again, with their own wires and
# guides. The router leaves none of them a wire of its own.
set rewired 0
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  [dict get $originals [$net getName]] attach $net
}
if {$mode eq "held"} { puts "eco: [llength $held] held nets given back their wires ($rewired had one from the router)" }
set restored 0
# A new guide goes to the head of its net's list, so they are created in
# reverse to keep their order. With the order reversed, the next round's
# clock ECO read its latest port register 45.8 ps after the mean on the
# global routes' estimate, where the round before had read 25.3 ps on the
# same held clock wires (runs/21_held_route.rst).
foreach net $held {
  foreach guide [lreverse [dict get $guides [$net getName]]] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
    incr restored
  }
}
if {$mode eq "held"} {
  puts "eco: $restored guides put back"
  set channel [open $folder/eco_route.nets w]
  puts $channel [join $routed_nets \n]
  close $channel
  # The router cannot move a held wire, so a violation between a held net
  # and a routed one stays through every pass: on run 22's round 2 the
  # router stood at 64 violations from its 12th pass on, and a second
  # detailed_route in the same session stopped with DRT-0053. So the block
  # is written as it is, with the nets named in the violations, and exit
  # status 3 asks flow/eco_route.sh for another held session.
  if {[detailed_route_num_drvs] > 0} {
    set named {}
    set channel [open $drc_report]
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source] && [string range $source 4 end] ni $named} { lappend named [string range $source 4 end] }
      }
    }
    close $channel
    if {![llength $named]} { error "[detailed_route_num_drvs] violations name no net, see $drc_report" }
    set channel [open $folder/eco_route.violators w]
    puts $channel [join $named \n]
    close $channel
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $drc_report]
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]] {
      lappend boxes [join [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
    }
    close $channel
    if {[llength $boxes] != [detailed_route_num_drvs]} { error "[llength $boxes] boxes read for [detailed_route_num_drvs] violations in $drc_report" }
    set channel [open $folder/eco_route.windows w]
    puts $channel [join $boxes \n]
    close $channel
    write_db $::env(PARTIAL_DB)
    puts "eco: [detailed_route_num_drvs] violations left, [llength $named] nets in them; the block so far is $::env(PARTIAL_DB)"
    exit 3
  }
  # The router wrote access points only for the pins of the nets it
  # routed; the next round's estimates place every pin at its own.
  pin_access
  # The router's own check does not compare its wires with the held ones.
  set shorts [eco_wire_shorts $block $folder/eco_route.nets $folder/eco_route]
  if {$shorts} {
    error "the nets routed overlap other nets' wires in $shorts pairs of shapes, see $folder/eco_route.shorts"
  }
}
if {[detailed_route_num_drvs] > 0} {
  error "detailed routing ended with [detailed_route_num_drvs] violations, see $drc_report"
}
if {[check_antennas]} {
  error "antenna violations remain after $passes routing passes"
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# Fill and supplies
set channel [open $::env(FILLER_LIST)]
set filler_masters [string trim [read $channel]]
close $channel
filler_placement $filler_masters
check_placement
global_connect

write_db $::env(OUTPUT_DB)

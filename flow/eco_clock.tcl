# ECO on the routed block, clock session: port registers to the mean arrival
#
# Sign-off wants every register on a port path within 5% of the period
# (45.5 ps) of the mean clock arrival at every corner. On run 19 the fill
# buffer's registers (u_l2_fill, under the north fill pins) came 33 ps after
# the mean at SS, with a tail to 59 ps. Their leaf buffers hang on level-4
# nets that run 50 to 110 um north from the middle of the die, so the leaves
# see input slews of 115 to 135 ps and about 40 ps of wire
# (runs/20_clock_eco.rst). This session gives such leaves a buffer of their
# own near them, fed from the net two levels up, and moves single late port
# registers to a nearby leaf of the same clock gate that arrives near the
# mean. It times the block on the global routes' estimate, which put the
# fill buffer 31.4 ps after the mean on run 19's global route against 33.3
# ps on the extracted block, and reports the registers before and after.
# The data ECO then repairs against sign-off's extraction of the other nets
# and this estimate of the edited ones, and routes both in one session.

source [file join [file dirname [info script]] eco_common.tcl]
eco_libraries {slow SS}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Access points
# The global routes' estimate puts a pin where its preferred access point
# is. Before the routing session that holds the wires (flow/eco_route.tcl)
# ran pin access at its end, it left access points only on the pins of
# the nets it routed: after run 21's second round 219,096 pins, 18,918
# clock pins among them, had none, and the estimate read the latest port
# register 45.8 ps after the mean where the round before had read 25.3 ps
# on the same clock wires; with pin access run first it read 25.3 ps
# again. Pin access therefore runs first wherever a pin on a net lacks an
# access point.
set missing 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$term getPrefAccessPoints]] == 0} { incr missing }
  }
}
if {$missing > 0} {
  puts "eco_clock: $missing pins without an access point, pin access runs first"
  pin_access
}
estimate_parasitics -global_routing

# Limits
# Port registers later than the mean by more than late_ps are moved. A leaf
# with at least group_count of them gets a buffer of its own; others move
# their late registers one by one to a leaf whose registers arrive within
# near_ps of the mean, at most reach_um away, on the same clock gate.
set late_ps 25.0
set near_ps 10.0
set group_count 8
set reach_um 45.0
set max_leaf_fanout 24
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]

# Registers on port paths
# The fan-out of every input other than the two clocks, and the fan-in of
# every output. This is wider than sign-off's set, which respects case
# analysis, so it moves at least the registers that sign-off counts.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_cfg}} { lappend inputs $port }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

# Arrival of every clk_core register in ps, by the database's instance name
proc arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk_core]} {
    error "eco_clock: no propagated clk_core arrival at any register"
  }
  set times [dict create]
  dict for {pin corners} [dict get $all clk_core] {
    dict set times [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $times
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Arrival figures by unit and for the port registers
proc report_arrivals {label ports} {
  set times [arrivals]
  set average [mean [dict values $times]]
  set units [dict create]
  set port_times {}
  dict for {name time} $times {
    regexp {^([^./]+)} $name -> unit
    dict lappend units $unit $time
    if {[dict exists $ports $name]} { lappend port_times [list $time $name] }
  }
  puts [format "eco_clock %s: all %d registers, mean %.1f ps" $label [dict size $times] $average]
  foreach unit [lsort [dict keys $units]] {
    set values [dict get $units $unit]
    puts [format "eco_clock %s: %-14s %6d  mean %6.1f  earliest %6.1f  latest %6.1f ps" $label $unit [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set port_times [lsort -real -index 0 $port_times]
  set over 0
  foreach entry $port_times {
    if {abs([lindex $entry 0] - $average) > 45.45} { incr over }
  }
  lassign [lindex $port_times 0] early_time early_name
  lassign [lindex $port_times end] late_time late_name
  puts [format "eco_clock %s: %d port registers, earliest %.1f ps (%s), latest %.1f ps (%s), %d more than 45.45 ps from the mean" \
    $label [llength $port_times] [expr {$early_time - $average}] $early_name [expr {$late_time - $average}] $late_name $over]
  return [list $times $average $over [expr {$late_time - $average}] [expr {$average - $early_time}]]
}

# Clock tree walk
# The driver of a net, the net at a buffer's input, and the gate (or the
# clock pin) at the root of a leaf's branch.
proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getInst]
}
proc input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}
proc branch_root {net} {
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return [$net getName] }
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [input_net $inst]
    if {$net eq "NULL"} { return [$inst getName] }
  }
}
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} { lappend sinks $iterm }
  }
  return $sinks
}

set ports [port_registers]
lassign [report_arrivals before $ports] times average over_before late_before early_before
eco_snapshot

# Fillers, as in the data ECO's first session
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
}
set channel [open [file rootname $::env(OUTPUT_DB)].fillers w]
puts $channel [lsort [dict keys $filler_masters]]
close $channel
remove_fillers

eco_init_placer
global_route -start_incremental


# Leaves of the late port registers
set leaves [dict create]
dict for {name time} $times {
  if {![dict exists $ports $name] || $time <= $average + $late_ps} continue
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $name
}

# Every leaf net with its registers' mean arrival, its root and its driver's place
set leaf_info [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [leaf_sinks $net]
  if {[llength $sinks] == 0} continue
  set values {}
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if {[dict exists $times $name]} { lappend values [dict get $times $name] }
  }
  if {[llength $values] == 0} continue
  set inst [driver $net]
  if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  dict set leaf_info [$net getName] [list [mean $values] [branch_root $net] [$inst getLocation] [llength [$net getITerms]]]
}

set repeaters 0
set moved 0
set removed_nets {}
dict for {leaf_name late_names} $leaves {
  set net [$block findNet $leaf_name]
  set leaf [driver $net]
  if {[llength $late_names] >= $group_count && $leaf ne "NULL" && [regexp {^BUF} [[$leaf getMaster] getName]]} {
    # A leaf of late port registers: the net at the input of its parent
    # buffer feeds a new buffer beside it. Repair buffers named wire* on the
    # way up are passed over, as they only split a long net.
    set source [input_net $leaf]
    set hops 0
    while {$hops < 1} {
      set up [driver $source]
      if {$up eq "NULL" || ![regexp {^BUF} [[$up getMaster] getName]]} break
      set source [input_net $up]
      if {![string match wire* [$up getName]]} { incr hops }
    }
    if {$hops == 0} {
      puts "eco_clock: $leaf_name has no buffer above it, left as it is"
      continue
    }
    dict lappend sourced [$source getName] $leaf
  } else {
    # Single late registers go to the nearest leaf of the same gate whose
    # registers arrive near the mean.
    set root [branch_root $net]
    foreach name $late_names {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set best ""
      set best_distance [expr {$reach_um * 1000}]
      dict for {other info} $leaf_info {
        lassign $info other_mean other_root location fanout
        if {$other eq $leaf_name || $other_root ne $root || $fanout >= $max_leaf_fanout} continue
        if {abs($other_mean - $average) > $near_ps} continue
        lassign $location other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "eco_clock: no leaf within $reach_um um near the mean for $name, left as it is"
        continue
      }
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [$block findNet $best]
      dict set leaf_info $best [lreplace [dict get $leaf_info $best] 3 3 [expr {[lindex [dict get $leaf_info $best] 3] + 1}]]
      puts [format "eco_clock: %s from %s to %s, %.1f um away" $name $leaf_name $best [expr {$best_distance / 1000.0}]]
      incr moved
    }
  }
}

# New buffers, one for each source net, at the centre of its leaves
if {[info exists sourced]} {
  dict for {source_name leaf_insts} $sourced {
    set source [$block findNet $source_name]
    set x 0
    set y 0
    foreach leaf $leaf_insts {
      lassign [$leaf getLocation] leaf_x leaf_y
      incr x $leaf_x
      incr y $leaf_y
    }
    set x [expr {$x / [llength $leaf_insts]}]
    set y [expr {$y / [llength $leaf_insts]}]
    # Named after the round's folder, since each round has its own.
    set name "[file tail [file dirname $::env(OUTPUT_DB)]]_clkport_$repeaters"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block "${name}_y"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    foreach leaf $leaf_insts {
      set input [$leaf findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $output
      # Buffers left without loads go, with their nets, up the tree.
      while {[llength [$old getITerms]] == 1} {
        set old_driver [driver $old]
        if {$old_driver eq "NULL" || ![regexp {^BUF} [[$old_driver getMaster] getName]]} break
        set above [input_net $old_driver]
        puts "eco_clock: [$old_driver getName] has no loads left and is removed"
        lappend removed_nets [$old getName] [$old_driver getName]
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old
        set old $above
      }
    }
    puts [format "eco_clock: %s at %.1f %.1f um from %s drives %d leaves: %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      $source_name [llength $leaf_insts] [lmap leaf $leaf_insts { $leaf getName }]]
    incr repeaters
  }
}
puts "eco_clock: $repeaters leaf buffers fed anew, $moved registers moved"

set changed_nets [eco_legalize_and_release]
global_route -end_incremental
set base [file rootname $::env(OUTPUT_DB)]
estimate_parasitics -global_routing -spef_file $base.spef
# The edit must not leave the port registers further from their mean than
# it found them. On run 21's third round, whose estimate read pins without
# access points, the edit took 3 registers over the limit to 440 and the
# latest from 45.8 to 96.3 ps; the stage now fails instead.
lassign [report_arrivals after $ports] - - over_after late_after early_after
if {$over_after > $over_before || $late_after > max($late_before, 45.45) || $early_after > max($early_before, 45.45)} {
  error [format "eco_clock: the edit leaves %d port registers over 45.45 ps (before %d), latest %.1f ps (before %.1f), earliest %.1f ps before the mean (before %.1f)" \
    $over_after $over_before $late_after $late_before $early_after $early_before]
}
write_db $::env(OUTPUT_DB)

# Nets for the data ECO's parasitics
# It reads sign-off's extraction with the changed nets replaced by this
# session's estimate, and without the removed nets and buffers.
foreach {suffix names} [list nets $changed_nets removed $removed_nets] {
  set channel [open $base.$suffix w]
  puts $channel [join $names \n]
  close $channel
}

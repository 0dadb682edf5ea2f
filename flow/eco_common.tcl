# Shared steps of the ECO sessions on the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Libraries
# Each pair is an OpenSTA corner and the kit's corner name. The FF folder
# also holds a later SIMPLE_RVT library, which the flow and sign-off leave
# out, so the dates are named.
proc eco_libraries {corners} {
  global platform
  # The kit's FF and SS libraries differ in a few half-adder and XOR arcs,
  # which STA-1111 reports per arc. Its wording would trip the stage's check
  # for SDC names that match nothing.
  suppress_message STA 1111
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
      read_liberty -corner $corner $library
    }
    foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Sign-off parasitics
# Sign-off writes its SPEF with its own divider, which the reader has to be
# told. Nets that an earlier session rerouted have no wires yet, and so no
# parasitics. The clock ECO's nets carry the global routes' estimate
# (flow/spef_nets.py).
proc eco_read_spef {corners} {
  dict for {corner tag} $corners {
    set spef $::env(SPEF_DIR)/$tag.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# Database, wires and constraints
# The port budgets take the mean clock arrival on the extracted wires, and
# the SPEF is read again afterwards because set_load does not reach a net
# whose arrival the SDC has already asked for.
proc eco_load {corners sdc} {
  global platform block
  eco_libraries $corners
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]

  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7

  eco_read_spef $corners
  set ::clock_tree_built 1
  # With both corners loaded, the budgets count from the reference registers
  # of sign-off's slow and fast sessions (flow/budgets.tcl).
  source $::env(FLOW_DIR)/budgets.tcl
  ::vtu_budget::apply [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
  eco_read_spef $corners
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF* DFF*}
}

proc eco_check {} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

proc report_misses {label} {
  foreach {side check} {max setup min hold} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $ends] ? "[sta::format_time [[lindex $ends 0] slack] 1] ps" : "none"}]
    puts "eco $label: $check [llength $ends] endpoints below 0 ps, worst $worst"
    foreach end [lrange $ends 0 9] {
      puts "eco $label:   [sta::format_time [$end slack] 1] [get_full_name [$end pin]]"
    }
  }
  puts "eco $label: max slew [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count]"
}

# Cells and pins before the edits
proc eco_snapshot {} {
  global block routed_cells routed_pins
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set routed_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
}

# Placer set-up
# insert_buffer crashed in the placer (SIGFPE in pointOffMacro) when no
# detailed placement had run in the session, so one runs first with every
# cell locked, which moves nothing.
proc eco_init_placer {} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Bounded hold repair
# The hold loop can go on adding a buffer an iteration without changing the
# slack (flow/grt_pre.tcl). Only the bound of half a percent of the
# instances as buffers ends it; -max_iterations does not. Reaching the bound
# is an error (RSZ-0060), caught here; the buffers inserted until then stay,
# and eco_mend_hold takes the pins that are left. The margin is the
# session's: run 16's ECO spent 200 and 529 buffers with its worst slack
# unmoved above 0 ps while chasing 15 ps (runs/16_routed.rst).
proc eco_repair_hold {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_iterations 400 -max_buffer_percent 0.5 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its buffer bound: $message"
  }
}

# Hold misses that the repair left
# repair_timing can stop short at a few pins (RSZ-0064, the bank write
# enables in run 06), so each pin still below 0 ps gets a buffer of its own
# right at the pin, up to three rounds.
proc eco_mend_hold {prefix} {
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} break
    foreach end $ends {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name ${prefix}_$mended \
        -net_name ${prefix}_net_$mended -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      incr mended
    }
  }
  puts "eco: $mended hold buffers at single pins"
}

# Legalize new and resized cells only
# Cells that kept their footprint are locked so that the placer leaves them
# and their wires alone. A threshold swap keeps the footprint, since the three
# ASAP7 flavours share one layout apart from the implant. Cells that were
# locked or fixed already stay so. The nets of every new, resized or moved
# cell, and every net whose pins changed, lose their wires, and the closing
# incremental global route gives them new guides.
proc footprint {master} { regsub {_(L|R|SL)$} $master {} }

proc eco_legalize_and_release {} {
  global block routed_cells routed_pins
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $routed_cells $name] && [footprint [lindex [dict get $routed_cells $name] 0]] eq [footprint $master]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      lappend changed $inst
    }
  }

  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  foreach inst $held {
    lassign [dict get $routed_cells [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed $inst }
  }
  puts "eco: [llength $changed] new, resized or moved cells"

  set rerouted {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] { $term getName }]]
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { dict set rerouted $name $net }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $rerouted] nets to route again"
  return [dict keys $rerouted]
}

# Estimate of the rerouted nets for the next session
# The resizer times the nets it changes without wires, so a repair that
# splits a long wire looks better than it is. After the closing incremental
# global route, the session writes the global routes' estimate, the names
# of the nets that lost their wires and of the nets and cells that no
# longer exist; flow/spef_nets.py puts the estimate into the extraction
# that the next session reads. It runs last, as it replaces the SPEF's
# annotation of the session.
proc eco_write_estimate {changed} {
  global block routed_cells routed_pins
  set base [file rootname $::env(OUTPUT_DB)]
  estimate_parasitics -global_routing -spef_file $base.spef
  set removed {}
  foreach name [dict keys $routed_pins] {
    if {[$block findNet $name] eq "NULL"} { lappend removed $name }
  }
  foreach name [dict keys $routed_cells] {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
  }
  foreach {suffix names} [list nets $changed removed $removed] {
    set channel [open $base.$suffix w]
    puts $channel [join $names \n]
    close $channel
  }
  puts "eco: estimate of [llength $changed] rerouted nets written, [llength $removed] nets and cells removed"
}

# Names of new cells
# Each session names the buffers it inserts after its round's folder and
# its own database (eco3_eco_1_slew_0), so that no two sessions of any
# round choose the same name.
proc eco_session_tag {} {
  return "[file tail [file dirname $::env(OUTPUT_DB)]]_[file tail [file rootname $::env(OUTPUT_DB)]]"
}

# Slew misses that the repair leaves
# repair_design times the nets it changes without wires, so on a long wire
# it stops with the slew still over the limit once the wire is there: run
# 21's first data session left 19 pins over 320 ps at SS, and the second,
# timed on the first one's estimate, 18. So before it runs, each net with
# pins over the limit on the wires and estimates that the session reads gets a
# stronger driver where the driver is a buffer or inverter with a size at
# least twice its drive left in the family, and otherwise a BUFx6f at the
# centre of the pins over the limit, which then drives them alone.
set eco_buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set eco_inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

proc eco_stronger {master} {
  global eco_buffer_sizes eco_inverter_sizes
  if {![regexp {^((BUF|INV)x(\d+)f?)_ASAP7_75t_(L|R|SL)$} $master -> cell family drive flavour]} { return "" }
  set sizes [expr {$family eq "BUF" ? $eco_buffer_sizes : $eco_inverter_sizes}]
  foreach size $sizes {
    regexp {x(\d+)} $size -> strength
    if {$strength >= 2 * $drive} { return ${size}_ASAP7_75t_$flavour }
  }
  return ""
}

proc eco_mend_slew {prefix} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set by_net {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set upsized 0
  set buffered 0
  dict for {net_name pins} $by_net {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set stronger [eco_stronger [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      puts "eco: $net_name: [llength $pins] pins over the slew limit, [$inst getName] [[$inst getMaster] getName] to $stronger"
      replace_cell [$inst getName] $stronger
      incr upsized
    } else {
      set x 0
      set y 0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set count [llength $pins]
      set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
      puts "eco: $net_name: $count pins over the slew limit, a BUFx6f at $location drives them"
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
      incr buffered
    }
  }
  puts "eco: slew misses left by the repair: [dict size $by_net] nets, $upsized drivers made stronger, $buffered buffers"
}

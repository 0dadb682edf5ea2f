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

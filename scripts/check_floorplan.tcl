# Floorplan and scan targets of a placed vtu (make check)

set failures 0
proc judge {ok text} {
  puts [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}
proc microns {value} { ord::dbu_to_microns $value }
proc box_area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Netlist at synthesis
# The core was sized from the scan netlist before any placement cell was added.
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(SCAN_DB)
set synthesis_area 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesis_area [expr {$synthesis_area + double([$master getWidth]) * [$master getHeight]}]
}
set synthesis_area [expr {$synthesis_area / pow([[$synthesis getTech] getDbUnitsPerMicron], 2)}]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [box_area $core]

# Core size and shape
# The outline was sized at RTL freeze for a starting utilization of 54% of
# that scan netlist (doc/plan.rst, Sizes and floorplan) and is fixed since,
# so that closure changes to the netlist do not move the die. The core is
# held to that outline, and the present netlist's utilization of it is
# reported beside the 54% it was sized for.
set freeze_width 242.568
set freeze_height 186.570
judge [expr {abs([microns [$core dx]] - $freeze_width) < 0.0005 && abs([microns [$core dy]] - $freeze_height) < 0.0005}] \
  [format "core %.3f x %.3f um, the outline fixed at RTL freeze for 54%% utilization (%.3f x %.3f um)" \
     [microns [$core dx]] [microns [$core dy]] $freeze_width $freeze_height]
set utilization [expr {$synthesis_area / $core_area}]
puts [format "info  utilization at synthesis %.1f%% of that core (54%% at RTL freeze)" [expr {100 * $utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - 1.3) <= 0.02}] [format "core %.1f x %.1f um, aspect %.3f (target 1.3)" [microns [$core dx]] [microns [$core dy]] $aspect]

set macros {}
set cells {}
set unplaced {}
set cell_area 0.0
set slvt 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }

  # Filler cells of the routed block count neither as cells nor as area
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
judge [expr {[llength $unplaced] == 0}] "every cell placed ([llength $unplaced] not: [lrange $unplaced 0 4])"
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
puts [format "info  placed utilization %.1f%% (%d cells, %.0f um2 of cells and %.0f um2 of macros; %d filler cells aside)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [llength $cells] $cell_area $macro_area $fillers]
set share [expr {double($slvt) / [llength $cells]}]
judge [expr {$share <= 0.35}] [format "SLVT share %.1f%% of cells (at most 35%%)" [expr {100 * $share}]]

# Macro placement
set banks {}
set queue {}
set tags {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_64x256 { lappend queue $inst }
    fakeram7_64x28 { lappend tags $inst }
  }
}
judge [expr {[llength $banks] == 4 && [llength $queue] == 1 && [llength $tags] == 4}] \
  "macros: [llength $banks] data banks, [llength $queue] queue, [llength $tags] tag macros"
set track [ord::microns_to_dbu 0.048]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set orients {}
foreach inst $banks {
  lappend orients [$inst getOrient]
  judge [expr {[$core yMax] - [[$inst getBBox] yMax] <= $track}] "bank [$inst getName] on the north edge"
}
judge [expr {$orients eq {MY R0 MY R0}}] "bank orientations $orients (MY R0 MY R0, pins facing the channels)"
set row_middle [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks 3] getBBox] xMax]) / 2}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
judge [expr {abs($row_middle - $core_middle) <= $track}] [format "bank row centred (%.2f um off)" [microns [expr {$row_middle - $core_middle}]]]
foreach inst [concat $queue $tags] {
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq "MY" && [$box xMin] - [$core xMin] <= $track && [$core yMax] - [$box yMin] <= [$core dy] / 2}] \
    "[$inst getName] [$inst getOrient] in the north-west corner, pins facing east"
}

# Keep-outs
# No row may come within two microns of a macro. Legalized cells sit on rows,
# so this holds for a globally placed database too.
set halo [ord::microns_to_dbu 2.0]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      lappend intruders "[$row getName] by [$inst getName]"
    }
  }
}
judge [expr {[llength $intruders] == 0}] "keep-outs of 2 um around macros ([llength $intruders] rows inside: [lrange $intruders 0 4])"

# Pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    shd_* { set side west }
    l2_* { set side north }
    default { set side south }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set at(west) [expr {[$pin_box xMin] == [$die xMin]}]
  set at(north) [expr {[$pin_box yMax] == [$die yMax]}]
  set at(south) [expr {[$pin_box yMin] == [$die yMin]}]
  if {!$at($side)} {
    lappend wrong "$name (not $side)"
  }
}
judge [expr {[llength $wrong] == 0}] "pin sides: shd_* west, l2_* north, the rest south ([llength $wrong] wrong: [lrange $wrong 0 4])"

# Routing layers
set tech [[ord::get_db] getTech]
set signal_layers {}
foreach line [split [read [open $::env(FLOW_DIR)/timing.tcl]] "\n"] {
  regexp {^set_routing_layers -signal (\S+)} $line -> signal_layers
}
judge [expr {[lindex [split $signal_layers -] end] eq "M7"}] "signal routing layers $signal_layers (M7 at the top)"
set power_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend power_pins [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr {[lsort -unique $power_pins] eq "M9"}] "block power pins on [lsort -unique $power_pins] (M9)"

# Scan
# Enables may reach the flops through a buffer tree, so each pin is traced
# back through buffers to its port.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
set enables 0
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr enables
    }
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_mode"} {
    incr gates
  }
}
judge [expr {[llength $plain] == 0}] "every flop but the synchronizers is a scan flop ([llength $plain] others: [lrange $plain 0 4])"
judge [expr {$enables == 0 && $gates == 0}] "scan enables on scan_en and clock gate test enables on scan_mode ($enables and $gates elsewhere)"
# Scan chains
# Each chain is followed from its scan_in buffer through SI and QN to the
# buffer of its scan_out. A lockup latch must stand exactly where the clock
# port or edge changes, and no chain may end on a synchronizer's first stage.
source $::env(FLOW_DIR)/clock_root.tcl

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Hold repair can put buffers between a flop and the next SI, so each step
# looks through buffers.
proc scan_step {net} {
  set next {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next [list port [$bterm getName]]
      }
    }
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend next [list pin $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $next
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set broken {}
set lockups 0
set misplaced_lockups {}
set sync_ends {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL" || [llength [loads $port_net]] == 0} {
    lappend lengths 0
    continue
  }
  incr stitched
  set net $port_net
  set length 0
  set previous ""
  set latch_clock ""
  set end ""
  set reached 0
  while {$net ne "NULL"} {
    set next [scan_step $net]
    if {[llength $next] != 1} {
      lappend broken "chain $chain has [llength $next] successors at [$net getName]"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "port"} {
      set reached [expr {$inst eq "scan_out\[$chain\]"}]
      break
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch_clock [clock_root [[$inst findITerm CLK] getNet]]
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne ""} {
      set changed [expr {$clock ne $previous}]
      if {$changed != ($latch_clock ne "") || ($changed && $latch_clock ne $previous)} {
        lappend misplaced_lockups "chain $chain at [$inst getName]"
      }
    }
    set latch_clock ""
    set previous $clock
    set end $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$end ne "" && [string match {*_sync*meta*} [$end getName]]} {
    lappend sync_ends "chain $chain"
  }
  lappend lengths $length
}
if {$stitched == 0} {
  puts "info  scan chains not stitched yet"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {$stitched == 16 && [llength $broken] == 0}] "$stitched of 16 scan chains run from scan_in to scan_out ([join [lrange $broken 0 3] {, }])"
  set on_chains [expr [join $lengths +]]
  judge [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"
  judge [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest flops (balanced within one)"
  judge [expr {[llength $misplaced_lockups] == 0}] "$lockups lockup latches, each where a chain changes clock ([llength $misplaced_lockups] wrong: [lrange $misplaced_lockups 0 3])"
  judge [expr {[llength $sync_ends] == 0}] "no chain ends on a synchronizer's first stage ([join $sync_ends {, }])"
}

# Staging file
# The file is the staging fence's group: the synthesized cells of u_stage and
# the repair buffers that landed inside the fence. Buffers that the repairs
# put on its nets outside the fence drive wires to or from it and are
# reported apart.
set left [$core xMax]
set bottom [$core yMax]
set right [$core xMin]
set top [$core yMin]
set stage_cells 0
set stage_buffers 0
foreach inst $cells {
  if {![string match u_stage/* [$inst getName]]} {
    continue
  }
  if {[$inst getGroup] eq "NULL"} {
    incr stage_buffers
    continue
  }
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
  incr stage_cells
}
set stage_box [expr {$stage_cells > 0 ? [microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]] : 0}]
judge [expr {$stage_cells > 0 && $stage_box <= $core_area / 5}] \
  [format "staging file box %.0f um2 for %d cells, %.1f%% of the core (at most 20%%)" $stage_box $stage_cells [expr {100 * $stage_box / $core_area}]]
puts "info  $stage_buffers repair buffers on staging nets lie outside the fence"

if {$failures > 0} {
  error "$failures floorplan or scan targets missed"
}
puts "all floorplan and scan targets met"

# Timing model of the routed vtu at one corner (make views)

set corner $::env(CORNER)
source [file join [file dirname [info script]] view_corner.tcl]
read_db $::env(FINAL)

read_signoff_spef $::env(SPEF) $::env(WORK)/annotation_$corner.rpt

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Every register must see a clock
check_setup -no_clock > $::env(WORK)/unclocked_$corner.rpt
if {[file size $::env(WORK)/unclocked_$corner.rpt] > 0} {
  error "registers without a clock at $corner, see $::env(WORK)/unclocked_$corner.rpt"
}

# Ports whose arcs rest on an SRAM
# Any path from an input to an SRAM pin, or from an SRAM output to an output,
# is counted, so the list is an upper bound.
proc bus_ranges {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      dict set bits $name {}
    }
  }
  set ranges {}
  foreach bus [lsort [dict keys $bits]] {
    set indices [lsort -integer -decreasing [dict get $bits $bus]]
    if {![llength $indices]} {
      lappend ranges $bus
      continue
    }
    set high [lindex $indices 0]
    set low $high
    foreach bit [lrange $indices 1 end] {
      if {$bit == $low - 1} {
        set low $bit
        continue
      }
      lappend ranges [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
      set high $bit
      set low $bit
    }
    lappend ranges [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
  }
  return $ranges
}

set sram_cells {}
foreach macro $srams {
  lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
if {[llength $sram_cells] == 0} {
  error "no SRAM macros found in $::env(FINAL)"
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set sram_inputs {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {![sta::is_clock $pin]} {
    lappend sram_inputs $pin
  }
}
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_ports {}
foreach pin [concat \
  [get_fanin -to $sram_inputs -startpoints_only -flat -trace_arcs enabled] \
  [get_fanout -from $sram_outputs -endpoints_only -flat -trace_arcs enabled]] {
  if {[sta::Pin_is_top_level_port $pin] && [get_full_name $pin] ni $clock_ports} {
    lappend sram_ports [get_full_name $pin]
  }
}
set sram_ports [lsort -unique $sram_ports]
puts "liberty $corner: [llength $sram_cells] SRAMs, [llength $sram_ports] ports with paths through them"

# Model and header
set library vtu_$corner
set raw $::env(WORK)/$library.raw.lib
write_timing_model -library_name $library -cell_name vtu $raw

set model [read [set channel [open $raw]]][close $channel]

# write_timing_model leaves the semicolon off the cell's area, which stricter
# readers reject, so it is put back.
set model [regsub -line -all {^(\s*area : [^;\s]+)\s*$} $model {\1;}]

# Supply pins
# write_timing_model lists the supply ports as inputs without capacitance.
# They become pg_pins at the library's nominal voltage, so that the top
# connects them as supplies.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  error "no nominal voltage in $raw"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      lappend maps "  voltage_map ($name, $voltage);"
    }
    GROUND {
      set type primary_ground
      lappend maps "  voltage_map ($name, 0);"
    }
    default {
      continue
    }
  }
  set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set supply "    pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : \"$name\";\n    \}\n"
  if {[string first $plain $model] < 0} {
    error "no plain pin $name in $raw"
  }
  set model [string map [list $plain $supply] $model]
}
set model [regsub -line {^\s*nom_voltage\s*:.*$} $model "&\n[join $maps \n]"]

set output [open $::env(VIEWS)/$library.lib w]
puts $output "/* $library: vtu timing model written by flow/liberty.tcl (OpenROAD write_timing_model) from the routed database, sign-off's $corner parasitics and flow/constraints/vtu_views.sdc */"
if {[llength $sram_ports]} {
  puts $output "/* The SRAM macros have only a typical view, and the arcs of these ports rest on it: [join [bus_ranges $sram_ports]] */"
} else {
  puts $output "/* The SRAM macros have only a typical view, and no port has a path through one, so no arc rests on it */"
}
puts $output "/* The delays leave out the block's OCV derates, and each clock-to-output arc is the latest path to its output, so hold against an output is optimistic (see doc/integration.rst) */"
puts -nonewline $output $model
close $output
puts "liberty $corner: wrote $::env(VIEWS)/$library.lib"

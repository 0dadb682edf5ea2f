# Port budgets as sign-off sets them, in a session with both corners loaded
#
# The SDC's budgets count from the register nearest the mean clock arrival
# (at_mean_arrival). Sign-off times one corner a session, so its slow corner
# counts from the register nearest the slow mean, and its fast corner from
# the one nearest the fast mean. With both corners loaded, at_mean_arrival
# picks one register for both, and the flow's repair would time the ports
# against another reference than sign-off's.
#
# While the SDC is read, each budget with a reference register is set
# against the register that the fast corner alone would choose, so hold
# (binding at FF) is timed as sign-off times it. Each maximum delay is then
# moved by the difference between that register's arrival at the slow
# corner and the arrival of the register that the slow corner alone would
# choose, so setup at SS is timed as sign-off times it too. Setup at FF
# is then off by the same difference the other way; at FF it has over 150 ps
# to spare (run 17). With one corner loaded, nothing changes.
#
# On run 18's tree the moves were under 2.5 ps for inputs and outputs
# (the stage prints a "budgets:" line per clock), so the slow corner's
# reference differs little; run 17's fill-input miss had another cause
# (runs/18_legalization.rst).

namespace eval ::vtu_budget {
  variable references {}
}

# {fast_pin input_shift output_shift} (seconds) for a clock, or {} with fewer than two corners.
proc ::vtu_budget::reference {clock} {
  variable references
  if {[dict exists $references $clock]} {
    return [dict get $references $clock]
  }
  set corners [sta::scenes]
  if {[llength $corners] < 2} {
    dict set references $clock {}
    return {}
  }
  if {$corners ne {slow fast}} {
    error "vtu_budget: corners $corners, expected slow fast"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "vtu_budget: $clock has no propagated arrival"
  }
  set ranked {slow {} fast {}}
  set late {}
  dict for {pin times} $pins {
    set vertex [lindex [$pin vertices] 0]
    set rising [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $rising $name slow] || ![dict exists $rising $name fast]} {
      continue
    }
    set label [sta::get_full_name $pin]
    foreach corner {slow fast} {
      set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
      dict lappend ranked $corner [list $off $label $pin]
    }
  }
  foreach corner {slow fast} {
    set best [lindex [lsort -real -index 0 [lsort -index 1 [dict get $ranked $corner]]] 0]
    dict set chosen $corner [lindex $best 2]
    dict set labels $corner [lindex $best 1]
  }
  # Late and early rising arrival at the slow corner of each chosen register:
  # an input's launch counts from the reference's late arrival, an output's
  # capture from its early one.
  set shifts {}
  foreach side {max min} {
    foreach corner {slow fast} {
      set vertex [lindex [[dict get $chosen $corner] vertices] 0]
      set arrivals [::clock_arrival::edges $vertex rise $side]
      set key [list $name slow rise]
      if {![dict exists $arrivals $key]} {
        error "vtu_budget: no $side arrival at the slow corner for [dict get $labels $corner]"
      }
      dict set arrival $corner [dict get $arrivals $key]
    }
    lappend shifts [expr {[dict get $arrival slow] - [dict get $arrival fast]}]
  }
  puts [format "budgets: %s reference %s (fast), %s (slow), maximum delays moved %.1f ps (inputs), %.1f ps (outputs)" \
    $name [dict get $labels fast] [dict get $labels slow] [expr {[lindex $shifts 0] * 1e12}] [expr {[lindex $shifts 1] * 1e12}]]
  set result [list [dict get $chosen fast] {*}$shifts]
  dict set references $clock $result
  return $result
}

# Called in place of sta's set_input_delay_cmd and set_output_delay_cmd.
proc ::vtu_budget::set_delay {command sign pin edge clock clock_edge reference source network side add delay} {
  if {$reference eq "NULL" || $clock eq "NULL"} {
    return [$command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
  }
  set found [reference [sta::get_name $clock]]
  if {![llength $found]} {
    return [$command $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
  }
  lassign $found fast input_shift output_shift
  set moved [expr {$sign > 0 ? $delay + $input_shift : $delay - $output_shift}]
  switch -- $side {
    max { $command $pin $edge $clock $clock_edge $fast $source $network max $add $moved }
    min { $command $pin $edge $clock $clock_edge $fast $source $network min $add $delay }
    default {
      $command $pin $edge $clock $clock_edge $fast $source $network max $add $moved
      $command $pin $edge $clock $clock_edge $fast $source $network min 0 $delay
    }
  }
}

# Runs the script with the budgets set per corner as above.
proc ::vtu_budget::apply {script} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  rename ::sta::set_input_delay_cmd ::vtu_budget::input_delay_cmd
  rename ::sta::set_output_delay_cmd ::vtu_budget::output_delay_cmd
  proc ::sta::set_input_delay_cmd {args} { ::vtu_budget::set_delay ::vtu_budget::input_delay_cmd 1 {*}$args }
  proc ::sta::set_output_delay_cmd {args} { ::vtu_budget::set_delay ::vtu_budget::output_delay_cmd -1 {*}$args }
  set failed [catch {uplevel #0 $script} message options]
  rename ::sta::set_input_delay_cmd {}
  rename ::sta::set_output_delay_cmd {}
  rename ::vtu_budget::input_delay_cmd ::sta::set_input_delay_cmd
  rename ::vtu_budget::output_delay_cmd ::sta::set_output_delay_cmd
  if {$failed} {
    return -options $options $message
  }
}

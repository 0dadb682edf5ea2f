# ECO on the routed block, last session: routing, antennas and fill

source [file join [file dirname [info script]] eco_common.tcl]
eco_libraries {slow SS}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Pins without an access point
# The router can stop with DRT-1231, a pin without an access point, on a net
# that the ECO did not touch, and on run 19 a second pin stopped it two
# passes later once the first one's neighbourhood had been unrouted. After
# such a stop flow/eco_route.sh names the pins in ECO_ACCESS_PINS, and this
# session destroys every signal wire, so that the block is routed again
# from its guides. Clock nets keep their wires.
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set channel [open $::env(ECO_ACCESS_PINS)]
  puts "eco: earlier attempts stopped at [string trim [read $channel]]"
  close $channel
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: every signal wire destroyed ($destroyed nets); routing from the guides"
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
detailed_route {*}$route_args
set passes 1
while {[check_antennas] && $passes < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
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

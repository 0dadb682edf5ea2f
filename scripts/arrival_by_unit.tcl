# Clock arrival of clk_core registers by top-level unit at SS, on a routed
# database with sign-off's SS parasitics: count, mean, earliest and latest.
# The mean over all registers is the one that the port budgets and the
# port-skew check count from (at_mean_arrival, midway between early and late).
# DB=build/vtu/final.odb SPEF=build/signoff/vtu/parasitics/SS.spef \
#   openroad -exit -no_init scripts/arrival_by_unit.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2{11120,20122,20123}.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../flow/constraints/vtu_func.sdc
set_propagated_clock [all_clocks]

set all [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $all clk_core]} {
  error "arrival_by_unit: no propagated clk_core arrival at any register"
}
set groups [dict create]
set total 0.0
set count 0
dict for {pin corners} [dict get $all clk_core] {
  if {[dict size $corners] != 1} {
    error "arrival_by_unit: expected one corner, found [dict keys $corners]"
  }
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set name [get_full_name [$pin instance]]
  if {![regexp {^([^./]+)} $name -> unit]} {
    error "arrival_by_unit: unparsed instance name $name"
  }
  dict lappend groups $unit $time
  set total [expr {$total + $time}]
  incr count
}
puts [format "arrival: all %d registers, mean %.1f ps" $count [expr {$total / $count}]]
foreach unit [lsort [dict keys $groups]] {
  set times [dict get $groups $unit]
  puts [format "arrival: %-16s %6d  mean %6.1f  earliest %6.1f  latest %6.1f ps" $unit [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

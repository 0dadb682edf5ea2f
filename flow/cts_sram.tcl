# SRAM clock latency after the tree

# The tree builder hangs the nine SRAMs on a branch of their own and balances
# it against the registers with chains of delay buffers. On run 05 that
# branch ran through 17 of them, and the SRAMs' clock pins came between 456
# and 539 ps at the slow corner against the gated flops' 502 to 509: the
# fakeram needs 50 ps of hold on every input at every corner, and the latest
# banks missed it by 23 ps on their write data at the fast corner after all
# repairs. An SRAM clocked a little before the registers gains hold on its
# inputs and setup on its read data, and loses setup only on its inputs.
# Each chain that feeds SRAMs alone loses buffers from its head until the
# SRAMs below it are clocked a margin before the gated flops' mean, upper
# chains first. Uses clock_sinks and mean_arrival of cts_branches.tcl.
set sram_early 25.0
set block [ord::get_db_block]

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc is_delay_buffer {inst} {
  string match delaybuf_* [$inst getName]
}

# Clock buffers between the root and an instance
proc tree_depth {inst} {
  set depth 0
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return $depth
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    incr depth
  }
}

proc sram_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set load [single_load [[[lindex $chain end] findITerm Y] getNet]]
      if {$load eq "NULL" || ![is_delay_buffer [$load getInst]]} {
        break
      }
      lappend chain [$load getInst]
    }
    set sinks [clock_sinks [[[lindex $chain end] findITerm Y] getNet]]
    set srams 0
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        incr srams
      }
    }
    if {$srams > 0 && $srams == [llength $sinks]} {
      lappend chains [list [tree_depth [lindex $chain 0]] $chain]
    }
  }
  return [lsort -integer -index 0 $chains]
}

proc pin_arrival {inst name} {
  sta::find_timing 0
  set pin [get_pins [$inst getName]/$name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [$inst getName]/$name"
  }
  sta::time_sta_ui [$path arrival]
}

estimate_parasitics -placement
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set target [expr {[mean_arrival $gated] - $sram_early}]
puts [format "sram clocks: %d gated flops, SRAM target %.1f ps" [llength $gated] $target]

set chains [sram_chains]
if {[llength $chains] == 0} {
  puts "sram clocks: no delay chain feeds the SRAMs alone"
}
set removed 0
foreach entry $chains {
  lassign $entry depth chain
  set sinks [clock_sinks [[[lindex $chain end] findITerm Y] getNet]]
  set late [expr {[mean_arrival $sinks] - $target}]
  set step [expr {([pin_arrival [lindex $chain end] Y] - [pin_arrival [lindex $chain 0] A]) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, int(round($late / $step))))}]
  puts [format "sram clocks: chain of %d at depth %d from %s, %d SRAMs %.1f ps late, %.1f ps a buffer, %d removed" \
    [llength $chain] $depth [[lindex $chain 0] getName] [llength $sinks] $late $step $count]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  if {$count > 0} {
    estimate_parasitics -placement
  }
}
puts "sram clocks: $removed delay buffers removed"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "sram clocks: %s at %.1f ps" [$inst getName] [pin_arrival $inst clk]]
  }
}

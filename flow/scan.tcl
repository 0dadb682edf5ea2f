# Scan flop swap

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]

# Flops to scan flops
# odb cannot swap masters whose pin counts differ, so each flop is rebuilt
# under its own name. Until the chains are stitched, SI shares the net of D:
# a shift then loads what a capture would, no new net pulls flops together in
# placement, and a synchronizer's first stage still feeds only its second.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gate test enables
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_mode} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_mode
  if {$old ne "NULL"} {
    lappend released $old
  }
}

# Tie cells left without loads
set ties_removed 0
foreach net [lsort -unique $released] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr ties_removed
}

# Flops that stay outside the chains
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped, [llength $released] clock gate test enables moved to scan_mode, $ties_removed tie cells removed"
puts "scan: [llength $plain] flops without scan: [join $plain {, }]"

write_db $::env(OUTPUT_DB)

# ECO on the routed block, hold of one mode at one corner
#
# Sign-off times each mode at each corner in a session of its own, and the
# SDC puts the port budgets' reference on the register nearest the mean
# clock arrival of that corner. With SS and FF loaded together, as in the
# first session, the reference is chosen for both, and run 08's shift mode
# read 11.7 ps less hold at FF alone on the shader data inputs than with both
# corners. This session therefore repairs hold with one corner and one
# mode's SDC loaded, as sign-off reads them. With SS not loaded it cannot
# see the setup that a buffer costs there, and on run 16 its 15 ps margin
# put buffers on the fill register's data inputs, a class that missed
# setup at SS, though no hold was missed at all (runs/16_routed.rst). It therefore repairs only what
# sign-off would fail, with no margin; the first session keeps the 15 ps.

source [file join [file dirname [info script]] eco_common.tcl]
set tag $::env(CORNER)
set mode [file rootname [file tail $::env(ECO_SDC)]]
eco_load [dict create $tag $tag] $::env(ECO_SDC)

# In shift mode scan_mode holds the clock gates' test enables at 1, and
# OpenSTA then passes no edge through them, which would leave every gated
# register untimed here. Sign-off times them, so scan_mode is freed.
if {[llength [get_ports -quiet scan_mode]] && [string match *shift* $mode]} {
  unset_case_analysis [get_ports scan_mode]
}
eco_check
report_misses "$mode $tag before"
eco_snapshot

eco_init_placer
global_route -start_incremental
eco_repair_hold 0
eco_mend_hold [eco_session_tag]_hold
report_misses "$mode $tag repaired"

eco_legalize_and_release
global_route -end_incremental
write_db $::env(OUTPUT_DB)

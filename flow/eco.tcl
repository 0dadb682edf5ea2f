# ECO on the routed block against sign-off's own extraction: slew, setup and
# hold in the functional mode at SS and FF together. It runs twice, the
# second time on the first one's estimate of the nets it rerouted.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load {slow SS fast FF} $::env(SDC_FILE)

# Scan paths are freed as after the tree, so shift hold is repaired too.
# Freed, the scan enables leave the data pins of the scan flops without a
# check, so the constraints are checked before.
eco_check
unset_case_analysis [get_ports {scan_mode scan_en}]
report_misses before
eco_snapshot

# Repair
# The resizer times the nets it changes without wires (EST-0027), because a
# placement estimate cannot be mixed with the SPEF (EST-0104). New hold
# buffers are then slower than it thinks, and setup gains look better than
# they are. So the session ends with the global routes' estimate of the
# nets it rerouted, which the second session reads in place of their old
# wires, and each session first mends the slew misses that it reads
# (eco_common.tcl). Slew and capacitance keep 10% in hand for the rerouted
# wires, and hold keeps the block's 15 ps, in a bounded repair. With SS
# loaded too, the hold repair sees the setup it would cost.
eco_init_placer
global_route -start_incremental
eco_mend_slew [eco_session_tag]_slew
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
eco_repair_hold 15

eco_mend_hold [eco_session_tag]_hold
report_misses repaired

set changed [eco_legalize_and_release]
global_route -end_incremental
write_db $::env(OUTPUT_DB)
eco_write_estimate $changed

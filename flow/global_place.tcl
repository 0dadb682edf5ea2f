# Timing-driven global placement

source $::env(FLOW_DIR)/timing.tcl

# Synthesis buffers and port buffers
# The placer's own repair rebuffers from scratch, so Yosys's buffers go first.
remove_buffers
buffer_ports

global_placement -timing_driven -density 0.60

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

write_db $::env(OUTPUT_DB)

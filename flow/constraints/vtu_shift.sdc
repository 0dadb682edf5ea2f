# vtu scan shift mode (ps, fF)

# Both clocks at 10 ns from their pins, in phase
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Scan shift runs in test mode with the scan enable high
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# Every port is held to the shift budget of 2 ns
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Resets and scan
set test_inputs [get_ports {rst_core_n rst_cfg_n scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 2000 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Shader link
set shader_inputs [get_ports {shd_req_valid shd_req_data[*]}]
set shader_outputs [get_ports {shd_req_ready shd_rsp_valid shd_rsp_data[*]}]
set_input_delay {*}$core_clock -max 2000 $shader_inputs
set_input_delay {*}$core_clock -min 0 $shader_inputs
set_output_delay {*}$core_clock -max 2000 $shader_outputs
set_output_delay {*}$core_clock -min 0 $shader_outputs

# L2 request and fill ports
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_fill_ready}]
set_input_delay {*}$core_clock -max 2000 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 2000 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 2000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 2000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# Register-port crossings
# With scan_en high every scan flop takes SI, so the held access fields that
# clk_cfg passes to the clk_core registers' D pins carry nothing in shift, and
# the request synchronizer is on no chain. Their hold is not checked. The
# chains' own passage between the clocks, through the lockup latches and
# into SI pins, keeps its hold check.
set core_data_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_cfg] -to $core_data_pins

# Core reset synchronizer
# scan_mode selects rst_core_n itself as the core reset, and the
# synchronizer's output is not used, so its release is not checked for
# removal in shift.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_clkctl.u_core_rst_sync.*/RESETN}]

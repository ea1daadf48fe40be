# honiton_noc, functional mode (ps, fF)

# Fabric clock, 850 MHz
create_clock -name clk -period 1176.5 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock, 100 MHz
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode runs with the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Functional mode captures through the scan flops' data inputs.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays get twice the kit cells' derate, and its setup and
# hold requirements grow by the same 10%. A check's early factor scales its hold requirement and its
# late factor its setup requirement, so both are 1.10.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# West edge, requesters
set west_inputs [get_ports {req*_valid req*_flit[*] rsp*_ready}]
set west_outputs [get_ports {req*_ready rsp*_valid rsp*_flit[*] rsp*_last rsp*_id[*]}]
set_input_delay {*}$fabric -max 470 $west_inputs
set_input_delay {*}$fabric -min 0 $west_inputs
set_output_delay {*}$fabric -max 470 $west_outputs
set_output_delay {*}$fabric -min 0 $west_outputs

# East edge, memory controller
set east_inputs [get_ports {mc_req_credit mc_rsp_valid mc_rsp_flit[*] mc_rsp_last mc_rsp_id[*]}]
set east_outputs [get_ports {mc_req_valid mc_req_flit[*] mc_req_last mc_rsp_ready}]
set_input_delay {*}$fabric -max 470 $east_inputs
set_input_delay {*}$fabric -min 0 $east_inputs
set_output_delay {*}$fabric -max 470 $east_outputs
set_output_delay {*}$fabric -min 0 $east_outputs

# South edge, register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config -max 4000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 4000 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# South edge, test and scan
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -max 470 $test_inputs
set_input_delay {*}$fabric -min 0 $test_inputs
set_input_delay {*}$config -max 470 -add_delay $test_inputs
set_input_delay {*}$config -min 0 -add_delay $test_inputs

set fabric_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$fabric -max 470 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 470 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
set_input_delay {*}$config -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n is asynchronous and reaches only the fabric reset synchronizer here: bounded from the pin, no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, see above.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and reaches only the configuration reset synchronizer: bounded, no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk, see above.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# The clocks are asynchronous and every crossing to cfg_clk passes a synchronizer or carries held data,
# so it is bounded by one fabric period without clock latency.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Configuration data is held while the fabric takes it after a synchronized commit, and the handshake
# passes a synchronizer, so this direction is bounded by one fabric period too.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

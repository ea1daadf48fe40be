# honiton_noc, scan shift mode (ps, fF)

# Both clocks at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Test mode takes the resets straight from the pins; scan_en stays free so that both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Fabric ports: west edge, east edge, test and scan
set fabric_inputs [get_ports {req*_valid req*_flit[*] rsp*_ready mc_req_credit mc_rsp_valid mc_rsp_flit[*] mc_rsp_last mc_rsp_id[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set fabric_outputs [get_ports {req*_ready rsp*_valid rsp*_flit[*] rsp*_last rsp*_id[*] mc_req_valid mc_req_flit[*] mc_req_last mc_rsp_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Register port and its scan chain
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# Scan enable, shared by both domains
set_input_delay {*}$fabric -max 4000 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 [get_ports scan_en]
set_input_delay {*}$config -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$config -min 0 -add_delay [get_ports scan_en]

# Resets
# In test mode rst_n drives every fabric reset directly, so it is bounded to those flops without clock
# latency, and it has no hold check because the tester changes it only with the clocks stopped.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, see above.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n drives every configuration reset directly in test mode: bounded, no hold check, as rst_n.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk, see above.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# The clocks stay asynchronous in test, and no chain crosses between them, so each direction is bounded
# by one period without clock latency.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# As above, the other way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# An asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

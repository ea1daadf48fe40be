# Netlist to the first database
source flow/config.tcl
set stage_input $flow_dir/1_synth.v
source flow/open.tcl

report_design_area
write_db $flow_dir/1_synth.odb

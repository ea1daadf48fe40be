# Hand-off views of the final database for one corner: its Liberty timing model, and at the slow corner
# also the abstract LEF, the netlist and the constraints
source flow/config.tcl
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir
set stage_input $flow_dir/6_final.odb
set ::clock_tree_built 1

# One corner a session: with both loaded, the fast model takes the slow corner's clock-to-output
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {lib} {
    read_liberty_slow [string map {_SS_ _FF_} $lib]
  }
}
source flow/open.tcl
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/6_final.spef

# The clock ports' driving cell would count into every arc of the model, so the clocks get an ideal edge
set_input_transition 0 [get_ports {clk cfg_clk}]
write_timing_model -library_name honiton_noc_$corner -cell_name honiton_noc $handoff_dir/honiton_noc_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $handoff_dir/honiton_noc.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/honiton_noc.v
  file copy -force $flow_dir/6_final.gds $handoff_dir/honiton_noc.gds
  file copy -force $flow_dir/6_final.spef $handoff_dir/honiton_noc.spef
  foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $handoff_dir/honiton_noc_$mode.sdc
  }
}

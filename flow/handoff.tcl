# Hand-off views of one revision's final database for one corner: its Liberty timing model, and at the
# slow corner also the abstract LEF, the netlist, the GDS, the SPEF and the constraints
source flow/config.tcl
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss"}]
set revision [expr {[info exists ::env(HANDOFF_REVISION)] ? $::env(HANDOFF_REVISION) : "a"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]/rev_$revision
file mkdir $handoff_dir
set final [dict get {a 6_final b revision_b_final} $revision]
set stage_input $flow_dir/$final.odb
set ::clock_tree_built 1
set views $handoff_dir/honiton_noc_rev_$revision

# One corner a session: with both loaded, the fast model takes the slow corner's clock-to-output
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {lib} {
    read_liberty_slow [string map {_SS_ _FF_} $lib]
  }
}

# Revision B's functional constraints, read where open.tcl reads revision A's
set sdc_files {func constraints/func.sdc shift constraints/shift.sdc}
if {$revision eq "b"} {
  dict set sdc_files func constraints/func_rev_b.sdc
  rename read_sdc read_sdc_flow
  proc read_sdc {file} {
    read_sdc_flow [string map {func.sdc func_rev_b.sdc} $file]
  }
}
source flow/open.tcl
if {$revision eq "b"} {
  rename read_sdc {}
  rename read_sdc_flow read_sdc
}
set_case_analysis 0 [get_ports scan_en]
read_spef $flow_dir/$final.spef

# The clock ports' driving cell would count into every arc of the model, so the clocks get an ideal edge
set_input_transition 0 [get_ports {clk cfg_clk}]
write_timing_model -library_name honiton_noc_rev_${revision}_$corner -cell_name honiton_noc ${views}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $views.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views.v
  file copy -force $flow_dir/$final.gds $views.gds
  file copy -force $flow_dir/$final.spef $views.spef
  dict for {mode sdc} $sdc_files {
    file copy -force $sdc ${views}_$mode.sdc
  }
}

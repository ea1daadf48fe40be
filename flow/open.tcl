# Session setup shared by the OpenROAD stages: kit, design, constraints and parasitics estimates
set_thread_count $threads

source $platform/liberty_suppressions.tcl

# Liberty, the kit's cells ahead of the SRAM so that the session stays in ps and fF
foreach lib [concat [corner_libs LVT SS] [corner_libs SLVT SS] $macro_libs] {
  read_liberty $lib
}

# Design, from the netlist or from the previous stage
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design
} else {
  read_db $stage_input
}

read_sdc constraints/func.sdc
# The flow times scan_en as a free input, so that its tree is built and the shift paths are repaired too.
# The mode's own constraints hold it again for sign-off.
unset_case_analysis [get_ports scan_en]

# Fanout limit for repair, so that wide nets (scan_en, the synchronized resets) get buffer trees
# instead of the chains that slew repair alone builds along them
set_max_fanout $repair(max_fanout) [current_design]

# Wire estimates, and routing layers once there are tracks
source $platform/setRC.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $routing(min_layer)-$routing(max_layer) \
    -clock $routing(clock_min_layer)-$routing(max_layer)
}

# Cells kept out of repair
set_dont_use $dont_use
if {!$repair(allow_slvt)} {
  set_dont_use *_ASAP7_75t_SL
}

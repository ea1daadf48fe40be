# Global placement, then scan chains stitched by location
source flow/config.tcl
set stage_input $flow_dir/2_floorplan.odb
source flow/open.tcl
source flow/scan.tcl

set options [list -density $place(density)]
if {$place(timing_driven)} {
  lappend options -timing_driven
}
if {$place(routability_driven)} {
  lappend options -routability_driven
}
global_placement {*}$options

scan_stitch $flow_dir/3_1_scan_chains.txt
global_connect

write_db $flow_dir/3_1_global.odb

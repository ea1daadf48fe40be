# Detailed route
source flow/config.tcl
set stage_input $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/corners.tcl

set summary [open $reports/5_route_summary.rpt w]
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts $summary "router markers $markers"

check_antennas -report_file $reports/5_route_antennas.rpt
global_connect
close $summary

write_db $flow_dir/5_route.odb

# Repair, legal placement and the placed timing report
source flow/config.tcl
set stage_input $flow_dir/3_1_global.odb
source flow/open.tcl
set reports $flow_dir/reports
file mkdir $reports

# Tie cells next to their loads, instead of the one of each that synthesis shares across the die
repair_tie_fanout [lindex $synth(tie_lo) 0]/[lindex $synth(tie_lo) 1]
repair_tie_fanout [lindex $synth(tie_hi) 0]/[lindex $synth(tie_hi) 1]

# A buffer at every port, so that no port meets logic directly. buffer_ports passes over inputs that
# the session holds by case analysis (test_mode) and outputs driven by a tie cell, and those get theirs
# from insert_buffer. An input without a load needs none.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_ports {clk cfg_clk}
proc lone_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[lone_buffer $net] || [llength [$net getITerms]] == 0} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  insert_buffer -buffer_cell $place(port_buffer) -net [get_nets [$net getName]] -location $location \
    -buffer_name port_buffer -net_name port_net
  if {![lone_buffer [$bterm getNet]]} {
    error "place: no buffer at port [$bterm getName]"
  }
  incr port_buffers
}
puts "place: $port_buffers ports buffered by insert_buffer"

# Electrical repair: slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks
if {$place(repair_timing)} {
  repair_timing -setup -setup_margin $place(setup_margin_ps)
}

# Slew again, since the fanout trees of the first pass use small buffers over long spans
repair_design

# Slew and fanout once more with test_mode at 1: the reset nets that functional mode holds constant
# carry the reset pins in shift mode, and repair leaves constant nets alone
set_case_analysis 1 [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports at the slow corner: first as the flow times it (scan_en free), then in functional mode
estimate_parasitics -placement
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "flow  wns %.1f ps  tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
set_case_analysis 1 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical_test.rpt
set_case_analysis 0 [get_ports test_mode]

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end > $reports/3_place_endpoints.rpt
puts $summary [format "func  wns %.1f ps  tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / 1e6}]
  incr cells
}
puts $summary [format "cells %d  cell area %.1f um2" $cells $cell_area]
close $summary

write_db $flow_dir/3_place.odb

# Global route, electrical and timing repair on its parasitics, and antenna repair
source flow/config.tcl
set stage_input $flow_dir/4_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl

# scan_en held as in functional mode, see cts.tcl
set_case_analysis 0 [get_ports scan_en]

# Overflow markers in a congestion report, one "violation type" line each
proc markers {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

set summary [open $reports/5_1_grt_summary.rpt w]

# Capacity: the platform's 25% on every layer, and a band along the west edge where revision B's
# group 0 nets will run north. Holding back 60% of M5 and M7 there keeps about 440 vertical tracks
# free for its 656 nets. The revision B ECO removes the band's setting.
set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $back(layer_adjustment)
set die [$block getDieArea]
set band [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMin]) / $dbu + $back(west_band_um)}] [expr {double([$die yMax]) / $dbu}]]
foreach layer {M5 M7} {
  set_global_routing_region_adjustment $band -layer $layer -adjustment $back(west_band_adjustment)
}

pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
puts $summary "overflow markers [markers $reports/5_1_grt_congestion.rpt]"

estimate_parasitics -global_routing
timing_summary $summary routed
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_grt_setup_before_repair.rpt

# Slew and capacitance on routed wires, then setup and hold, each followed by legal placement and
# rerouting of the nets that moved. Without a margin, 17 pins ended up to 7 ps over the 320 ps slew
# limit once legalization had moved their loads. With 10%, run 11 still read up to 341 ps on extracted
# wires, on an x1 flop's output spread over 78 um and on inverters driving SRAM data pins 80 um away.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup_margin $back(grt_setup_margin_ps) -hold_margin $back(hold_margin_ps) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
puts $summary "overflow markers after repair [markers $reports/5_1_grt_congestion_timing.rpt]"

# ASAP7's technology LEF has no antenna rules, so this finds nothing today; it stays for a kit that has them
repair_antennas -iterations 5
check_antennas -report_file $reports/5_1_grt_antennas.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
timing_summary $summary repaired
timing_reports 5_1_grt
puts $summary [cell_summary]
close $summary

write_db $flow_dir/5_1_grt.odb

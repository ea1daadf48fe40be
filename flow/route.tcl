# Routing: global route with timing and antenna repair (ROUTE_STEP=global), or detailed route (ROUTE_STEP=detailed)
source flow/config.tcl
set back_dir [expr {[info exists ::env(BACK_DIR)] ? $::env(BACK_DIR) : "build/flow-back"}]
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detailed}} {
  error "route: ROUTE_STEP is $step, not global or detailed"
}
set stage_input [expr {$step eq "global" ? "$back_dir/4_cts.odb" : "$back_dir/5_1_grt.odb"}]

# Slow and fast corners, each Liberty file's fast twin read into the second one
define_corners ss ff
rename read_liberty read_liberty_one
proc read_liberty {lib} {
  read_liberty_one -corner ss $lib
  read_liberty_one -corner ff [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
source flow/open.tcl
rename read_liberty {}
rename read_liberty_one read_liberty

# scan_en held as in functional mode, see cts.tcl
set_case_analysis 0 [get_ports scan_en]

set reports $back_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_summary {file label} {
  foreach scene {ss ff} side {max min} check {setup hold} {
    set corner [sta::find_scene $scene]
    puts $file [format "%-8s %-5s %s  wns %.1f ps  tns %.1f ps" $label $check $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
  }
}

# Markers in a router report, one "violation type" line each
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

if {$step eq "global"} {
  set summary [open $reports/5_1_grt_summary.rpt w]

  # Capacity: the platform's 25% on every layer, and a band along the west edge where revision B's
  # group 0 nets will run north. Holding back 60% of M5 and M7 there keeps about 440 vertical tracks
  # free for its 656 nets. The revision B ECO removes the band's setting.
  set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) 0.25
  set band_width 20.0
  set band_adjustment 0.6
  set die [$block getDieArea]
  set band [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMin]) / $dbu + $band_width}] [expr {double([$die yMax]) / $dbu}]]
  foreach layer {M5 M7} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $band_adjustment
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
  # limit once legalization had moved their loads.
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

  estimate_parasitics -global_routing
  set setup_margin_ps 0
  set hold_margin_ps 5
  repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -verbose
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
  foreach scene {ss ff} side {max min} check {setup hold} {
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_grt_$check.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
  close $summary

  write_db $back_dir/5_1_grt.odb
} else {
  set summary [open $reports/5_route_summary.rpt w]
  detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
  puts $summary "router markers [markers $reports/5_route_drc.rpt]"

  check_antennas -report_file $reports/5_route_antennas.rpt
  global_connect
  close $summary

  write_db $back_dir/5_route.odb
}

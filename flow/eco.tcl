# Timing ECO on the routed database: repair on extracted wires, then incremental global and detailed route
source flow/config.tcl
set back_dir [expr {[info exists ::env(BACK_DIR)] ? $::env(BACK_DIR) : "build/flow-back"}]
set stage_input $back_dir/5_route.odb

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

proc timing_summary {file label} {
  foreach scene {ss ff} side {max min} check {setup hold} {
    set corner [sta::find_scene $scene]
    puts $file [format "%-6s %-5s %s  wns %.1f ps  tns %.1f ps" $label $check $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
  }
}

# Extracted parasitics, one SPEF read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_2_eco.spef
foreach scene {ss ff} {
  read_spef -corner $scene $reports/5_2_eco.spef
}
set summary [open $reports/5_2_eco_summary.rpt w]
timing_summary $summary routed

# Cells and their connections before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the delay cells that cts.tcl frees for hold. Existing cells are locked around legal
# placement so that only new and resized cells move.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 0 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Old wires off every net of a new or resized cell, and of a cell that legal placement moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
global_connect
close $summary

write_db $back_dir/5_2_eco.odb

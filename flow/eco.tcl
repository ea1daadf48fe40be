# Timing ECO on the routed database: repair on extracted wires, legalize the changed cells only, and
# route again the nets whose pins changed
source flow/config.tcl
set stage_input $flow_dir/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl

# scan_en held as in functional mode, see cts.tcl
set_case_analysis 0 [get_ports scan_en]

source flow/extract.tcl
set renamed [rename_clashing_nets]
extract $reports/5_2_eco_before.spef
set summary [open $reports/5_2_eco_summary.rpt w]
puts $summary "eco: $renamed nets renamed"
timing_summary $summary routed
timing_reports 5_2_eco_before

proc violations {} {
  set count 0
  foreach scene {ss ff} side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $scene] $side] < 0.0} {
      incr count
    }
  }
  return $count
}

if {![violations]} {
  puts $summary "eco: no violation, database unchanged"
  close $summary
  write_db $flow_dir/5_2_eco.odb
  exit
}

# Each cell's master, orientation and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
}

# Buffer removal is left out: it takes nets apart under their routes, which stopped an earlier round
# in the global router (a crash in getPinGridPositions).
repair_timing -setup_margin $back(eco_setup_margin_ps) -hold_margin $back(eco_hold_margin_ps) \
  -skip_buffer_removal -verbose

# Only new and resized cells move. The global router listens from here, so the nets of every cell that
# changed get new guides.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -incremental
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}

# A net is dirty to the global router once its driver is connected again
foreach net [dict values $dirty] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
set ripped 0
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts $summary "eco: [llength $changed] cells new, resized or moved, $ripped nets routed again"

# Guides only on the nets to be routed. The routed database keeps every net's guides from global
# route, and the detailed router routes each net that has guides again on top of its old wires
# (934,810 markers a third of the way through its first pass).
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $dirty [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr kept
  }
}
puts $summary "eco: guides cleared on $kept routed nets"

detailed_route -output_drc $reports/5_2_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $reports/5_2_eco_drc.rpt]} {
  set channel [open $reports/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts $summary "router markers $markers"
check_antennas -report_file $reports/5_2_eco_antennas.rpt
global_connect

rename_clashing_nets
extract $reports/5_2_eco.spef
timing_summary $summary eco
timing_reports 5_2_eco
puts $summary [cell_summary]
close $summary

write_db $flow_dir/5_2_eco.odb

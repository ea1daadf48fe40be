# Revision B's timing ECO on its routed database: threshold-voltage swaps on extracted wires at
# revision B's budgets, made as flow/eco.tcl makes revision A's, so that no cell moves and no wire
# changes. Revision A's scripts stay as they are, so the swap rules are repeated here. The finish
# step makes the swaps on the routed database, since extraction drops the router's patches from
# this session's.
source flow/config.tcl
set stage_input $flow_dir/revision_b_route.odb
set ::clock_tree_built 1
set started [clock seconds]

# Revision B's functional constraints, read where open.tcl reads revision A's
rename read_sdc read_sdc_flow
proc read_sdc {file} {
  read_sdc_flow [string map {func.sdc func_rev_b.sdc} $file]
}
source flow/corners.tcl
rename read_sdc {}
rename read_sdc_flow read_sdc
set_case_analysis 0 [get_ports scan_en]

source flow/extract.tcl
set renamed [rename_clashing_nets]
extract $reports/revision_b_eco_before.spef
set summary [open $reports/revision_b_eco_summary.rpt w]
puts $summary "eco: $renamed nets renamed"
timing_summary $summary routed
timing_reports revision_b_eco_before

# An LVT cell and its SLVT twin share outline, pins and metal, so a swap leaves every wire valid
# and needs only the new GDS. Resizing or buffering would need routing again, which the detailed
# router did not converge on for run 11 (runs/routing.rst). Clock tree cells and registers stay.
set db [ord::get_db]
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(BUFx12f|SDF|DFF|ICG|DHL|DLL|TAP|TIE|FILL)} $master]} {
    return NULL
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock|clock_gate_delay)} [$inst getName]]} {
    return NULL
  }
  return [$::db findMaster [string range $master 0 end-1]SL]
}

set swapped {}
proc swap {inst} {
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  dict set ::swapped [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $twin
  return 1
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Setup: every cell on each failing path, worst paths first, until the margin is met
set margin $back(eco_setup_margin_ps)
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {![llength $ends]} break
  set count 0
  foreach path_end $ends {
    foreach inst [path_insts $path_end] {
      if {![dict exists $swapped [$inst getName]]} {
        incr count [swap $inst]
      }
    }
  }
  puts $summary [format "eco: setup round %d, %d paths under the margin, %d cells to SLVT" $round [llength $ends] $count]
  if {!$count} break
}

# Slew: the driver of each pin over its limit at SS
report_check_types -max_slew -violators > $reports/revision_b_eco_slew.rpt
set channel [open $reports/revision_b_eco_slew.rpt]
set slew_pins {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $channel
set count 0
foreach name $slew_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    error "eco: slew pin $name not found"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && ![dict exists $swapped [[$driver getInst] getName]]} {
      incr count [swap [$driver getInst]]
    }
  }
}
puts $summary "eco: $count slew drivers to SLVT"

# Hold: a faster cell on a hold path that now fails goes back to LVT
set hold_margin $back(eco_hold_margin_ps)
set reverted 0
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set count 0
  foreach path_end $ends {
    foreach inst [path_insts $path_end] {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr count
      }
    }
  }
  incr reverted $count
  if {!$count} break
}
puts $summary "eco: [dict size $swapped] cells swapped to SLVT, $reverted put back for hold"

timing_summary $summary eco
timing_reports revision_b_eco
puts $summary [cell_summary]
puts $summary [format "eco: run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $summary

set channel [open $flow_dir/revision_b_swaps.txt w]
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  puts $channel [list $name [[$inst getMaster] getName]]
}
close $channel

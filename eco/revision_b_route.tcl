# Revision B from its incremental global route to timing on extracted wires, in two sessions
source flow/config.tcl
set step [expr {[info exists ::env(REVISION_B_STEP)] ? $::env(REVISION_B_STEP) : "route"}]
set stage_input $flow_dir/[dict get {route revision_b finish revision_b_route} $step].odb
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

set summary [open $reports/revision_b_${step}_summary.rpt w]
proc note {line} {
  puts $::summary $line
  puts "revision_b_route: $line"
}

# Each routed net's wire as its encoded entries and shapes
proc wire_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $state
}
proc entries {state} {
  set total 0
  foreach signature [dict values $state] {
    incr total [lindex $signature 0]
  }
  return $total
}

if {$step eq "route"} {
  # This session never extracts, because extraction rewrites every wire of the database that it
  # holds (Routing runs, "ECO on run 11"). New cells get their supplies before the router runs.
  global_connect
  set wires_before [wire_state]
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  note "before: [dict size $wires_before] nets with wires ([entries $wires_before] entries), [llength $unrouted] without"

  # Layers come from open.tcl, and the options are detailed_route.tcl's
  detailed_route -output_drc $reports/revision_b_route_drc.rpt -drc_report_iter_step 10 -verbose 1
  set markers 0
  if {[file exists $reports/revision_b_route_drc.rpt]} {
    set channel [open $reports/revision_b_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  note "router markers $markers"

  check_antennas -report_file $reports/revision_b_route_antennas.rpt
  global_connect

  # Unchanged nets must keep revision A's wires
  set wires_after [wire_state]
  set changed {}
  set lost {}
  dict for {name signature} $wires_before {
    if {![dict exists $wires_after $name]} {
      lappend lost $name
    } elseif {[dict get $wires_after $name] ne $signature} {
      lappend changed $name
    }
  }
  set still_unrouted {}
  foreach name $unrouted {
    if {![dict exists $wires_after $name]} {
      lappend still_unrouted $name
    }
  }
  note "after: [dict size $wires_after] nets with wires ([entries $wires_after] entries)"
  note "of [llength $unrouted] nets without wires, [llength $still_unrouted] still without: [lrange $still_unrouted 0 9]"
  note "of [dict size $wires_before] nets with wires, [llength $changed] changed and [llength $lost] lost: [lrange [concat $changed $lost] 0 9]"
  note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  close $summary

  write_db $flow_dir/revision_b_route.odb
  return
}

# Fill as finish.tcl places it, then timing on extracted wires at revision B's budgets
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

source flow/extract.tcl
note "[rename_clashing_nets] nets renamed"
write_db $flow_dir/revision_b_final.odb
extract $flow_dir/revision_b_final.spef

timing_summary $summary func
timing_reports revision_b_final
set channel [open $reports/revision_b_final_electrical.rpt]
set section ""
foreach line [split [read $channel] \n] {
  if {[regexp {^max (\S+)} $line -> section]} {
    set violations($section) 0
  } elseif {$section ne "" && [string match *VIOLATED* $line]} {
    incr violations($section)
  }
}
close $channel
foreach check {slew capacitance fanout} {
  note "func max $check violations [expr {[info exists violations($check)] ? $violations($check) : 0}]"
}
puts $summary [cell_summary]
note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $summary

# Revision B from its incremental global route: the changed nets out for routing, then fill,
# extraction and timing once their wires are back
source flow/config.tcl
set step [expr {[info exists ::env(REVISION_B_STEP)] ? $::env(REVISION_B_STEP) : "export"}]
set stage_input $flow_dir/[dict get {export revision_b finish revision_b_route} $step].odb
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

if {$step eq "export"} {
  # Supplies of the new cells, then the nets to route: every net of two or more pins without a wire
  global_connect
  set changed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed [$net getName] 1
    }
  }
  set channel [open $flow_dir/revision_b_changed_nets.txt w]
  puts $channel [join [dict keys $changed] \n]
  close $channel

  # Guides of those nets alone, from the incremental global route
  write_guides $flow_dir/revision_b_all.guide
  set input [open $flow_dir/revision_b_all.guide]
  set output [open $flow_dir/revision_b_changed.guide w]
  set keep 0
  set guided 0
  foreach line [split [read $input] \n] {
    if {$line ne "" && ![string match {[(0-9)]*} $line]} {
      set keep [dict exists $changed $line]
      incr guided $keep
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $flow_dir/revision_b_all.guide
  if {$guided != [dict size $changed]} {
    error "revision_b_route: [dict size $changed] nets to route, $guided with guides"
  }
  note "export: [dict size $changed] nets to route, each with its guides"
  write_def $flow_dir/revision_b_held.def
  close $summary
  exit
}

# The timing ECO's threshold-voltage swaps (eco/revision_b_eco.tcl), each on a cell whose twin has
# the same outline, pins and metal, so every wire stays valid
set channel [open $flow_dir/revision_b_swaps.txt]
set swaps 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision_b_route: no instance $name for the timing ECO"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $channel
note "$swaps cells swapped to SLVT by the timing ECO"

# Fill as finish.tcl places it, then timing on extracted wires at revision B's budgets
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

source flow/extract.tcl
note "[rename_clashing_nets] nets renamed"
write_db $flow_dir/revision_b_final.odb
write_def $flow_dir/revision_b_final.def
write_verilog $flow_dir/revision_b_final.v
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

# GDS as finish.tcl streams revision A's, through its run-time layer map with full LEF paths
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= -rd in_def=$flow_dir/revision_b_final.def \
  -rd design_name=$design -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$flow_dir/revision_b_final.gds \
  -r /opt/orfs/flow/util/def2stream.py > $flow_dir/revision_b_final_gds.log 2>@1

# Revision B from its incremental global route: the detailed route, then fill, extraction, timing
# and the GDS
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

if {$step eq "route"} {
  # Every signal net is routed again from the ECO's guides, revision A's nets among them. Only the
  # placement and the clock tree cells are frozen, and a route of the whole block repeats revision A's
  # route, which ends without markers. Wires kept from revision A left markers at the new cells and
  # pins in every partial route tried (runs/revision_b.rst).
  global_connect
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  note "route: $cleared wires of revision A cleared"

  file delete $reports/revision_b_route_drc.rpt
  detailed_route -output_drc $reports/revision_b_route_drc.rpt -drc_report_iter_step 10 -verbose 1
  # The router writes the report, empty without markers; a missing report is an error, never a 0
  if {![file exists $reports/revision_b_route_drc.rpt]} {
    error "revision_b_route: the router wrote no marker report"
  }
  set channel [open $reports/revision_b_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  note "route: router markers $markers"
  check_antennas -report_file $reports/revision_b_route_antennas.rpt
  global_connect
  note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
  close $summary

  # A routed database with markers is kept under another name for the diagnosis, never as the stage
  if {$markers} {
    write_db $flow_dir/revision_b_route_markers.odb
    error "revision_b_route: $markers router markers, see $reports/revision_b_route_drc.rpt"
  }
  write_db $flow_dir/revision_b_route.odb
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

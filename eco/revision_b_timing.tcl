# Revision B's timing in one mode on the global routes of its database
source flow/config.tcl
set stage_input $flow_dir/revision_b.odb
set ::clock_tree_built 1
set mode [expr {[info exists ::env(REVISION_B_MODE)] ? $::env(REVISION_B_MODE) : "func"}]
set mode_sdc [dict get {func constraints/func_rev_b.sdc shift constraints/shift.sdc} $mode]

# The mode's constraints, read where open.tcl reads the functional ones
rename read_sdc read_sdc_flow
proc read_sdc {file} {
  read_sdc_flow $::mode_sdc
}
source flow/corners.tcl
rename read_sdc {}
rename read_sdc_flow read_sdc
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The guides of every net, the rerouted ones included, stand for its wires
if {![grt::have_routes]} {
  error "revision_b_timing: $stage_input has no global routes"
}
estimate_parasitics -global_routing

set summary [open $reports/revision_b_${mode}_summary.rpt w]
timing_summary $summary $mode
timing_reports revision_b_$mode
set channel [open $reports/revision_b_${mode}_electrical.rpt]
set text [read $channel]
close $channel
set section ""
foreach line [split $text \n] {
  if {[regexp {^max (\S+)} $line -> section]} {
    set violations($section) 0
  } elseif {$section ne "" && [string match *VIOLATED* $line]} {
    incr violations($section)
  }
}
foreach check {slew capacitance fanout} {
  puts $summary "$mode max $check violations [expr {[info exists violations($check)] ? $violations($check) : 0}]"
}

# Worst paths from and to the moved ports and the east ports
set group {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(req[0-3]_|rsp0_)} [$bterm getName]]} {
    lappend group [$bterm getName]
  }
}
foreach label {west_group_0 east} ports [list [get_ports $group] [get_ports mc_*]] {
  foreach side {max min} scene {ss ff} {
    set worst {}
    foreach direction {-from -to} {
      set ends [find_timing_paths -path_delay $side -scenes $scene $direction $ports -group_path_count 1]
      if {[llength $ends]} {
        lappend worst [sta::time_sta_ui [[lindex $ends 0] slack]]
      }
    }
    puts $summary [format "%s %s %s %s worst slack %.1f ps" $mode $label $side $scene [tcl::mathfunc::min {*}$worst]]
  }
}
close $summary

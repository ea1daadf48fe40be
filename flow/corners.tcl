# Back-end session: slow and fast corners, the design, and the cells that repair may use after the tree

# open.tcl reads the slow Liberty, and this wrapper reads each file's fast twin into the second corner.
# The SRAM has one view, which serves both.
define_corners ss ff
rename read_liberty read_liberty_one
proc read_liberty {lib} {
  read_liberty_one -corner ss $lib
  read_liberty_one -corner ff [string map {_SS_ _FF_} $lib]
}
source flow/open.tcl
rename read_liberty {}
rename read_liberty_one read_liberty

# SLVT within the specification's share, and the kit's delay cells for hold. Buffers alone took 12,000
# cells for hold and stopped at the buffer limit (RSZ-0060).
if {$back(allow_slvt)} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup at the slow corner and hold at the fast one
proc timing_summary {file label} {
  foreach scene {ss ff} side {max min} check {setup hold} {
    set corner [sta::find_scene $scene]
    puts $file [format "%-8s %-5s %s  wns %.1f ps  tns %.1f ps" $label $check $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
  }
}

proc timing_reports {stage} {
  foreach scene {ss ff} side {max min} check {setup hold} {
    report_checks -path_delay $side -scenes $scene -group_path_count 20 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $::reports/${stage}_$check.rpt
    report_checks -path_delay $side -scenes $scene -group_path_count 1000 -slack_max 0 \
      -format end > $::reports/${stage}_${check}_endpoints.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
}

# Standard cells, SLVT among them, and fill
proc cell_summary {} {
  set cells 0
  set slvt 0
  set fill 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      incr fill
    }
    if {[$master isBlock] || $type ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "cells %d  slvt %d (%.1f%%)  fill %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $fill]
}

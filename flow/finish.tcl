# Fill, final database and views, timing on extracted parasitics at both corners, and the GDS stream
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

# Functional mode as sign-off times it
set_case_analysis 0 [get_ports scan_en]

set reports $back_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Fill every gap in the rows. Decap cells are left out: put in after routing, they can break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# Final views, written before extraction, which drops the router's patches
write_db $back_dir/6_final.odb
write_def $back_dir/6_final.def
write_verilog $back_dir/6_final.v

# Timing on extracted wires, one SPEF read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $back_dir/6_final.spef
foreach scene {ss ff} {
  read_spef -corner $scene $back_dir/6_final.spef
}

set summary [open $reports/6_final_summary.rpt w]
foreach scene {ss ff} side {max min} check {setup hold} {
  set corner [sta::find_scene $scene]
  puts $summary [format "%-5s %s  wns %.1f ps  tns %.1f ps" $check $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
  report_checks -path_delay $side -scenes $scene -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_$check.rpt
  report_checks -path_delay $side -scenes $scene -group_path_count 1000 -slack_max 0 \
    -format end > $reports/6_final_${check}_endpoints.rpt
}

set cells 0
set slvt 0
set fill 0
foreach inst [$block getInsts] {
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
puts $summary [format "cells %d  slvt %d (%.1f%%)  fill %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $fill]
close $summary
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# GDS: the kit's cells merged into the DEF. The platform's layer map names its LEF relative to the DEF's
# folder, so a run-time copy names every LEF by its full path, or the stream would lose its vias.
# The SRAMs have no layout and stay empty black boxes.
set lyt $back_dir/klayout.lyt
set channel [open $platform/KLayout/asap7.lyt]
set text [read $channel]
close $channel
set lefs {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $text $lefs text
set channel [open $lyt w]
puts -nonewline $channel $text
close $channel

set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd tech_file=$lyt -rd layer_map= -rd in_def=$back_dir/6_final.def -rd design_name=$design \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$back_dir/6_final.gds \
  -r /opt/orfs/flow/util/def2stream.py > $back_dir/6_final_gds.log 2>@1

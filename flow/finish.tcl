# Fill, final database and views, timing on extracted parasitics at both corners, and the GDS stream
source flow/config.tcl
set stage_input $flow_dir/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_2_eco"}].odb
set ::clock_tree_built 1
source flow/corners.tcl

# Functional mode as sign-off times it
set_case_analysis 0 [get_ports scan_en]

# Fill every gap in the rows, with the SLVT fillers next to SLVT cells, whose implant differs. Decap
# cells are left out: put in after routing, they can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

source flow/extract.tcl
puts "finish: [rename_clashing_nets] nets renamed"

# Final views, written before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# Timing on extracted wires
extract $flow_dir/6_final.spef

set summary [open $reports/6_final_summary.rpt w]
timing_summary $summary final
timing_reports 6_final
puts $summary [cell_summary]
close $summary
report_clock_skew -digits 1 > $reports/6_final_skew.rpt

# GDS: the kit's cells merged into the DEF. The platform's layer map names its LEF relative to the DEF's
# folder, so a run-time copy names every LEF by its full path, or the stream would lose its vias.
# The SRAMs have no layout and stay empty black boxes.
set lyt $flow_dir/klayout.lyt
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
exec klayout -zz -rd tech_file=$lyt -rd layer_map= -rd in_def=$flow_dir/6_final.def -rd design_name=$design \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$flow_dir/6_final.gds \
  -r /opt/orfs/flow/util/def2stream.py > $flow_dir/6_final_gds.log 2>@1

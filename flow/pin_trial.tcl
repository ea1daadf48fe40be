# Revision B pin trial: a west pin map on revision A's placed database, then one global route
source flow/config.tcl
set stage_input $flow_dir/3_place.odb
source flow/open.tcl
set revision [expr {[info exists ::env(PIN_REVISION)] ? $::env(PIN_REVISION) : "B"}]
set trial_dir $flow_dir/pin_trial
file mkdir $trial_dir

set ::pin_revision $revision
source flow/pins.tcl

# Capacity as in global_route.tcl. Revision B releases the west band that revision A holds for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $back(layer_adjustment)
if {$revision eq "A"} {
  set die [$block getDieArea]
  set band [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMin]) / $dbu + $back(west_band_um)}] [expr {double([$die yMax]) / $dbu}]]
  foreach layer {M5 M7} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $back(west_band_adjustment)
  }
}

set report $trial_dir/$revision
global_route -congestion_report_file ${report}_congestion.rpt -allow_congestion -verbose

# Guides and track pitches for the congestion picture
set channel [open ${report}_guides.txt w]
puts $channel "dbu $dbu"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  set direction [$layer getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [llength [$grid getGridY]] : [llength [$grid getGridX]]}]
  puts $channel "layer [$layer getName] $direction $tracks"
}
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel

set overflow 0
if {[file exists ${report}_congestion.rpt]} {
  set channel [open ${report}_congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Wire length of the moved group's nets
set length 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(req[0-3]_|rsp0_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
}
set summary [open ${report}_summary.rpt w]
puts $summary "revision $revision  overflow markers $overflow  group 0 guide length [format %.0f [expr {$length / double($dbu)}]] um"
close $summary

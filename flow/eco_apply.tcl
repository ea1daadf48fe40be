# The ECO's swaps on the routed database, whose wires keep the router's patches
source flow/config.tcl
set stage_input $flow_dir/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl

set db [ord::get_db]
set count 0
set channel [open $flow_dir/5_2_eco_swaps.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $channel
puts "eco_apply: $count cells swapped"

write_db $flow_dir/5_2_eco.odb

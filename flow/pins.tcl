# Pin placement: west groups by thirds, memory controller east, register port, clocks and scan south

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.2

# Slots: every step-th track of each layer between two heights, sorted by height. M2 tracks on the
# row boundaries carry the rails and are left out, should M2 ever be listed.
proc track_slots {layers step low high} {
  set slots {}
  set row [expr {round($::floorplan(row_height) * $::dbu)}]
  set origin [$::core yMin]
  foreach name $layers {
    set layer [$::tech findLayer $name]
    set grid [$::block findTrackGrid $layer]
    set index 0
    foreach y [$grid getGridY] {
      if {$y < $low || $y > $high} continue
      if {$name eq "M2" && abs(($y - $origin) % $row) < 20} continue
      if {[incr index] % $step} continue
      lappend slots [list $y $name]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spreads count slots evenly over the list
proc spread_slots {slots count} {
  set total [llength $slots]
  if {$total < $count} {
    error "pins: $count pins need more than the $total slots available"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {$i * $total / $count}]]
  }
  return $picked
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_horizontal {name layer x y} {
  set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $::pin_length $width] -force_to_die_boundary
}

proc place_vertical {name layer x y} {
  set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width $::pin_length] -force_to_die_boundary
}

# West edge, one third of the core height per group: request ports 4g to 4g+3, then response channel g
set third [expr {[$core dy] / 3}]
set west_x [expr {$pin_length / 2}]
set west_pins {}
for {set group 0} {$group < 3} {incr group} {
  set names {}
  for {set port [expr {4 * $group}]} {$port < 4 * $group + 4} {incr port} {
    lappend names req${port}_valid req${port}_ready {*}[bus req${port}_flit 128]
  }
  lappend names rsp${group}_valid rsp${group}_ready {*}[bus rsp${group}_flit 128] rsp${group}_last {*}[bus rsp${group}_id 5]
  dict set west_pins $group $names
}

# Each third has slot pairs; revision A uses the first slot of each pair. Revision B puts group 0
# into the north third's second slots in the same order, so every group sees the same pattern.
set revision [expr {[info exists ::pin_revision] ? $::pin_revision : "A"}]
set group_size [llength [dict get $west_pins 0]]
for {set group 0} {$group < 3} {incr group} {
  set third_index $group
  set second 0
  if {$revision eq "B" && $group == 0} {
    set third_index 2
    set second 1
  }
  set low [expr {[$core yMin] + $third_index * $third}]
  set high [expr {$low + $third}]
  set slots [track_slots $pins(west_layers) $pins(west_step) $low $high]
  puts [format "pins: group %d in west third %d, %d slots for %d pairs" $group $third_index [llength $slots] $group_size]
  set pairs [spread_slots $slots [expr {2 * $group_size}]]
  set index 0
  foreach name [dict get $west_pins $group] {
    lassign [lindex $pairs [expr {2 * $index + $second}]] y layer
    place_horizontal $name $layer $west_x [expr {$y / double($dbu)}]
    incr index
  }
}

# East edge at mid-height, memory controller
set east_names [list mc_req_valid {*}[bus mc_req_flit 128] mc_req_last mc_req_credit \
  mc_rsp_valid mc_rsp_ready {*}[bus mc_rsp_flit 128] mc_rsp_last {*}[bus mc_rsp_id 7]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set half_span [expr {round($pins(east_span) * $dbu / 2)}]
set slots [track_slots $pins(east_layers) $pins(east_step) [expr {$middle - $half_span}] [expr {$middle + $half_span}]]
set east_x [expr {[$die xMax] / double($dbu) - $pin_length / 2}]
foreach name $east_names slot [spread_slots $slots [llength $east_names]] {
  lassign $slot y layer
  place_horizontal $name $layer $east_x [expr {$y / double($dbu)}]
}

# South edge: register port west of the clock at the centre, then resets, test and scan
set register_names [list cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write {*}[bus cfg_addr 8] \
  {*}[bus cfg_wdata 32] {*}[bus cfg_rdata 32]]
set test_names [list rst_n test_mode scan_en]
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend test_names "scan_in\[$bit\]"
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend test_names "scan_out\[$bit\]"
}

set layer [$tech findLayer $pins(south_layer)]
set columns [[$block findTrackGrid $layer] getGridX]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_column 0
foreach x $columns {
  if {abs($x - $centre) < abs([lindex $columns $clock_column] - $centre)} {
    set clock_column [lsearch -exact $columns $x]
  }
}
set south_y [expr {$pin_length / 2}]
place_vertical clk $pins(south_layer) [expr {[lindex $columns $clock_column] / double($dbu)}] $south_y
set column [expr {$clock_column - $pins(south_step) * [llength $register_names]}]
foreach name $register_names {
  place_vertical $name $pins(south_layer) [expr {[lindex $columns $column] / double($dbu)}] $south_y
  incr column $pins(south_step)
}
set column [expr {$clock_column + $pins(south_step)}]
foreach name $test_names {
  place_vertical $name $pins(south_layer) [expr {[lindex $columns $column] / double($dbu)}] $south_y
  incr column $pins(south_step)
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no place in the plan"
  }
}

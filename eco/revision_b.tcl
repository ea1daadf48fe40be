# Revision B on revision A's final database, up to an incremental global route
source flow/config.tcl
set stage_input $flow_dir/6_final.odb
set ::clock_tree_built 1
set started [clock seconds]

# Revision B's functional constraints in place of revision A's, read where open.tcl reads them
rename read_sdc read_sdc_flow
proc read_sdc {file} {
  read_sdc_flow [string map {func.sdc func_rev_b.sdc} $file]
}
source flow/corners.tcl
rename read_sdc {}
rename read_sdc_flow read_sdc
set_case_analysis 0 [get_ports scan_en]

set summary [open $reports/revision_b_summary.rpt w]
proc note {line} {
  puts $::summary $line
  puts "revision_b: $line"
}

# Snapshots: each instance's master, place and orientation, and each net's pins
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

# Instances that are new, resized or moved since a snapshot
proc changed_cells {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets that are new, lost or gained a pin, or reach a changed instance since the snapshots
proc changed_nets {cells_before nets_before} {
  set dirty {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set dirty $name $net
    }
  }
  foreach inst [changed_cells $cells_before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  return $dirty
}

# Legal places for the changed instances only: every other placed cell is locked meanwhile
# The changed cells keep a site free on each side. Packed into the free sites of group 2's port band,
# they took it from 50% to 80% of its area, more pins than the router could reach.
proc legalize {cells_before} {
  set free {}
  set names {}
  foreach inst [changed_cells $cells_before] {
    dict set free [$inst getName] 1
    lappend names [$inst getName]
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Other nets with wiring on M1 or M2 over or beside a changed cell, or a cell with a pin on a net to
# reroute. They are rerouted in the global route with the changed nets, so that their guides are
# drawn with the new cells' pins in place; the detailed route then routes every net from its guides.
proc covering_nets {cells dirty} {
  foreach net [dict values $dirty] {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  set grid 2000
  set margin 100
  set buckets {}
  foreach inst [lsort -unique $cells] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $grid}]} {$x <= $x1 / $grid} {incr x} {
      for {set y [expr {$y0 / $grid}]} {$y <= $y1 / $grid} {incr y} {
        dict lappend buckets $x,$y [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set layers {M1 M2}
  set covering {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $dirty [$net getName]]} continue
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set found 0
    while {!$found && [$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $layers} continue
        } elseif {[[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set x [expr {$x0 / $grid}]} {!$found && $x <= $x1 / $grid} {incr x} {
          for {set y [expr {$y0 / $grid}]} {!$found && $y <= $y1 / $grid} {incr y} {
            if {![dict exists $buckets $x,$y]} continue
            foreach cell [dict get $buckets $x,$y] {
              lassign $cell cx0 cy0 cx1 cy1
              if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                set found 1
                break
              }
            }
          }
        }
        if {$found} break
      }
    }
    if {$found} {
      dict set covering [$net getName] $net
    }
  }
  return $covering
}

# Old wires of the changed nets go. Each net is connected again inside the incremental round, which
# marks it for the global router whatever the edit was.
proc reroute {dirty} {
  set destroyed 0
  foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set bterm [lindex $bterms 0]
      $bterm disconnect
      $bterm connect $net
    } elseif {[llength [$net getITerms]]} {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $destroyed
}

proc overflow {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $count
}

proc electrical {label} {
  timing_reports revision_b_$label
  set channel [open $::reports/revision_b_${label}_electrical.rpt]
  set section ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^max (\S+)} $line -> section]} {
      set violations($section) 0
    } elseif {$section ne "" && [string match *VIOLATED* $line]} {
      incr violations($section)
    }
  }
  close $channel
  set counts {}
  foreach check {slew capacitance fanout} {
    lappend counts "$check [expr {[info exists violations($check)] ? $violations($check) : 0}]"
  }
  note "$label: violations of max [join $counts {, }]"
}

# Revision A as found
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set pins_before {}
foreach bterm [$block getBTerms] {
  dict set pins_before [$bterm getName] [pin_shapes $bterm]
}
set cells_before [cell_state]
set nets_before [net_state]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard_cells
  }
}
note "revision A: [dict size $cells_before] instances without fill, $standard_cells standard cells"

# Fill goes, so that the moved cells find room. finish.tcl fills the rows again after routing.
remove_fillers

# Pins: revision B's map, with every pin but group 0's where revision A put it
set ::pin_revision B
source flow/pins.tcl
set group [dict get $west_pins 0]
set moved_pins 0
set strays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set same [expr {[pin_shapes $bterm] eq [dict get $pins_before $name]}]
  if {[lsearch -exact $group $name] >= 0} {
    if {$same} {
      lappend strays "$name (not moved)"
    }
    incr moved_pins
  } elseif {!$same} {
    lappend strays $name
  }
}
if {[llength $strays]} {
  error "revision_b: pins out of place: [lrange $strays 0 9]"
}
note "pins: $moved_pins moved, [expr {[llength [$block getBTerms]] - $moved_pins}] exactly in place"

# Capacity as in global_route.tcl without the west band, which revision A held for these nets.
# The router starts from every net's guides. Without them the incremental round sees an empty grid,
# and the parasitics leave out every net it did not route.
set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $back(layer_adjustment)

# Pins whose preferred access point lies outside their net's guides. The detailed router can move an
# access point into the next gcell, and the incremental round then puts the pin there, off the old
# guides, and repair stops at RSZ-0074. The round reroutes a dirty net only when its pins changed
# gcell, so we take one such pin off its net before the round starts and connect it again inside.
proc off_guide_pins {} {
  set off {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] dx dy
        set covered 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x + $dx >= $x0 && $x + $dx < $x1 && $y + $dy >= $y0 && $y + $dy < $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          dict set off [$net getName] [list $iterm $net]
          break
        }
      }
      if {[dict exists $off [$net getName]]} break
    }
  }
  return $off
}
set off_guide [off_guide_pins]
foreach {name pin} $off_guide {
  [lindex $pin 0] disconnect
}
if {![grt::have_routes]} {
  error "revision_b: $stage_input has no global routes"
}
global_route -start_incremental
set off_names {}
foreach {name pin} $off_guide {
  lassign $pin iterm net
  $iterm connect $net
  lappend off_names "$name ([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
}
note "guides: [dict size $off_guide] nets with a pin off their guides, rerouted in the first round: $off_names"

# Each pin moves about 124 um north, two thirds of the core. The port registers stay on their
# clock leaves and scan chains, since moving them would stretch their paths into the satellites,
# which have a whole cycle of logic, while a port path has only a buffer and a wire against its
# 671 ps. The cell that each port meets goes to its pin, whether the port buffer or the hold delay
# cell that hold repair put in front of it, and a port that meets logic gets a new port buffer
# there. A BUFx4f then drives the long wire: a BUFx2 or an x1 gate on 124 um read up to 584 ps of
# slew at SS, against 320.
set db [ord::get_db]
set buffer_master [$db findMaster $place(port_buffer)]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]

# An input's repeater goes 20 um east of its port cell, past the port band. Placed beside the port
# cells, the repeaters and the hold cells took the band to 80-92% of its area, and every marker that
# the router left in runs 18 and 19 stood there (x 2.5-17.5 um, y 133-152 um).
set repeater_offset [expr {round(20.0 * $dbu)}]
set row [expr {round($floorplan(row_height) * $dbu)}]
proc port_cell {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# A new buffer on net that takes over the given loads
proc add_buffer {master name net loads x y} {
  set load_net [odb::dbNet_create $::block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $load_net
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set span_limit [expr {round(100.0 * $dbu)}]
set midway 0
set port_buffers_added 0
set cells_moved 0
set index 0
foreach name $group {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {![llength [$net getITerms]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set box [$bterm getBBox]
  set x [$core xMin]
  set y [expr {[$box yCenter] - $row / 2}]
  incr index

  # Port cell at the pin. A new port buffer leaves the port on its own net, and an output's driver
  # and inner loads move to a new one.
  set cell [port_cell $net]
  if {$cell eq "NULL"} {
    if {$input} {
      set cell [add_buffer $buffer_master revision_b_port_buffer_$index $net [$net getITerms] $x $y]
    } else {
      set inner [odb::dbNet_create $block revision_b_port_inner_$index]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      set cell [odb::dbInst_create $block $buffer_master revision_b_port_buffer_$index]
      [$cell findITerm A] connect $inner
      [$cell findITerm Y] connect $net
    }
    incr port_buffers_added
  } else {
    incr cells_moved
  }
  $cell setOrient R0
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Repeater on the long wire: beside the port cell for an input, beside the driver for an output
  if {$input} {
    set far [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$far getITerms] {
      if {[$iterm getInst] ne $cell} {
        lappend loads $iterm
      }
    }
    set repeater [add_buffer $repeater_master revision_b_repeater_$index $far $loads [expr {$x + $repeater_offset}] $y]
    set end_x 0
    set end_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      set end_x [expr {$end_x + $load_x / double([llength $loads])}]
      set end_y [expr {$end_y + $load_y / double([llength $loads])}]
    }
  } else {
    set far [[$cell findITerm A] getNet]
    set driver NULL
    foreach iterm [$far getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "revision_b: no driver on [$far getName]"
    }
    lassign [$driver getLocation] driver_x driver_y
    set repeater [add_buffer $repeater_master revision_b_repeater_$index $far [list [$cell findITerm A]] $driver_x $driver_y]
    set end_x $x
    set end_y $y
  }

  # A second repeater halfway along a span longer than the limit. One BUFx4f on the whole span left
  # 328 ps on 187 um of routed wire to a port cell, and its neighbours stood at 290 to 313 ps.
  lassign [$repeater getLocation] start_x start_y
  if {abs($end_x - $start_x) + abs($end_y - $start_y) > $span_limit} {
    set span [[$repeater findITerm Y] getNet]
    set loads {}
    foreach iterm [$span getITerms] {
      if {[$iterm getInst] ne $repeater} {
        lappend loads $iterm
      }
    }
    add_buffer $repeater_master revision_b_midway_$index $span $loads \
      [expr {round(($start_x + $end_x) / 2.0)}] [expr {round(($start_y + $end_y) / 2.0)}]
    incr midway
  }
}
global_connect
note "port cells: $cells_moved moved to their pins, $port_buffers_added port buffers added, $index repeaters, $midway halfway"

legalize $cells_before
set dirty [changed_nets $cells_before $nets_before]

# Group 0's pins now lie between group 2's, on tracks that group 2's pin wires took in revision A,
# and group 0's port cells and repeaters join group 2's in the north third's port band. Every other
# net with wiring in that band, up to 15 um from the edge, is rerouted in the global route with the
# changed nets, so that the band's capacity is shared out again among all of them.
set strip_east [expr {round(15.0 * $dbu)}]
set strip_south [[$block getDieArea] yMax]
foreach name $group {
  set strip_south [expr {min($strip_south, [[[$block findBTerm $name] getBBox] yMin])}]
}
proc in_strip {net east south} {
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box xMin] < $east && [$box yMax] > $south} {
        return 1
      }
    }
  }
  return 0
}
set strip_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $dirty [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $strip_east && [$box yMax] > $strip_south} {
      if {[in_strip $net $strip_east $strip_south]} {
        dict set dirty [$net getName] $net
        incr strip_nets
      }
      break
    }
  }
}
note "port band: $strip_nets nets with wiring in the north third's port band"
set covering [covering_nets [changed_cells $cells_before] $dirty]
set dirty [dict merge $dirty $covering]
note "covering: [dict size $covering] nets with wiring on M1 or M2 over or beside a cell to reach"
set destroyed [reroute $dirty]
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/revision_b_congestion_ports.rpt
note "ports: [dict size $dirty] nets rerouted ($destroyed wires destroyed), overflow markers [overflow $reports/revision_b_congestion_ports.rpt]"

estimate_parasitics -global_routing
timing_summary $summary ports
electrical ports

# Repair on global-route parasitics, setup with the flow's margin for extraction. Buffer removal,
# pin swaps and cloning are left out, because each rewires cells that otherwise stay as they are.
set cells_repair [cell_state]
set nets_repair [net_state]
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin $back(grt_setup_margin_ps) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_size_down -verbose
global_connect

global_route -start_incremental
legalize $cells_repair
set dirty [changed_nets $cells_repair $nets_repair]
set covering [covering_nets [changed_cells $cells_repair] $dirty]
set dirty [dict merge $dirty $covering]
note "repair covering: [dict size $covering] nets with wiring on M1 or M2 over or beside a cell to reach"
set destroyed [reroute $dirty]
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/revision_b_congestion_repair.rpt
set markers [overflow $reports/revision_b_congestion_repair.rpt]
note "repair: [llength [changed_cells $cells_repair]] instances changed, [dict size $dirty] nets rerouted ($destroyed wires destroyed), overflow markers $markers"
check_placement -verbose

# Changed instances against revision A, exactly, and a list of them with their masters and places
set added 0
set moved 0
set resized 0
set displacement 0
set channel [open $reports/revision_b_changes.txt w]
foreach inst [changed_cells $cells_before] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    puts $channel [list added $name {} $now]
    incr added
    continue
  }
  puts $channel [list changed $name [dict get $cells_before $name] $now]
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {$displacement + abs($new_x - $x) + abs($new_y - $y)}]
  }
}
close $channel

# Sign-off's frozen placement, excepting the cells that moved. The fill is not listed: sign-off's
# frozen check names an exception that matches no change as a failure, and found none for FILLER*.
set frozen [open $flow_dir/revision_b_frozen.toml w]
puts $frozen "# Written by eco/revision_b.tcl: revision B's frozen table, with the start cells that it moves"
puts $frozen "\[frozen\]"
puts $frozen "start = \"build/flow/6_final.odb\""
puts $frozen "keep = \[\"logic\", \"clock_tree\", \"outline\", \"placement\"\]"
puts $frozen "reason = \"group 0's port cells move to their pins in the north third, and repair moves a\
  few cells that it resizes\""
puts $frozen "except = \["
foreach inst [changed_cells $cells_before] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne
      [list [$inst getLocation] [$inst getOrient]]} {
    puts $frozen "  \"$name\","
  }
}
puts $frozen "\]"
close $frozen
set changed [llength [changed_cells $cells_before]]
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note [format "instances: %d added, %d moved (%.0f um in all), %d resized, %d removed; %d changed of %d standard cells (%.2f%%, limit 4%%)" \
  $added $moved [expr {$displacement / double($dbu)}] $resized $removed \
  $changed $standard_cells [expr {100.0 * $changed / $standard_cells}]]

# Every changed cell on the supplies
foreach inst [changed_cells $cells_before] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "revision_b: [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
    }
  }
}

# Timing at revision B's budgets on global-route parasitics, functional mode
estimate_parasitics -global_routing
timing_summary $summary func
electrical func

# Worst paths from and to the moved ports and the east ports, whose budgets changed
foreach label {west_group_0 east} ports [list [get_ports $group] [get_ports mc_*]] {
  foreach side {max min} scene {ss ff} {
    set worst {}
    foreach direction {-from -to} {
      set ends [find_timing_paths -path_delay $side -scenes $scene $direction $ports -group_path_count 1]
      if {[llength $ends]} {
        lappend worst [sta::time_sta_ui [[lindex $ends 0] slack]]
      }
    }
    note [format "%s %s %s worst slack %.1f ps" $label $side $scene [tcl::mathfunc::min {*}$worst]]
  }
}

puts $summary [cell_summary]
note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $summary

# This session never extracts, because extraction rewrites every wire of the database that it
# holds (Routing runs, "ECO on run 11").
write_db $flow_dir/revision_b.odb
if {$markers} {
  error "revision_b: $markers overflow markers at global route"
}
if {$changed > 0.04 * $standard_cells || $removed} {
  error "revision_b: $changed instances changed and $removed removed, against 4% of $standard_cells"
}

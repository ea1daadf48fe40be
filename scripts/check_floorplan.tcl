# Floorplan and scan targets on the flow's settings, the floorplan and the placed design

# Inputs, which CHECK_CONFIG, CHECK_FLOORPLAN and CHECK_PLACED can replace
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.tcl"}]
source $config
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$flow_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$flow_dir/3_place.odb"}]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "fail: $message"
    incr ::failures
  }
}

# Settings
check {abs($floorplan(utilization) - 0.46) < 0.001} "starting utilization setting $floorplan(utilization) is 0.46"
check {$floorplan(aspect) == 1.5} "aspect setting $floorplan(aspect) is 1.5"
check {abs($floorplan(margin_y) - 1.5 * $floorplan(margin_x)) < 1e-9} \
  "margins $floorplan(margin_x) and $floorplan(margin_y) are in the outline's proportion"
check {$routing(max_layer) eq "M7"} "top signal layer setting $routing(max_layer) is M7"
check {$routing(clock_min_layer) in {M2 M3 M4 M5 M6 M7} && $routing(min_layer) in {M1 M2}} \
  "signal layers from $routing(min_layer) and clock layers from $routing(clock_min_layer) lie within M1 to M7"
check {$macros(halo) >= 1.0} "SRAM keep-out setting $macros(halo) um is at least 1 um"
check {[llength $pins(west_layers)] && [llength [lsearch -all -not -regexp $pins(west_layers) {^M[246]$}]] == 0} \
  "west pin layers $pins(west_layers) are horizontal layers below M7"

# Outline and starting utilization, on the floorplan
proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set block [load $floorplan_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
check {2 * [$die dy] == 3 * [$die dx]} \
  [format "die %.3f x %.3f um is 1.5 times as tall as wide" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set left [expr {[$core xMin] - [$die xMin]}]
set right [expr {[$die xMax] - [$core xMax]}]
set bottom [expr {[$core yMin] - [$die yMin]}]
set top [expr {[$die yMax] - [$core yMax]}]
check {$left == $right && $bottom == $top && 2 * $bottom == 3 * $left} \
  "core margins $left, $right, $bottom, $top (dbu) are equal on opposite sides and 1.5 times wider at south and north"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check {abs($utilization - 0.46) <= 0.005} \
  [format "starting utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2) is 46%% within 0.5" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# Placed design
set block [load $placed_db]
set tech [[$block getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set third [expr {[$core dy] / 3.0}]

# SRAMs: a mirrored SRAM and an unmirrored one face each other across a channel in each queue,
# and each backbone's tile sits level with its third in the centre column
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
check {[llength $srams] == 12} "[llength $srams] SRAMs placed"
set halo [expr {round($macros(halo) * $dbu)}]
set channel [expr {round($macros(channel) * $dbu)}]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation eq "MY"} {
    set partner ""
    foreach other $srams {
      set other_box [$other getBBox]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
          abs([$other_box xMin] - [$box xMax] - $channel) <= 2 * 54} {
        set partner [$other getName]
      }
    }
    check {$partner ne ""} "$name is MY and faces an R0 SRAM across its channel"
  } else {
    check {$orientation eq "R0"} "$name orientation $orientation is MY or R0"
  }
  if {[regexp {g_backbone\\?\[(\d+)\\?\]} $name -> backbone]} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set low [expr {[$core yMin] + $backbone * $third}]
    check {$middle > $low && $middle < $low + $third} "$name sits level with third $backbone"
  } else {
    check 0 "$name belongs to no backbone"
  }
}
set orientations {}
foreach inst $srams {
  dict incr orientations [$inst getOrient]
}
check {[llength $srams] == 2 * [dict get [dict merge {MY 0} $orientations] MY] &&
  [dict get [dict merge {R0 0} $orientations] R0] == [dict get [dict merge {MY 0} $orientations] MY]} \
  "SRAM orientations $orientations: half MY, half R0"
set xs {}
foreach inst $srams {
  lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
if {[llength $xs]} {
  set column_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  check {abs($column_middle - $core_middle) <= 0.5 * $dbu} "the SRAM column is centred on the core"
}

# Keep-outs: no row and no standard cell within the halo of an SRAM
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set cell [$inst getBBox]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$sram getName]"
      }
    }
  }
}
check {$intruders == 0} "$intruders standard cells in the SRAM keep-outs"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr rows_inside
    }
  }
}
check {$rows_inside == 0} "$rows_inside rows reach into the SRAM keep-outs"

# Pins: side, third and order
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_failures 0
for {set group 0} {$group < 3} {incr group} {
  set names {}
  for {set port [expr {4 * $group}]} {$port < 4 * $group + 4} {incr port} {
    lappend names req${port}_valid req${port}_ready {*}[bus req${port}_flit 128]
  }
  lappend names rsp${group}_valid rsp${group}_ready {*}[bus rsp${group}_flit 128] rsp${group}_last {*}[bus rsp${group}_id 5]
  set low [expr {[$core yMin] + $group * $third}]
  set previous -1
  set places {}
  foreach name $names {
    lassign [pin_place $name] x y layer
    if {$x eq "" || $x > [$die xMin] + $dbu || $y < $low || $y > $low + $third || $y < $previous ||
        $layer ni $pins(west_layers)} {
      if {[incr west_failures] <= 5} {
        puts "  $name at ($x, $y) on $layer is out of group $group's place"
      }
    }
    set previous $y
    lappend places [list $y $layer]
  }
  dict set west_places $group $places
}
check {$west_failures == 0} "west pins by group in thirds, south to north, in port order ($west_failures misplaced)"

# Revision B room: a free track between each two neighbouring group 2 pins
set taken {}
foreach spot [dict get $west_places 2] {
  dict set taken $spot 1
}
set tracks {}
foreach name $pins(west_layers) {
  foreach y [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
    lappend tracks [list $y $name]
  }
}
set tracks [lsort -integer -index 0 $tracks]
set places [dict get $west_places 2]
set crowded 0
set next 0
for {set index 0} {$index < [llength $places] - 1} {incr index} {
  set low [lindex $places $index 0]
  set high [lindex $places [expr {$index + 1}] 0]
  set free 0
  while {$next < [llength $tracks] && [lindex $tracks $next 0] < $low} {
    incr next
  }
  for {set probe $next} {$probe < [llength $tracks] && [lindex $tracks $probe 0] <= $high} {incr probe} {
    if {![dict exists $taken [lindex $tracks $probe]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    incr crowded
  }
}
check {$crowded == 0} "north third leaves a free slot after each group 2 pin for revision B ($crowded without)"

set east_failures 0
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set span [expr {$pins(east_span) * $dbu / 2.0}]
foreach name [list mc_req_valid {*}[bus mc_req_flit 128] mc_req_last mc_req_credit \
    mc_rsp_valid mc_rsp_ready {*}[bus mc_rsp_flit 128] mc_rsp_last {*}[bus mc_rsp_id 7]] {
  lassign [pin_place $name] x y layer
  if {$x eq "" || $x < [$die xMax] - $dbu || abs($y - $middle) > $span || $layer ni $pins(east_layers)} {
    if {[incr east_failures] <= 5} {
      puts "  $name at ($x, $y) on $layer is not on the east edge at mid-height"
    }
  }
}
check {$east_failures == 0} "memory controller pins on the east edge at mid-height ($east_failures misplaced)"

lassign [pin_place clk] clock_x clock_y
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
check {$clock_x ne "" && $clock_y < [$die yMin] + $dbu && abs($clock_x - $centre) <= 0.1 * $dbu} "clk at the south edge centre"
set south_failures 0
foreach name [list cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write {*}[bus cfg_addr 8] {*}[bus cfg_wdata 32] {*}[bus cfg_rdata 32]] {
  lassign [pin_place $name] x y
  if {$x eq "" || $y > [$die yMin] + $dbu || $x >= $clock_x} {
    incr south_failures
  }
}
foreach name [list rst_n test_mode scan_en {*}[bus scan_in 16] {*}[bus scan_out 16]] {
  lassign [pin_place $name] x y
  if {$x eq "" || $y > [$die yMin] + $dbu || $x <= $clock_x} {
    incr south_failures
  }
}
check {$south_failures == 0} "register port west and test pins east of clk on the south edge ($south_failures misplaced)"

# Layers: every pin and supply wire on M7 or below, the supply pins on M7
set top [[$tech findLayer $routing(max_layer)] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "$high_pins pin shapes above $routing(max_layer)"
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {[dict keys $layers] eq "M7"} "$net pins on [dict keys $layers], for the top level's M8"
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        check 0 "$net has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains, traced from scan_in through SI and QN
proc clock_root {inst} {
  set term [$inst findITerm CLK]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set term [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return ""
}

proc data_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Scan inputs that a net reaches, through the buffers that repair put on it
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
set lengths {}
set chain 0
foreach {clock count} $scan(chains) {
  for {set i 0} {$i < $count} {incr i; incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set broken ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] > 1} {
        set broken "and forks at [$net getName]"
        break
      }
      if {![llength $loads]} break
      set next [lindex $loads 0]
      if {![string match SDFH* [[$next getMaster] getName]]} {
        set broken "and meets [$next getName], no scan flop"
        break
      }
      dict set domains [clock_root $next] 1
      set last $next
      incr length
      if {$length > $scan_flops} {
        set broken "and loops"
        break
      }
      set net [[$next findITerm QN] getNet]
    }
    set out [data_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    check {$broken eq "" && $length > 0 && $out eq $last} \
      "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops $broken"
    check {[dict keys $domains] eq $clock} "chain $chain is on $clock alone ([dict keys $domains])"
    if {$last ne ""} {
      set source [data_source [[$last findITerm D] getNet]]
      set first_stage [expr {$source ne "" && [string match SDFH* [[$source getMaster] getName]] && [clock_root $source] ne $clock}]
      check {!$first_stage} "chain $chain does not end on a synchronizer's first stage"
    }
    dict lappend lengths $clock $length
    incr on_chains $length
  }
}
check {$on_chains == $scan_flops} "$on_chains of $scan_flops scan flops on the chains"
dict for {clock counted} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted]}]
  check {$spread <= 1} "chains on $clock balanced ($counted)"
}
set plain {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr synchronizer_flops
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
check {![llength $plain]} \
  "the $synchronizer_flops reset synchronizer flops are the only flops off the chains ([llength $plain] others: [lrange $plain 0 2])"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]

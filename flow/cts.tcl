# Clock trees, timing repair at both corners and legal placement
source flow/config.tcl
set stage_input $flow_dir/3_place.odb
source flow/corners.tcl

# Clock wires on M5, which has 19 ohm/um against the platform's estimate of 51
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree, so that the builder does not give them a macro tree of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macros(master)} continue
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk"

clock_tree_synthesis -root_buf $back(tree_buffer) -buf_list [list $back(tree_buffer)] \
  -sink_clustering_enable -repair_clock_nets

# Leaves of the register tree: tree buffers whose nets drive flops and reach clk through buffers only
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [reaches_port $net clk]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
puts "cts: [llength $leaves] leaf nets on clk"

# Each SRAM's rclk and wclk (25 fF each) on a tree buffer of their own, fed from the net that drives
# the nearest leaf. Hung on the leaf itself in run 11, they slowed twelve leaves to 98 ps of clock
# slew at TT and put 30 ps of wire between leaf and SRAM, which cost hold on the write data.
set sram_cells {}
foreach cell [get_cells -filter "ref_name == $macros(master)"] {
  dict set sram_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set sram_buffers 0
foreach {read_pin write_pin} $sram_clock_pins {
  set box [$write_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[[driver_of $best] getInst] findITerm A] getNet]
  $read_pin connect $feed
  $write_pin connect $feed
  set sram [[$write_pin getInst] getName]
  set outline [[$write_pin getInst] getBBox]
  set offset [expr {$macros(halo) + 1.0}]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set buffer_x [expr {double([$outline xMin]) / $dbu - $offset}]
  } else {
    set buffer_x [expr {double([$outline xMax]) / $dbu + $offset}]
  }
  set location [list $buffer_x [expr {double($pin_y) / $dbu}]]
  set load_pins [get_pins -of_objects [dict get $sram_cells $sram] -filter "lib_pin_name =~ ?clk"]
  insert_buffer -buffer_cell $back(tree_buffer) -load_pins $load_pins \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock_net
  if {[[$write_pin getNet] getITermCount] != 3} {
    error "cts: no clock buffer ahead of $sram"
  }
  incr sram_buffers
  puts [format "cts: %s clocked from %s, its leaf %.1f um away" $sram [$feed getName] \
    [expr {$best_distance / 1000.0}]]
}
puts "cts: $sram_buffers SRAM clock buffers"

# Port budgets from the mean arrival of the built tree. scan_en stays held from here on: its cfg_clk
# input delay now counts the reference register's latency inside a bound that ignores latency, so
# 8,000 scan enable pins missed by up to 370 ps that no mode times. Shift is judged in its own mode.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Clock gates on clk. The builder balances a gate's own subtree only roughly, and the registers behind
# the gates came out 26 ps ahead of the others at the slow corner on average, those behind the backbone's
# mark gates 60 ps. Delay buffers go ahead of each early gate, one a round, until its registers are
# within half a buffer of the free registers' mean.
proc clock_gate_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  dict set gate_pins [sta::sta_to_db_inst $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set flops {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  set gate [clock_gate_of $iterm]
  set root [expr {$gate eq "" ? [$iterm getNet] : [[$gate findITerm CLK] getNet]}]
  if {[reaches_port $root clk]} {
    lappend flops [list $gate $pin]
  }
}

set dbu [$block getDbUnitsPerMicron]
set delay_buffer BUFx2_ASAP7_75t_L
set delay_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set free {}
  set gated {}
  foreach flop $flops {
    lassign $flop gate pin
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq ""} {
      lappend free $arrival
    } else {
      dict lappend gated $gate $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set inserted 0
  dict for {gate arrivals} $gated {
    set early [expr {$free_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$early < 12.0} continue
    set clock_pin [dict get $gate_pins $gate]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_gate_delay -net_name clock_gate_delay_net
    incr inserted
  }
  puts [format "cts: round %d, free registers' mean %.1f ps, %d gates delayed" $round $free_mean $inserted]
  incr delay_buffers $inserted
  if {!$inserted} break
  estimate_parasitics -placement
}

detailed_placement
write_db $flow_dir/4_1_tree.odb

estimate_parasitics -placement
set summary [open $reports/4_cts_summary.rpt w]
timing_summary $summary tree
report_clock_skew -digits 1 > $reports/4_cts_skew_before_repair.rpt

# Setup and hold at both corners. An input register's hold is timed from the mean-arrival register's
# early clock to its own late one, with no credit for their shared tree, so every one of them needs
# about 50 ps of delay at the fast corner.
repair_timing -setup_margin $back(cts_setup_margin_ps) -hold_margin $back(hold_margin_ps) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
timing_summary $summary repair
timing_reports 4_cts
puts $summary [cell_summary]
close $summary
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt

write_db $flow_dir/4_cts.odb

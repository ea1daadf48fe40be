# Clock insertion delay, skew and port register arrivals at the slow and fast corners
source flow/config.tcl
set back_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$back_dir/4_cts.odb"}]
set reports [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$back_dir/reports"}]
file mkdir $reports
set failures 0

proc fail {message} {
  puts "clock: FAIL $message"
  incr ::failures
}

if {![file exists $stage_input]} {
  fail "no database $stage_input"
  exit 1
}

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

# Functional mode as sign-off times it, with scan_en held again
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

# Extracted parasitics once the design is routed, else estimates with clock wires on M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $reports/clock_report.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Rising-edge arrival at a clock pin, midway between early and late, as {clock {scene ps}}
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $clock $scene $side]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "max"} {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {key time} $found {
    lassign $key clock scene side
    if {$side ne "max" || ![dict exists $found [list $clock $scene min]]} continue
    dict set result $clock $scene [expr {($time + [dict get $found [list $clock $scene min]]) / 2.0}]
  }
  return $result
}

# Register clock pins by clock, SRAMs apart
sta::worst_slack -max
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  dict for {clock scenes} [arrivals $pin] {
    if {[$master isBlock]} {
      dict set macro_pins $clock [get_full_name $pin] $scenes
    } else {
      dict set sinks $clock [get_full_name $pin] $scenes
    }
  }
}

# Port registers: endpoints of every timed input, startpoints of every output
set clock_ports [get_ports -quiet [list clk cfg_clk]]
set port_registers {}
foreach port [get_ports *] {
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled]
  } elseif {$direction eq "output"} {
    set cells [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled]
  } else {
    continue
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[llength [get_pins -quiet $name/CLK]]} {
      dict lappend port_registers $name/CLK [get_full_name $port]
    }
  }
}
if {![dict size $port_registers]} {
  fail "no port register found"
}

# No clock gate between a port register and its clock port, traced up the tree through each driver's
# clock or data input
proc clock_gate_above {pin_name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sinks behind a clock gate, for their mean offset
set behind_gate {}
dict for {clock clock_sinks} $sinks {
  foreach pin [dict keys $clock_sinks] {
    if {[clock_gate_above $pin] ne ""} {
      dict set behind_gate $pin 1
    }
  }
}

set gated 0
dict for {pin ports} $port_registers {
  set gate [clock_gate_above $pin]
  if {$gate ne ""} {
    fail "$pin is behind the clock gate $gate ([lrange $ports 0 3])"
    incr gated
  }
}

set summary [open $reports/clock.rpt w]
set detail [open $reports/clock_ports.rpt w]
puts $summary "database $stage_input, parasitics [expr {$routed ? "extracted" : "estimated"}]"
puts $summary [format "%-8s %-3s %6s %9s %9s %9s %9s %9s %9s %6s %13s" clock corner sinks "min ps" "mean ps" "max ps" \
  "skew ps" "gated ps" "ports ps" bound "sram ps"]
puts $detail [format "%-8s %-3s %9s %-70s %s" clock corner "off ps" register ports]

foreach clock {clk cfg_clk} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register through a built tree"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.05 * $period, 30.0)}]
  foreach scene {ss ff} {
    set times {}
    dict for {pin scenes} [dict get $sinks $clock] {
      if {[dict exists $scenes $scene]} {
        lappend times [dict get $scenes $scene]
      }
    }
    if {![llength $times]} {
      fail "$clock has no arrival at $scene"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set gated_times {}
    dict for {pin scenes} [dict get $sinks $clock] {
      if {[dict exists $scenes $scene] && [dict exists $behind_gate $pin]} {
        lappend gated_times [dict get $scenes $scene]
      }
    }
    set gated_offset "-"
    if {[llength $gated_times]} {
      set gated_offset [format "%+.1f" [expr {[tcl::mathop::+ {*}$gated_times] / [llength $gated_times] - $mean}]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    foreach pin [lsort [dict keys $port_registers]] {
      if {![dict exists $sinks $clock $pin $scene]} continue
      set off [expr {[dict get $sinks $clock $pin $scene] - $mean}]
      incr counted
      puts $detail [format "%-8s %-3s %9.1f %-70s %s" $clock $scene $off $pin \
        [lrange [dict get $port_registers $pin] 0 2]]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin $pin
      }
      if {abs($off) > $bound} {
        incr over
      }
    }
    set sram "-"
    if {[dict exists $macro_pins $clock]} {
      set offsets {}
      dict for {pin scenes} [dict get $macro_pins $clock] {
        lappend offsets [expr {[dict get $scenes $scene] - $mean}]
      }
      set sram [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts $summary [format "%-8s %-3s %6d %9.1f %9.1f %9.1f %9.1f %9s %+9.1f %6.1f %13s" $clock $scene [llength $times] \
      $low $mean $high [expr {$high - $low}] $gated_offset $worst $bound $sram]
    if {$over} {
      fail [format "%s at %s: %d of %d port registers beyond %.1f ps of the mean, worst %s at %+.1f ps" \
        $clock $scene $over $counted $bound $worst_pin $worst]
    }
  }
}
puts $summary "port registers [dict size $port_registers], behind a clock gate $gated"
close $summary
close $detail
puts [exec cat $reports/clock.rpt]

if {$failures} {
  puts "clock: $failures failures"
  exit 1
}
puts "clock: every port register within the bound"

# CI checks on the globally placed design in one mode (CHECK_MODE, CHECK_ODB and CHECK_SDC)
source flow/config.tcl
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/3_1_global.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set failures 0

proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libs LVT SS] [corner_libs SLVT SS] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing: every pattern of every object query in the SDC must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [COMMAND_unchecked -quiet {*}$flags $pattern]]} {
        fail "$::sdc: COMMAND $pattern matches nothing"
      }
    }
    return [COMMAND_unchecked {*}$args]
  }]
}
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::${command}_unchecked ::$command
}

# Unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
set text [with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }]
if {[regexp {(\d+) unconstrained endpoint} $report -> count]} {
  fail "$mode: $count unconstrained endpoints"
  puts $report
} else {
  puts "ci: $mode: no unconstrained endpoint"
}

# SRAMs: placed and fixed, inside the core, clear of each other, with their M4 pins on the M4 tracks
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name has $off_track pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
puts "ci: [llength $placed_macros] macros checked"

# Supplies: every supply pin on VDD or VSS, and each net's grid in one piece. Cells are not on their
# rows yet after global placement, so the grid check leaves them to the pin check above it.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr open] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "ci: $mode: $failures failures"
  exit 1
}
puts "ci: $mode: all checks passed"

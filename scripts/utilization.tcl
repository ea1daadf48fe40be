#!/bin/sh
# Utilization of a database against its stage's bound. Usage: scripts/utilization.tcl DATABASE [-stage place]
# OpenROAD passes no arguments to a script, so the shell line below hands them over in CHECK_ARGS. \
exec env CHECK_ARGS="$*" openroad -exit -no_init -threads 1 "$0"

# Lowest and highest utilization by stage. Placement stays near the 46% that sized the core, and the
# tree, hold buffers and repair may add up to 14 points by the final database. The floorplan's starting
# utilization is held by check_floorplan.tcl.
set bounds {
  place {0.44 0.48}
  final {0.44 0.60}
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database ""
set stage place
while {[llength $arguments]} {
  set arguments [lassign $arguments word]
  if {$word eq "-stage"} {
    set arguments [lassign $arguments stage]
  } elseif {$database eq ""} {
    set database $word
  } else {
    puts "utilization: FAIL: unknown argument $word"
    exit 1
  }
}
if {![dict exists $bounds $stage]} {
  puts "utilization: FAIL: no bound for stage '$stage' (known: [dict keys $bounds])"
  exit 1
}
if {$database eq "" || ![file exists $database]} {
  puts "utilization: FAIL: no database '$database'"
  exit 1
}
lassign [dict get $bounds $stage] low high

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells (scan flops, repair buffers and ties included, taps not) and SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area <= 0} {
  puts "utilization: FAIL: no core or no standard cells in $database"
  exit 1
}

set utilization [expr {($cell_area + $sram_area) / $core_area}]
puts [format "utilization: %.2f%% at %s (cells %.1f um2, SRAMs %.1f um2, core %.1f um2), bounds %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] $stage $cell_area $sram_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"

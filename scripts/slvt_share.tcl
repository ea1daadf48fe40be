#!/bin/sh
# Share of SLVT cells among the standard cells of a database. Usage: scripts/slvt_share.tcl DATABASE [-limit PERCENT]
# OpenROAD passes no arguments to a script, so the shell line below hands them over in CHECK_ARGS. \
exec env CHECK_ARGS="$*" openroad -exit -no_init -threads 1 "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database ""
set limit 35.0
while {[llength $arguments]} {
  set arguments [lassign $arguments word]
  if {$word eq "-limit"} {
    set arguments [lassign $arguments limit]
  } elseif {$database eq ""} {
    set database $word
  } else {
    puts "slvt_share: FAIL: unknown argument $word"
    exit 1
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "slvt_share: FAIL: no database '$database'"
  exit 1
}
if {![string is double -strict $limit]} {
  puts "slvt_share: FAIL: limit '$limit' is not a number"
  exit 1
}

read_db $database

# Standard cells, physical-only cells aside
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  set size [expr {[$master getWidth] * double([$master getHeight])}]
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {$cells == 0} {
  puts "slvt_share: FAIL: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT (%.2f%%, %.2f%% of their area), limit %s%%" \
  $slvt $cells $share [expr {100.0 * $slvt_area / $area}] $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"

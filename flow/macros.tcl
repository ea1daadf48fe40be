# SRAM placement in three backbone tiles down the centre column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs by backbone, from the netlist names
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macros(master)} continue
  if {![regexp {g_backbone\\?\[(\d+)\\?\]} [$inst getName] -> backbone]} {
    error "macros: [$inst getName] belongs to no backbone"
  }
  dict lappend tiles $backbone [$inst getName]
}
puts "macros: [llength [concat {*}[dict values $tiles]]] SRAMs in [dict size $tiles] backbones"

set master [[ord::get_db] findMaster $macros(master)]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Tile width: two queues of two SRAMs and a channel, back to back
set tile_width [expr {4 * $width + 2 * $macros(channel) + $macros(back_gap)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set third [expr {[$core dy] / 3.0 / $dbu}]
set tile_left [expr {[$core xMin] / double($dbu) + ([$core dx] / double($dbu) - $tile_width) / 2}]

# Lower left corners on the site grid in x, and on the M4 tracks in y so that the pins are on track
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# A tile holds its two link queues side by side, and a queue's two SRAMs face each other across a
# channel that holds the queue's logic. Every fakeregfile_64x64 pin is on its left edge in M4, so the
# left SRAM is mirrored (MY) and the right one is not (R0).
set queue_x [list 0.0 [expr {2 * $width + $macros(channel) + $macros(back_gap)}]]
dict for {backbone names} $tiles {
  if {[llength $names] != 4} {
    error "macros: backbone $backbone has [llength $names] SRAMs, not 4"
  }
  set y [snap [expr {$core_bottom + ($backbone + 0.5) * $third - $height / 2}] 0.0 0.048]
  set names [lsort -dictionary $names]
  foreach queue {0 1} {
    set left [lindex $names [expr {2 * $queue}]]
    set right [lindex $names [expr {2 * $queue + 1}]]
    set x [snap [expr {$tile_left + [lindex $queue_x $queue]}] $core_left $floorplan(site_width)]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x [snap [expr {$x + $width + $macros(channel)}] $core_left $floorplan(site_width)]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(master)} {
    $inst setPlacementStatus FIRM
  }
}

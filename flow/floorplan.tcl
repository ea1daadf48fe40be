# Floorplan: scan flops, outline, pins, SRAMs, taps and power grid
source flow/config.tcl
set stage_input $flow_dir/1_synth.odb
source flow/open.tcl
source flow/scan.tcl

# Synthesis buffers out: placement repair buffers by distance instead
remove_buffers

# Scan flops first, so that the outline and every later timing count them
scan_replace

# Outline at the planned utilization. The core grows in units of the fewest sites and rows whose
# sides stand in the outline's proportion (10 sites by 3 rows for 1.5), and margins in the same
# proportion keep the die at that ratio too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set unit_sites 0
for {set sites 1} {$sites <= 100 && !$unit_sites} {incr sites} {
  set rows [expr {$floorplan(aspect) * $sites * $floorplan(site_width) / $floorplan(row_height)}]
  if {abs($rows - round($rows)) < 1e-6} {
    set unit_sites $sites
    set unit_rows [expr {round($rows)}]
  }
}
if {!$unit_sites} {
  error "floorplan: no whole number of sites and rows gives the aspect $floorplan(aspect)"
}
set unit_width [expr {$unit_sites * $floorplan(site_width)}]
set unit_height [expr {$unit_rows * $floorplan(row_height)}]
if {$floorplan(core_width) eq ""} {
  set units [expr {round(sqrt(($cell_area + $macro_area) / $floorplan(utilization) / $unit_width / $unit_height))}]
} else {
  set units [expr {round($floorplan(core_width) / $unit_width)}]
}
set core_width [expr {$units * $unit_width}]
set core_height [expr {$units * $unit_height}]
set die_width [expr {$core_width + 2 * $floorplan(margin_x)}]
set die_height [expr {$core_height + 2 * $floorplan(margin_y)}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan(margin_x) $floorplan(margin_y) \
    [expr {$floorplan(margin_x) + $core_width}] [expr {$floorplan(margin_y) + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) \
  -clock $routing(clock_min_layer)-$routing(max_layer)

set sizes [open $flow_dir/2_floorplan.sizes w]
puts $sizes [format "cell_area_um2 %.1f" $cell_area]
puts $sizes [format "macro_area_um2 %.1f" $macro_area]
puts $sizes [format "core_um %.2f %.2f" $core_width $core_height]
puts $sizes [format "die_um %.2f %.2f" $die_width $die_height]
puts $sizes [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
close $sizes

source flow/pins.tcl
source flow/macros.tcl

# Rows cut around the SRAMs by their halo, then taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $macros(halo) -halo_width_y $macros(halo)

source flow/pdn.tcl

check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/2_floorplan.odb

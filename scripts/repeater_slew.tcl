# Worst slew at SS over the loads of revision B's group 0 repeaters, on the final database and its
# SPEF: a measurement for the run record, not a check. Sign-off's electrical check covers every pin.
# Run: openroad -exit -no_init scripts/repeater_slew.tcl (FLOW_DIR as for the flow)
source flow/config.tcl
set stage_input $flow_dir/revision_b_final.odb
set ::clock_tree_built 1

# Revision B's functional constraints, read where open.tcl reads revision A's
rename read_sdc read_sdc_flow
proc read_sdc {file} {
  read_sdc_flow [string map {func.sdc func_rev_b.sdc} $file]
}
source flow/corners.tcl
rename read_sdc {}
rename read_sdc_flow read_sdc
set_case_analysis 0 [get_ports scan_en]
read_spef -corner ss $flow_dir/revision_b_final.spef

foreach kind {repeater midway} {
  set worst 0
  set worst_pin ""
  set count 0
  foreach inst [get_cells revision_b_${kind}_*] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      # slew_max is in the user's time unit, ps here
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$count == 0} {
    error "repeater_slew: no load of a revision_b_${kind}_N cell"
  }
  puts [format "repeater_slew: loads of revision_b_%s_N: %d pins, worst %.1f ps at %s" $kind $count $worst $worst_pin]
}

# Parasitics of the routed database, one SPEF read into each corner

# Via resistance per cut in ohms, the platform's setRC.tcl values. The technology LEF gives none, and
# extraction without them read the routed paths faster than they are.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
}

# A net named like an instance gets a suffix. The SPEF reader takes a node such as name:28 of such a
# net for a pin of the instance, and the net is then left without parasitics (STA-1652).
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

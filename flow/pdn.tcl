# Power grid: M1 and M2 rails, straps on M5, M6 and M7, supply pins on M7 for the top level's M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7} {
  set strap $pdn([string tolower $layer])
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the M6 to M7 cuts 34 nm apart where the rules want 45, so the pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)

# SRAMs: the core's M5 straps cross them and drop onto their M4 supply pins
define_pdn_grid -name sram -macro -cells $macros(master) -voltage_domains CORE \
  -halo [list $macros(halo) $macros(halo) $macros(halo) $macros(halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

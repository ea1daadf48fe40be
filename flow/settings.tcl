# Prints the settings that a stage reads, so that make can restart from the stage whose settings changed
source flow/config.tcl

set stage_arrays {
  synth {synth}
  setup {repair routing}
  floorplan {floorplan scan pins macros pdn repair routing}
  global {place scan repair routing}
  place {place synth repair routing}
  cts {back repair routing macros}
  route {back repair routing}
  eco {back repair routing}
  final {back routing}
}
set stage [lindex $argv 0]
if {![dict exists $stage_arrays $stage]} {
  error "settings: no stage $stage"
}
foreach name {design platform threads tech_lef cell_lefs macro_lefs macro_libs dont_use} {
  puts "$name [set $name]"
}
foreach name {seq_lib corner_libs} {
  puts "proc $name [info args $name] [info body $name]"
}
foreach array [dict get $stage_arrays $stage] {
  foreach key [lsort [array names $array]] {
    puts "${array}($key) [set ${array}($key)]"
  }
}
if {$stage eq "synth" && [info exists env(RTL_FILES)]} {
  puts "RTL_FILES $env(RTL_FILES)"
}
if {[info exists env(FLOWS)]} {
  puts "FLOWS $env(FLOWS)"
}

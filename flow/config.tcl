# Flow settings for honiton_noc, by stage

set design honiton_noc
set platform /opt/orfs/flow/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
# Runs repeat exactly only at a fixed thread count
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]

# Liberty by Vt and corner, unzipped under the flow folder by flow.mk.
# The order matters to ABC: with the buffer library first it drops buffers and inverters and then crashes.
proc seq_lib {vt corner} {
  return $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
proc corner_libs {vt corner} {
  set libs {}
  foreach group {AO INVBUF OA} date {211120 220122 211120} {
    lappend libs $::flow_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
  }
  lappend libs [seq_lib $vt $corner]
  lappend libs $::flow_dir/lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
  return $libs
}
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib]

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
# FLOWS as the RTL sets it unless given here or by the FLOWS environment variable
set synth(flows) {}
set synth(vt) LVT
set synth(period_ps) 1176.5
set synth(abc_script) /opt/orfs/flow/scripts/abc_speed.script
set synth(driver) {BUFx2_ASAP7_75t_L}
set synth(load_ff) 3.898
set synth(tie_hi) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_lo) {TIELOx1_ASAP7_75t_L L}
set synth(buffer) {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set floorplan(utilization) 0.46
set floorplan(site) asap7sc7p5t
set floorplan(site_width) 0.054
set floorplan(row_height) 0.27
set floorplan(aspect) 1.5
# Margins are whole multiples of both the site and the row, in x and y
set floorplan(margin_x) 2.16
set floorplan(margin_y) 3.24
# Empty until the outline is frozen, then the core width in um. Frozen with the RTL at 229 units.
set floorplan(core_width) 123.66
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25

# Scan
set scan(flop_pairs) {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan(enable) scan_en
set scan(chains) {clk 15 cfg_clk 1}

# Pins
# Every M4 and M6 track on the west edge: the pin placer gives M2 only one track a row
set pins(west_layers) {M4 M6}
set pins(west_step) 1
set pins(east_layers) {M4 M6}
set pins(east_step) 2
set pins(east_span) 40.0
set pins(south_layer) M5
set pins(south_step) 4

# Macros
set macros(master) fakeregfile_64x64
set macros(halo) 2.0
set macros(channel) 18.0
set macros(back_gap) 4.0

# Power grid
set pdn(rail_width) 0.018
set pdn(m5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn(m6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn(m7) {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set pdn(m6_m7_cut_pitch) {0.078 0.078}

# Repair, in every OpenROAD stage
set repair(max_fanout) 20
set repair(allow_slvt) 0

# Routing layers
set routing(min_layer) M2
set routing(max_layer) M7
set routing(clock_min_layer) M4

# Placement
set place(density) 0.60
# Timing-driven global placement gained 50 ps but took 5.4 minutes instead of 1.7, past the CI budget
set place(timing_driven) 0
set place(routability_driven) 0
set place(repair_timing) 1
set place(port_buffer) BUFx2_ASAP7_75t_L
set place(setup_margin_ps) 0

# Clock tree, routing and ECO
# Repair after the tree may use SLVT cells, within the specification's 35% share. Global-route
# parasitics read 27 ps better than extraction on the routed database of run B5, hence the setup margin.
set back(allow_slvt) 1
set back(tree_buffer) BUFx12f_ASAP7_75t_L
set back(cts_setup_margin_ps) 10
set back(grt_setup_margin_ps) 30
set back(hold_margin_ps) 12
set back(west_band_um) 20.0
set back(west_band_adjustment) 0.6
set back(layer_adjustment) 0.25
set back(eco_setup_margin_ps) 5
set back(eco_hold_margin_ps) 3

# Synthesis of honiton_noc with yosys, flat, on ASAP7 LVT
yosys -import
source flow/config.tcl

set libs [corner_libs $synth(vt) SS]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells and the SRAM as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL. read_slang elaborates as it reads, so a FLOWS other than the RTL's goes in here rather than by chparam.
set parameters {}
if {[info exists ::env(FLOWS)] && $::env(FLOWS) ne ""} {
  set synth(flows) $::env(FLOWS)
}
if {$synth(flows) ne ""} {
  lappend parameters -G FLOWS=$synth(flows)
}
read_slang -D SYNTHESIS --top $design {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flat
synth -top $design -flatten -noabc
opt_clean -purge

# Flops named after the registers they hold
splitnets
yosys rename -wire t:*DFF*

# Flops and logic on the kit
dfflibmap -liberty [seq_lib $synth(vt) SS] {*}$dont_use_args
opt

set constraints $flow_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $synth(driver) 0]"
puts $file "set_load $synth(load_ff)"
close $file

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc -script $synth(abc_script) {*}$abc_libs {*}$dont_use_args \
  -constr $constraints -D $synth(period_ps)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_hi) -locell {*}$synth(tie_lo)
insbuf -buf {*}$synth(buffer)

# Reports and netlist
tee -o $flow_dir/1_synth.check.rpt check -mapped
tee -o $flow_dir/1_synth.stat.rpt stat {*}$abc_libs -liberty [lindex $macro_libs 0]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v

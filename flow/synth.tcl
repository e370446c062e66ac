# Synthesis

yosys -import
source [file dirname [info script]]/kit.tcl

set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set period $::env(CLOCK_PERIOD_PS)
set slow_libs [concat [cell_libs SS] $macro_libs]

# Read cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL by module; clock gates and macros stay instances
read_slang --keep-hierarchy --top manaus_ec -G TAPS_PER_PHASE=$::env(TAPS_PER_PHASE) -D SYNTHESIS --ignore-assertions \
  --blackboxed-module clock_gate {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top manaus_ec

# Keep replicated registers that the RTL marks, on the variable or on its process
select -set kept w:* a:keep %i {%ci1:+$dff,$sdff,$sdffe,$sdffce,$dffe,$adff,$adffe[Q]} c:* %i {t:$*dff*} a:keep %i %u
setattr -set keep 1 @kept
# Split them to bits now, since opt merges equal bits of one register
simplemap @kept
log "Register bits kept from merging: [llength [tee -q -s result.string select -list {t:$_*FF*} a:keep %i]]"

# Map clock gates to the ICG cell
techmap -map [file dirname [info script]]/clock_gate_map.v
hierarchy -check -top manaus_ec

# Flatten ahead of synthesis. Registers are then merged and named as in a
# flat reading of the RTL, which the RTL check pairs them against; synthesis
# by module merged and named them differently and left a third unmatched.
flatten

# Synthesize with fast carry chains
synth -top manaus_ec -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name flops after the net that they drive
opt -purge
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to LVT masters that have a scan twin
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS L] end] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner, LVT first
set constr $work_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib [cell_libs SS] {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period

# Clean up ties and pass-through wires
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Check and count
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

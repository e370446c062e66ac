# Hand-off timing model of one corner

source [file dirname [info script]]/kit.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

set corner $::env(HANDOFF_CORNER)
set process $::env(HANDOFF_PROCESS)
set out_dir $::env(OUT_DIR)
set period $::env(HANDOFF_PERIOD_PS)
puts "handoff_lib: $corner corner, $process cells, [file tail $::env(HANDOFF_SPEF)], clk_period_ps $period"

# Read the routed block with this corner's cells alone; the SRAMs have a typical view only
read_db $out_dir/final.odb
foreach lib [concat [cell_libs $process] $macro_libs] {
  read_liberty $lib
}

# Time it on the extracted wires with the model SDC, which has no driving cell and no port load
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::clk_period_ps $period
read_sdc $::env(HANDOFF_SDC)

# Report the mean clock arrivals without the driving cell
foreach clock {clk pclk} {
  puts [format "handoff_lib: mean %s arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  puts "handoff_lib: write_timing_model wrote nothing"
  exit 1
}

# Give the cell the die's area; the model sums the cell areas instead
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]]
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text "\n\\1area : $area;\n" text]} {
  puts "handoff_lib: the model has no area"
  exit 1
}
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file $text
close $file
puts "handoff_lib: wrote $::env(HANDOFF_LIB)"

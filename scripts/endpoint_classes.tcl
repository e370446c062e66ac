# Setup endpoints under a slack bound

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CLASS_ODB)

# Slow corner alone, at the period asked for
define_corners slow
foreach lib [concat [cell_libs SS] $::macro_libs] {
  read_liberty -corner slow $lib
}
set_parasitics
set ::clk_period_ps $::env(CLASS_PERIOD_PS)
set ::clock_tree_built [expr {$::env(CLASS_SPEF) ne "" || [llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(FUNC_SDC)

# Extracted wires when a SPEF is given, else the placement estimate
if {$::env(CLASS_SPEF) ne ""} {
  read_spef -corner slow $::env(CLASS_SPEF)
  set wires extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Write each endpoint with its start, slack and data path cells
set out [open $::env(CLASS_OUT) w]
puts $out "# setup endpoints under $::env(CLASS_SLACK_PS) ps at $::clk_period_ps ps, SS, $wires, [file tail $::env(CLASS_ODB)]; written by scripts/endpoint_classes.tcl"
set count 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $::env(CLASS_SLACK_PS)] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} continue
    lappend cells "[get_full_name $pin]:[[$inst getMaster] getName]"
  }
  puts $out [format "%.2f %s %s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [join $cells " "]]
  incr count
}
close $out
puts "endpoint_classes: $count endpoints under $::env(CLASS_SLACK_PS) ps written to $::env(CLASS_OUT)"

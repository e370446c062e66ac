# Hold slack of every register endpoint at the fast corner

source [file dirname [info script]]/../flow/setup.tcl
load_stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# Extracted wires when a SPEF is given, else the flow's placement estimate with clock wires on M5
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef -corner fast $::env(HOLD_SPEF)
  set wires extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires estimated
}

set out [open $::env(HOLD_OUT) w]
puts $out "# hold slack (ps) at the fast corner, mode $mode, stage $::env(HOLD_STAGE), $wires wires, written by scripts/hold_slacks.tcl"
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_property $path endpoint]
  puts $out "[get_full_name $pin] [get_property $path slack]"
  incr count
}
close $out
puts "hold_slacks: $count endpoints with hold slack under 100 ps written to $::env(HOLD_OUT)"

# Clock leaf ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/eco_route.tcl

load_stage route
set ::clock_tree_built 1
read_repair_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Arrivals on the extracted wires; the window is judged at the slow corner only
read_spef -corner slow $::env(EXTRACT_SPEF)

# Bring every register leaf of clk into the window on the extracted arrivals
set clock_balance_stage route
set clock_balance_tag clock_eco
source [file dirname [info script]]/clock_balance.tcl


if {[info exists ::env(CLOCK_ECO_DRY)]} {
  exit 0
}

# Apply the choices again from the routed netlist, with incremental global routing tracking the edits
set final {}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  lappend final [current_config $i]
  apply_config $i [list [dict get [lindex $leaves $i] master] {}]
}
set final_parents [dict create]
dict for {name original} $parents {
  set inst [$block findInst $name]
  dict set final_parents $name [parent_config $inst]
  apply_parent $inst $original
}
eco_snapshot $block
global_route -start_incremental
dict for {name config} $final_parents {
  apply_parent [$block findInst $name] $config
}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  apply_config $i [lindex $final $i]
}

# Place the new and resized cells, then route what they touched
eco_legalize $block
global_connect
eco_route $block $::env(ECO_NETS) clock_eco
write_db $out_dir/clock_eco.odb

# Fill and final views

source [file dirname [info script]]/setup.tcl
load_stage eco

# Fill every row, with fillers of each flavour's implant, then join the new cells to the supplies
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# Rename inner nets that carry a port's name, such as the tie net that synthesis named after a scan
# output; write_verilog would print them as the port bit and give the port a second driver
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [regsub -all {[][]} [$bterm getName] _]internal
    puts "final: net [$net getName] renamed $name"
    $net rename $name
  }
}

# Rename nets that carry an instance's name, such as each clock gate's own tie net: a SPEF reader takes the
# net's node name:N for pin N of that instance (in run r22a the hand-off SDC check read the final SPEF with a
# warning for each node of the four tie nets)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]_net
    if {[$block findNet $name] ne "NULL"} {
      error "final: $name exists"
    }
    puts "final: net [$net getName] renamed $name"
    $net rename $name
  }
}

# Write the database, the DEF and the netlist; nothing is extracted in this session
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out_dir/final.v
puts "final: final.odb, final.def and final.v written"

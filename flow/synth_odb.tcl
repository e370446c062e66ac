# Synthesized database

source [file dirname [info script]]/setup.tcl

# Link the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_verilog $out_dir/synth.v
link_design manaus_ec

# Count cells by kind and flavour
set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts total
  switch -glob $master {
    fake* { dict incr counts macros; continue }
    BUF* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  if {![string match BUF* $master] && ![string match TIE* $master]} {
    dict incr counts logic
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / ([dict get $counts total] - [dict get $counts macros])}]

# Save the count
set file [open $out_dir/synth_cells.txt w]
puts $file "# Cell count of synth.v, written by flow/synth_odb.tcl"
puts $file "TAPS_PER_PHASE $::env(TAPS_PER_PHASE)"
dict for {kind count} $counts {
  puts $file "$kind $count"
}
puts $file [format "slvt_pct %.1f" $slvt_share]
close $file
puts "Cells: [dict get $counts total] ([dict get $counts logic] without buffers and ties),\
  flops [dict get $counts flops], clock gates [dict get $counts clock_gates], macros [dict get $counts macros],\
  SLVT [format %.1f $slvt_share]%"

write_db $out_dir/synth.odb

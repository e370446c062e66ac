# Setup count case for the placement gate

set case_dir [file dirname [info script]]
source $case_dir/../../../flow/kit.tcl
source $case_dir/../../../flow/ci_gates.tcl

# Link the two flops and read their constraints
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_verilog $case_dir/netlist.v
link_design setup_one
read_sdc $case_dir/constraints.sdc
puts "setup_one: [llength [get_cells *]] flops linked, clock on clk only"

# Count as the placement gate does in func mode
gate_setup_counts func
if {$failures} {
  puts "setup_one: $failures failed"
  exit 1
}
puts "setup_one: all passed"

# Global placement

source [file dirname [info script]]/setup.tcl
load_stage floorplan
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip synthesis buffers and buffer the ports
remove_buffers
buffer_ports -inputs -outputs
# Buffer the test inputs by hand, since buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] -buffer_name ${port}_input_buffer
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Save, then report estimated timing
write_db $out_dir/global_place.odb
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

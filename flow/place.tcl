# Repair and detailed placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
load_stage global_place
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every legal cell reaches the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Save and report at the slow corner
estimate_parasitics -placement
write_db $out_dir/place.odb
report_stage_timing place
write_layout_boxes $::env(WORK_DIR)/place_boxes.txt

# Global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
load_stage cts
set ::clock_tree_built 1
read_repair_constraints
set_dont_use $dont_use

# Route signals on M2 to M7 with the platform's track reserve
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# Repair on routed parasitics, then route the changed nets again
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 15 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_timing.rpt
check_placement -verbose

# Antennas: the ASAP7 technology LEF has no rules, so this reports and repairs nothing
check_antennas -report_file $report_dir/global_route_antennas.rpt

# Save and report
estimate_parasitics -global_routing
write_db $out_dir/global_route.odb
report_stage_timing global_route
report_clock_tree global_route_clocks

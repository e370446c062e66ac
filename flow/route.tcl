# Detailed route

source [file dirname [info script]]/setup.tcl
load_stage global_route
if {![grt::have_routes]} {
  error "route: global_route.odb holds no global routes"
}

# Route within the layers that load_stage sets, M2 to M7 over the M1 pins; M8 and M9 carry the supply mesh only
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $::env(WORK_DIR)/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antennas: the ASAP7 technology LEF has no rules, so this finds nothing
check_antennas -report_file $report_dir/route_antennas.rpt

# Save and count the router's markers
write_db $out_dir/route.odb
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/route_drc.rpt]]]
}
puts "route: $markers violations left by the router"

# Session setup

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Period of clk for the functional constraints
set ::clk_period_ps $::env(CLOCK_PERIOD_PS)

set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read Liberty at the slow and fast corners; macros have a typical view only
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat [cell_libs SS] $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [cell_libs FF] $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Set wire parasitics for estimates
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read a stage database with its timing views
proc load_stage {name} {
  read_db $::out_dir/$name.odb
  read_corners
  set_parasitics
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Read the functional constraints for repair, with the test inputs free so that shift paths get hold repair
# too; the scan inputs get the shift mode's hold budget against their chain's clock
proc read_repair_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set core [at_mean_arrival clk]
  set_input_delay {*}$core 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set apb [at_mean_arrival pclk]
  set_input_delay {*}$apb 0 [get_ports {scan_in[7]}]
  # The core's data inputs get port_hold_margin_ps of hold on top of each repair's margin: in run r21a
  # rx_valid to rx_pin_valid came out -0.25 ps at FF at sign-off after the timing ECO's 5 ps repair margin,
  # and the node's acceptance of the views asks for the OCV share (9.6 ps) of hold at the ports
  set_input_delay {*}$core -min [expr {-$::port_hold_margin_ps}] \
    [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*]}]
}

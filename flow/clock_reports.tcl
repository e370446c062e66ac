# Clock tree reports

# Return the capture-clock latency of each register endpoint, as {pin ps}, at one corner and side
proc capture_latencies {corner side endpoints {from {}}} {
  set found {}
  set options [list -to $endpoints -group_path_count [llength $endpoints]]
  if {[llength $from]} {
    set options [list -from $from -group_path_count 10000]
  }
  foreach path [find_timing_paths -path_delay $side -scenes $corner {*}$options -endpoint_path_count 1] {
    if {[$path is_output_delay] || [$path target_clk] eq "NULL"} continue
    lappend found [get_full_name [$path pin]] [sta::time_sta_ui [$path target_clk_delay]]
  }
  return $found
}

# Return the data pins of the registers that launch into the given outputs
proc launch_registers {outputs} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count [llength $outputs] -endpoint_path_count 1] {
    set start [get_full_name [[[$path path] start_path] pin]]
    lappend pins [get_pins [file dirname $start]/D]
  }
  return $pins
}

proc spread {values} {
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0]
  }
  set total [tcl::mathop::+ {*}$values]
  list [llength $values] [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Write insertion delay and skew of clk, overall and at the sample and residual port registers
proc report_clock_tree {stage} {
  set summary [open $::report_dir/${stage}_summary.txt w]
  puts $summary "# $stage: clock tree and timing, written by flow/clock_reports.tcl"
  puts $summary "# latencies in ps at the register data pins' capture clock; early is what setup sees, late what hold sees"

  # Data pins of every register on clk, macros aside
  set clk_pins {}
  foreach pin [all_registers -clock clk -data_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend clk_pins $pin
  }
  set input_ports [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*]}]
  set output_registers [launch_registers [get_ports {res_valid res_data[*]}]]

  foreach corner {slow fast} {
    foreach {side label} {max early min late} {
      set all [dict values [capture_latencies $corner $side $clk_pins]]
      set inputs [dict values [capture_latencies $corner $side {} $input_ports]]
      set outputs [dict values [capture_latencies $corner $side $output_registers]]
      lassign [spread $all] count mean low high
      puts $summary [format "clk %s %s: %d register pins, insertion mean %.1f min %.1f max %.1f, skew %.1f" \
        $corner $label $count $mean $low $high [expr {$high - $low}]]
      set ports [concat $inputs $outputs]
      lassign [spread $ports] port_count port_mean port_low port_high
      set offset [expr {max(abs($port_low - $mean), abs($port_high - $mean))}]
      puts $summary [format "clk %s %s port registers: %d, insertion mean %.1f min %.1f max %.1f, skew %.1f, furthest from the mean %.1f" \
        $corner $label $port_count $port_mean $port_low $port_high [expr {$port_high - $port_low}] $offset]
    }
  }

  # Whole tree from the timer, for both clocks
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set skew [sta::redirect_string_end]
  puts $summary "\n# report_clock_skew\n$skew"

  # Slack at both corners
  foreach corner {slow fast} {
    foreach {side label} {-max setup -min hold} {
      puts $summary [format "%s_wns_%s_ps %.1f" $label $corner [sta::worst_slack $side -scene $corner]]
      puts $summary [format "%s_tns_%s_ps %.1f" $label $corner [sta::total_negative_slack $side -scene $corner]]
    }
  }
  close $summary
  puts [exec cat $::report_dir/${stage}_summary.txt]
}

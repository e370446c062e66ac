# Abstract check: flat port timing of the block

set views $::env(ABSTRACT_DIR)
set out_dir $::env(ABSTRACT_OUT)
set corner $::env(ABSTRACT_CORNER)
set func_sdc $::env(ABSTRACT_SDC)
set design manaus_ec
source [file dirname [info script]]/../flow/kit.tcl

proc say {message} {
  puts "check-abstract: $message"
  flush stdout
}
proc stop {message} {
  puts "FAIL flat.$::corner $message"
  exit 1
}
foreach name [list $design.v ${design}_$corner.spef $func_sdc] {
  if {![file readable $views/$name]} {
    stop "$views/$name is missing or unreadable"
  }
}

# Read the cells of the corner, the SRAMs' typical views, the final netlist and its parasitics
set process [dict get {slow SS fast FF} $corner]
foreach lib [concat [cell_libs $process] $macro_libs] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
say "netlist $views/$design.v, parasitics ${design}_$corner.spef, cells $process"

# Read the standalone SDC without its driving cells and port loads, as the views were written without them
set sdc $out_dir/[file rootname $func_sdc]_undriven.sdc
set file [open $views/$func_sdc]
set text [read $file]
close $file
set kept {}
set dropped [dict create set_driving_cell 0 set_load 0]
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
    dict incr dropped $command
    continue
  }
  lappend kept $line
}
dict for {command count} $dropped {
  if {!$count} {
    stop "$views/$func_sdc has no $command to leave out"
  }
}
set file [open $sdc w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set load 10.0
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
say "constraints $sdc ([dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load lines left out)"

# Port groups compared with the Liberty view
set inputs [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*]}]
set outputs [get_ports {res_valid res_data[*]}]
if {[llength $inputs] != 56 || [llength $outputs] != 29} {
  stop "expected 56 sample inputs and 29 residual outputs, found [llength $inputs] and [llength $outputs]"
}

# Return a path's delay from its start point, or from the clock edge for a register start
proc arc_times {path_end} {
  set path [$path_end path]
  set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
  return [list $data [$path_end margin] [$path_end target_clk_delay] [$path_end data_arrival_time]]
}

# Write the mean clock arrival at the port registers, the figure the node's budgets count from
set register_clocks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict lappend register_clocks [get_full_name [$pin instance]] $pin
}
set port_registers [dict create clk {} pclk {}]
set apb_ports [get_ports {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}]
foreach {clock ports} [list clk [concat $inputs $outputs] pclk $apb_ports] {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[$pin instance] eq "NULL"} continue
      set inst [get_full_name [$pin instance]]
      if {![dict exists $register_clocks $inst]} continue
      foreach clock_pin [dict get $register_clocks $inst] {
        dict set port_registers $clock [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
# Return the late arrival of the rising clock edge at a register clock pin
proc late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
sta::worst_slack_cmd max
set means [dict create]
set latency_file $out_dir/flat_${corner}_latency.tsv
set latency [open $latency_file w]
puts $latency "# clock\tregisters\tmean late arrival (ps)"
dict for {clock pins} $port_registers {
  set total 0.0
  foreach pin [dict values $pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      stop "no clock arrives at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  if {![dict size $pins]} {
    stop "no port register on $clock"
  }
  set mean [expr {$total / [dict size $pins] * 1e12}]
  puts $latency [format "%s\t%d\t%.3f" $clock [dict size $pins] $mean]
  dict set means $clock $mean
  say [format "%s: %d port registers, mean arrival %.1f ps with the SDC's derates" $clock [dict size $pins] $mean]
}
close $latency

# Write each port's setup, hold and clock-to-output at this corner, with the SDC's derates and without them
set table_file $out_dir/flat_$corner.tsv
set table [open $table_file w]
puts $table "# port\tarc\tedge\tderate\tps or fF, ideal input slew, $load fF on each output\tregister"
foreach derate {sdc none} {
  if {$derate eq "none"} {
    unset_timing_derate
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach check {setup hold} min_max {max min} {
      foreach edge {rise fall} {
        set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $min_max -group_path_count 1] 0]
        if {$path_end eq "" || ![$path_end is_check]} {
          stop "no $check check from $name ($edge)"
        }
        lassign [arc_times $path_end] data margin clock
        set value [expr {$check eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name $check $edge $derate [expr {$value * 1e12}] \
          [get_full_name [$path_end pin]]]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] 0]
      if {$path_end eq ""} {
        stop "no path to $name ($edge)"
      }
      set arrival [$path_end data_arrival_time]
      puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name clock_to_output $edge $derate [expr {$arrival * 1e12}] \
        [get_full_name [[[$path_end path] start_path] pin]]]
    }
  }
}

# Measure each sample input's own load, pins and wire. Do it once the table is written: report_net ahead of the
# SDC left sta timing those input nets without their wire, which made frame_group[2] 18 ps faster.
set input_loads [dict create]
foreach port [get_ports {rx_valid rx_data[*] ref_data[*] frame_strobe frame_group[*] clk}] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    stop "no total capacitance in report_net $name"
  }
  dict set input_loads $name [expr {$high eq "" ? $low : $high}]
}

dict for {name capacitance} $input_loads {
  puts $table [format "%s\tcapacitance\t-\tnone\t%.4f\t-" $name $capacitance]
}
close $table
puts [format "PASS flat.%s %d sample ports timed flat, mean port register arrival clk %.1f ps, pclk %.1f ps" \
  $corner [expr {[llength $inputs] + [llength $outputs]}] [dict get $means clk] [dict get $means pclk]]

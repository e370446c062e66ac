# Flat timing of the freeze and load enables

source [file dirname [info script]]/../flow/setup.tcl

set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]
set failures 0
proc say {message} {
  puts "flat-timing: $message"
  flush stdout
}
proc fail {message} {
  say "FAIL: $message"
  incr ::failures
}
proc stop {message} {
  say "FAIL: $message"
  exit 1
}
proc need_file {path} {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

# Read the design: a routed netlist with its parasitics, else a database with estimated wires
set sdc $::env(FLAT_SDC)
need_file $sdc
if {[info exists ::env(FLAT_NETLIST)] && $::env(FLAT_NETLIST) ne ""} {
  foreach path [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF_SLOW) $::env(FLAT_SPEF_FAST)] {
    need_file $path
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_corners
  read_verilog $::env(FLAT_NETLIST)
  link_design manaus_ec
  read_spef -corner slow $::env(FLAT_SPEF_SLOW)
  read_spef -corner fast $::env(FLAT_SPEF_FAST)
  set ::clock_tree_built 1
  say "netlist $::env(FLAT_NETLIST), extracted parasitics $::env(FLAT_SPEF_SLOW) and $::env(FLAT_SPEF_FAST), propagated clocks"
} else {
  need_file $::env(FLAT_DATABASE)
  read_db $::env(FLAT_DATABASE)
  read_corners
  set_parasitics
  set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
}
read_sdc $sdc
if {![info exists ::env(FLAT_NETLIST)] || $::env(FLAT_NETLIST) eq ""} {
  estimate_parasitics -placement
  say "note: database $::env(FLAT_DATABASE) with parasitics estimated from placement, since no routed netlist and SPEF are given; $::env(FLAT_CLOCKS) clocks"
}
say "constraints $sdc"

# Find the freeze and load enable replicas by name
set registers [all_registers -cells]
set replicas {}
foreach {kind pattern} {freeze u_context.*freeze_q* load u_context.*load_enable_q*} {
  set found {}
  foreach cell $registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    stop "no $kind enable register matches $pattern"
  }
  say "[llength $found] $kind enable registers match $pattern"
  set replicas [concat $replicas $found]
}

set period [[lindex [get_clocks clk] 0] period]
set corners {slow fast}
set worst [dict create max {} min {}]
set total_loads 0
close [open $report_file w]

foreach register $replicas {
  set name [get_full_name $register]
  set outputs [get_pins -of_objects $register -filter "direction==output"]

  # List the loads: register and macro inputs with a timing check, and output ports. The scan
  # input of the next flop on the chain is shift-mode timing, and a dangling output loads nothing.
  set loads [dict create]
  set scan_loads 0
  set dangling 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[string match */SI $pin_name]} {
      incr scan_loads
    } elseif {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr dangling
    } else {
      dict set loads $pin_name 1
    }
  }
  incr total_loads [dict size $loads]

  # Time every load at each corner, setup and hold, one path to each
  set line "$name: [dict size $loads] loads"
  foreach min_max {max min} check {setup hold} expected_cycles {1 0} {
    set reached [dict create]
    set issues [dict create]
    set worst_slack ""
    foreach corner $corners {
      foreach path_end [find_timing_paths -from $register -path_delay $min_max -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end_pin [get_full_name [$path_end pin]]
        if {![dict exists $loads $end_pin]} continue
        dict set reached $end_pin 1
        set slack [$path_end slack]

        # Count the capture edge in clk periods from the launch. Take the clock latency and the check's
        # own margin off the required time; what is left is the edge give or take the uncertainty.
        set margin [expr {$check eq "setup" ? [$path_end margin] : -[$path_end margin]}]
        set edge [expr {[$path_end data_required_time] - [$path_end target_clk_delay] + $margin}]
        set cycles [expr {round($edge / $period)}]
        set capture_clock [get_name [$path_end target_clk]]
        if {[$path_end is_path_delay]} {
          dict lappend issues "bounded by set_max_delay or set_min_delay" $end_pin
        } elseif {$capture_clock ne "clk"} {
          dict lappend issues "captured by $capture_clock" $end_pin
        } elseif {$cycles != $expected_cycles} {
          dict lappend issues "captured $cycles cycles after launch (multicycle path), not $expected_cycles" $end_pin
        }
        if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
          set worst_slack [list $slack $corner $end_pin]
        }
      }
    }
    dict for {issue pins} $issues {
      set pins [lsort -unique $pins]
      fail "$check: [llength $pins] paths from $name are $issue, e.g. to [lindex $pins 0]"
    }

    # A load that no path reaches is under a false path or unconstrained
    set missed [lmap pin [dict keys $loads] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
    if {[llength $missed]} {
      fail "$check: [llength $missed] loads of $name have no constrained path (false path or unconstrained), e.g. [lindex $missed 0]"
    }
    if {$worst_slack eq ""} {
      fail "$check: no path from $name"
      continue
    }
    lassign $worst_slack slack corner end_pin
    append line [format ", %s %+.1f ps (%s)" $check [expr {$slack * 1e12}] $corner]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps from %s to %s at the %s corner" $check [expr {$slack * 1e12}] $name $end_pin $corner]
    }
    set previous [dict get $worst $min_max]
    if {$previous eq "" || $slack < [lindex $previous 0]} {
      dict set worst $min_max [list $slack $corner $name $end_pin]
    }

    # Keep the full worst path of each register and check for the exceptions
    sta::redirect_file_append_begin $report_file
    puts "# $name, worst $check, $corner corner"
    report_checks -from $register -to [get_pins $end_pin] -path_delay $min_max -corner $corner -format full_clock_expanded -digits 1
    sta::redirect_file_end
  }
  if {$scan_loads || $dangling} {
    append line " (left out: $scan_loads scan input, $dangling dangling output)"
  }
  say $line
}
say "$total_loads loads in all"

# Read the paths back for the exceptions that report_checks names
set handle [open $report_file]
set report [read $handle]
close $handle
foreach keyword {max_delay min_delay multicycle "false path" unconstrained} {
  if {[string first $keyword $report] >= 0} {
    fail "the path reports name '$keyword' ($report_file)"
  }
}

# Print the worst setup and hold paths
foreach min_max {max min} check {setup hold} {
  lassign [dict get $worst $min_max] slack corner name end_pin
  if {$slack eq ""} continue
  say [format "worst %s %+.1f ps at the %s corner: %s to %s" $check [expr {$slack * 1e12}] $corner $name $end_pin]
  report_checks -from [get_cells $name] -to [get_pins $end_pin] -path_delay $min_max -corner $corner -format full_clock_expanded -digits 1
}
say "paths in $report_file"

if {$failures} {
  say "FAIL: $failures failed"
  exit 1
}
say "PASS: every freeze and load enable path is single cycle with no exception, and none has negative slack"

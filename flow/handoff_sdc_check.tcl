# Standalone SDC read back

source [file dirname [info script]]/kit.tcl
# Drop the kit Liberty's warning about timing groups on output pins, as the flow does
suppress_msg 1212

set sdc $::env(HANDOFF_SDC)
set process [expr {[info exists ::env(HANDOFF_PROCESS)] ? $::env(HANDOFF_PROCESS) : "SS"}]
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE)] ? $::env(HANDOFF_TOLERANCE) : 0.01}]
puts "handoff_sdc_check: $sdc on the final netlist and SPEF with the $process cells, to $tolerance ps"

# Read the netlist and its extracted wires, as the node reads them
foreach lib [concat [cell_libs $process] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Read the SDC; the hand-off rule fails on any warning of this session
puts "handoff_sdc_check: reading $sdc"
read_sdc $sdc
puts "handoff_sdc_check: read $sdc"

source [file dirname [info script]]/handoff_slack.tcl
write_slack_figures $::env(HANDOFF_FIGURES) "standalone SDC"

# Compare with the flow's SDC on the database
proc read_figures {file_name} {
  set figures [dict create]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "port"} {
      dict set figures port [lindex $line 1] [lrange $line 2 3]
    } elseif {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
set flow [read_figures $::env(HANDOFF_FLOW_FIGURES)]
set standalone [read_figures $::env(HANDOFF_FIGURES)]
set failures 0
set flow_period [dict get $flow clk_period_ps]
set standalone_period [dict get $standalone clk_period_ps]
set same [expr {[string is double -strict $flow_period] && [string is double -strict $standalone_period]
  && abs($flow_period - $standalone_period) < 0.001}]
puts [format "%-4s %-12s flow SDC %9s  standalone %9s" [expr {$same ? "ok" : "FAIL"}] clk_period_ps $flow_period $standalone_period]
incr failures [expr {!$same}]
foreach key {setup_wns_ps hold_wns_ps} {
  set same [expr {abs([dict get $flow $key] - [dict get $standalone $key]) <= $tolerance}]
  puts [format "%-4s %-12s flow SDC %9.2f  standalone %9.2f" [expr {$same ? "ok" : "FAIL"}] $key [dict get $flow $key] [dict get $standalone $key]]
  incr failures [expr {!$same}]
}

# Hold every port's worst setup and hold slack to the flow's too
set moved 0
set worst {0 none}
dict for {port slacks} [dict get $flow port] {
  if {$slacks eq "none none"} continue
  if {![dict exists $standalone port $port]} {
    puts "FAIL port $port is missing from the standalone timing"
    incr failures
    continue
  }
  foreach side {setup hold} flow_slack $slacks standalone_slack [dict get $standalone port $port] {
    if {$flow_slack eq "none" && $standalone_slack eq "none"} continue
    if {"none" in [list $flow_slack $standalone_slack]} {
      puts "FAIL port $port: $side slack $flow_slack with the flow SDC, $standalone_slack standalone"
      incr failures
      continue
    }
    set difference [expr {$standalone_slack - $flow_slack}]
    if {abs($difference) > $tolerance} {
      incr moved
    }
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port $side"]
    }
  }
}
set same [expr {!$moved}]
puts [format "%-4s %-12s %d port slacks moved by more than %s ps, at most %.2f ps (%s)" [expr {$same ? "ok" : "FAIL"}] ports $moved $tolerance {*}$worst]
incr failures [expr {!$same}]
if {$failures} {
  puts "handoff_sdc_check: $failures failed"
  exit 1
}
puts "handoff_sdc_check: $sdc gives the flow's WNS"

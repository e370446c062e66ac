# Placement gate items

# Print an item's result and count it if it failed
set failures 0
proc gate {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Gate check_setup's counts of unconstrained endpoints, unclocked register pins and loops. OpenSTA writes
# a count of one in the singular ("There is 1 unconstrained endpoint."), so both forms are read. A count
# line that matches neither, or a check_setup that fails, fails the gate rather than passing as zero.
proc gate_setup_counts {mode} {
  sta::redirect_string_begin
  set status [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops} result]
  set report [sta::redirect_string_end]
  puts $report
  if {$status} {
    gate constrained.$mode.report 0 "check_setup failed: $result"
    return
  }

  # Read every line that states a count
  set counts {endpoints 0 clocks 0 loops 0}
  set unread {}
  foreach line [split $report \n] {
    if {![regexp {There (?:is|are) \d+} $line]} continue
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
      dict set counts endpoints $count
    } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> count]} {
      dict set counts clocks $count
    } elseif {[regexp {There (?:is|are) (\d+) combinational loops? in the design\.} $line -> count]} {
      dict set counts loops $count
    } else {
      lappend unread [string trim $line]
    }
  }
  gate constrained.$mode.report [expr {![llength $unread]}] \
    [expr {[llength $unread] ? "count not read: [lindex $unread 0]" : "every count read"}]

  dict for {item count} $counts {
    gate constrained.$mode.$item [expr {$count == 0}] "$count from check_setup"
  }
}

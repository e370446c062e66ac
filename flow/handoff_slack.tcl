# Slack figures of a hand-off SDC

# Write the period of clk, setup and hold WNS at the session's one corner, and the worst slack at each port
proc write_slack_figures {file_name label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set clock [get_clocks -quiet clk]
  set period [expr {[llength $clock] == 1 ? [format %.4f [get_property $clock period]] : "none"}]
  puts [format "handoff: %s, clk at %s ps, setup WNS %.2f ps, hold WNS %.2f ps" $label $period $setup $hold]
  set file [open $file_name w]
  puts $file "clk_period_ps $period"
  puts $file [format "setup_wns_ps %.3f" $setup]
  puts $file [format "hold_wns_ps %.3f" $hold]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "none"}]
    }
    puts $file "port [get_full_name $port] [join $slacks { }]"
  }
  close $file
}

# Scan chains of the final database

source [file dirname [info script]]/kit.tcl

read_db $::env(OUT_DIR)/final.odb
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set chain_count 8
source [file dirname [info script]]/scan_trace.tcl
set enable_nets [scan_enable_nets $block]

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

# Trace each chain from its scan_in port to its scan_out port
set lines {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    puts "handoff_scan: no port scan_in\[$chain\]"
    exit 1
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
  set clocks {}
  while 1 {
    set found [chain_successors $net]
    if {[llength $found] != 1} {
      puts "handoff_scan: chain $chain reaches [llength $found] scan inputs or ports after [llength $flops] flops"
      exit 1
    }
    lassign [lindex $found 0] kind item depth count
    incr inverters $count
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[llength $flops] > $scan_flops} {
      puts "handoff_scan: chain $chain loops"
      exit 1
    }
    lappend flops $item
    dict set clocks [clock_root [pin_net $item CLK]] 1
    set net [pin_net $item QN]
  }
  if {$end ne "scan_out\[$chain\]" || [dict size $clocks] != 1} {
    puts "handoff_scan: chain $chain ends at $end with flops on [dict keys $clocks]"
    exit 1
  }

  # Every flop gives QN, so the chain inverts when flops and inverters are odd together
  set polarity [expr {([llength $flops] + $inverters) % 2 ? "inverted" : "true"}]
  lappend lines [format "%-5d %-11s %-12s %-5s %6d  %s" $chain "scan_in\[$chain\]" $end [dict keys $clocks] [llength $flops] $polarity]
  incr chained [llength $flops]
  puts "handoff_scan: chain $chain, [llength $flops] flops on [dict keys $clocks], scan_out $polarity"
}

# Every scan flop on a chain
if {$chained != $scan_flops} {
  puts "handoff_scan: $chained flops on the chains, $scan_flops scan flops in the block"
  exit 1
}

set file [open $::env(HANDOFF_SCAN) w]
puts $file "# Scan chains of $::env(DESIGN), traced from the final database by flow/handoff_scan.tcl"
puts $file "# Shift with scan_en and test_mode high; scan_out is inverted where the chain has an odd count of QN stages and inverters."
puts $file [format "# %-3s %-11s %-12s %-5s %6s  %s" chain scan_in scan_out clock flops scan_out]
puts $file [join $lines \n]
close $file
puts "handoff_scan: $chained scan flops on $chain_count chains"

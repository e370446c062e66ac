# Scan chain order after the clock tree

source [file dirname [info script]]/scan_trace.tcl

# The flops of one chain in order from scan_in to scan_out, through any repeaters on the links
proc scan_chain_members {block chain} {
  set net [$block findNet "scan_in_chain_$chain"]
  if {$net eq "NULL"} {
    error "scan_order: no net scan_in_chain_$chain"
  }
  set members {}
  for {set count 0} {$count < 100000} {incr count} {
    set found [chain_successors $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      return $members
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      error "scan_order: chain $chain branches or ends after [llength $members] flops ([llength $flops] flops, [llength $ports] ports)"
    }
    set inst [lindex $flops 0 1]
    lappend members $inst
    set net [pin_net $inst QN]
  }
  error "scan_order: chain $chain does not end"
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Visit items in nearest-neighbour order from a start point; items are {key x y}
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $here [lrange [lindex $items $i] 1 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Links between consecutive flops that share a clock leaf net, and the chain's length in um (Manhattan)
proc chain_figures {members dbu} {
  set shared 0
  set length 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set a [lindex $members [expr {$i - 1}]]
    set b [lindex $members $i]
    if {[pin_net $a CLK] eq [pin_net $b CLK]} {
      incr shared
    }
    set length [expr {$length + double([distance [inst_xy $a] [inst_xy $b]]) / $dbu}]
  }
  list $shared $length
}

# Order each chain so that consecutive flops share a clock leaf: the chain's flops are grouped by the net
# on their clock pins, the groups are visited nearest first from the chain's scan input, and the flops of a
# group nearest first from where the chain stands. Each chain keeps its flops, so its clock and length, and
# its last flop, which the stitch chose away from synchronizer first stages; that flop's group comes last.
# Repeaters that only served the old links are removed.
proc order_scan_chains {block chains} {
  set dbu [$block getDbUnitsPerMicron]
  set ::scan_masters [dict values $::scan_twins]
  set ::enable_nets [scan_enable_nets $block]
  set total_before 0
  set total_after 0
  set links 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [scan_chain_members $block $chain]
    if {[llength $members] < 2} continue
    lassign [chain_figures $members $dbu] shared_before length_before
    set last [lindex $members end]
    set last_leaf [pin_net $last CLK]
    set groups [dict create]
    foreach inst [lrange $members 0 end-1] {
      dict lappend groups [pin_net $inst CLK] $inst
    }
    set start [inst_xy [$block findInst "scan_in_buffer_$chain"]]
    set items {}
    dict for {leaf insts} $groups {
      if {$leaf eq $last_leaf} continue
      set xs [lmap inst $insts {lindex [inst_xy $inst] 0}]
      set ys [lmap inst $insts {lindex [inst_xy $inst] 1}]
      lappend items [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set leaf_order [nearest_order $items $start]
    if {[dict exists $groups $last_leaf]} {
      lappend leaf_order $last_leaf
    }
    set order {}
    set here $start
    foreach leaf $leaf_order {
      set flops [lmap inst [dict get $groups $leaf] {list $inst {*}[inst_xy $inst]}]
      set in_group [nearest_order $flops $here]
      lappend order {*}$in_group
      set here [inst_xy [lindex $in_group end]]
    }
    lappend order $last
    if {[llength $order] != [llength $members]} {
      error "scan_order: chain $chain has [llength $members] flops but the new order [llength $order]"
    }

    # Connect each flop's scan input to the previous flop's output, directly
    set old_nets {}
    foreach inst $members {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set net [$block findNet "scan_in_chain_$chain"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN]
    }

    lassign [chain_figures $order $dbu] shared_after length_after
    puts [format "scan_order: chain %d, %d flops: %d of %d links within one clock leaf before, %d after; %.0f um before, %.0f um after" \
            $chain [llength $order] $shared_before [expr {[llength $order] - 1}] $shared_after $length_before $length_after]
    incr total_before $shared_before
    incr total_after $shared_after
    incr links [expr {[llength $order] - 1}]
  }

  # Remove repeaters left without loads, repeatedly, so that a chain of them goes too
  set removed 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![matches $master $::repeaters]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net getSigType] eq "CLOCK")} continue
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr count
    }
    incr removed $count
    if {!$count} break
  }
  puts "scan_order: $total_before of $links links within one clock leaf before, $total_after after; $removed repeaters without loads removed"
}

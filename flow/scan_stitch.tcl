# Scan chain stitching

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Group the scan flops by clock
set scan_masters [dict values $scan_twins]
set domain [dict create]
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan: [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  dict set domain $inst $root
  dict lappend flops $root $inst
}

# A first stage takes its D, through buffers, from a port or from a flop of the other clock
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  expr {$driver ne "NULL" && [dict exists $::domain $driver] && [dict get $::domain $driver] ne [dict get $::domain $inst]}
}

# Order flops in a serpentine of 10 um bands, then end the chain away from first stages
proc chain_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.0 * $::dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order [lindex $item 2]
  }
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  return [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [lindex $order $last]]
}

# Cut the clk flops into seven chains by x, and keep the pclk flops in chain 7
set sorted {}
foreach inst [dict get $flops clk] {
  lappend sorted [list [lindex [$inst getLocation] 0] $inst]
}
set sorted [lsort -integer -index 0 $sorted]
set chains {}
set count [llength $sorted]
for {set chain 0} {$chain < 7} {incr chain} {
  set members {}
  foreach item [lrange $sorted [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]] {
    lappend members [lindex $item 1]
  }
  lappend chains [chain_order $members]
}
lappend chains [chain_order [dict get $flops pclk]]

# Place a cell at the middle of a port's pin
proc place_at_port {inst bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# Connect each chain from a buffered scan_in to a buffered scan_out gated by scan_en
set scan_enable [$block findNet scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]

  # Buffer the input port, which buffer_ports skips under case analysis
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$in_buffer findITerm Y] connect $net
  place_at_port $in_buffer $in_port

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Free the output port from its tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [llength [$out_net getITerms]] == 1 && [[$driver getMaster] getType] eq "CORE"} {
    odb::dbInst_destroy $driver
  } else {
    # Rename the shared tie net, which would otherwise keep the port's name in the written netlist
    $port disconnect
    $out_net rename "scan_out_tie_$chain"
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
  }

  # Gate the chain's end with scan_en, so the output stays low in functional mode, and buffer the port
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm Y] connect $out_net
  place_at_port $out_buffer $port
  puts "Scan: chain $chain has [llength $members] flops, ending at [[lindex $members end] getName]"
}
global_connect

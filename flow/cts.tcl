# Clock tree synthesis

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
load_stage place
read_repair_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Buffer the scan enable, which functional mode holds constant and repair_design would skip
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Estimate clock wires on M5, which has about a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# Give every group of registers behind a clock gate a gate of its own, placed among them
source [file dirname [info script]]/clock_gates.tcl
clone_clock_gates $block $clock_gate_group $clock_gate_extent $clock_gate_master
global_connect

# Take the SRAM clock pins that sit on clk itself off it, so that the tree builder puts no macro tree ahead of
# the registers; an SRAM behind its own clock gate stays on the gate, which the tree clocks like a register
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [llength [[$iterm getNet] getBTerms]]} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "CTS: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins disconnected"

# Build the clk and pclk trees from LVT buffers; the listed nets keep the tree builder from
# adding buffers behind the clock gates, which now drive their registers themselves
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets {clk pclk} -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang each SRAM on a buffer of its own, a twin of the nearest register leaf fed from the same net, so the
# macro's 25 fF clock pins neither load a leaf nor arrive a level later; the tree builder puts the clock
# gates on a tree of their own and names the register tree ROOT_regs
proc nearest_leaf {iterm root} {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${root}(_regs)?\$" [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "CTS: no leaf buffer of $root found for [[$iterm getInst] getName]"
  }
  return $best
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_buffers [dict create]
foreach {iterm net} $sram_clock_pins {
  set macro [$iterm getInst]
  if {![dict exists $sram_buffers [$macro getName]]} {
    set leaf [nearest_leaf $iterm [$net getName]]
    set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_[dict size $sram_buffers]"]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set buffer_net [odb::dbNet_create $block "clknet_sram_[dict size $sram_buffers]"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$macro getName] $buffer_net
  }
  set buffer_net [dict get $sram_buffers [$macro getName]]
  $iterm connect $buffer_net
  puts "CTS: [$macro getName]/[[$iterm getMTerm] getName] on [$buffer_net getName]"
}

# Move each leaf buffer to the middle of its sinks; a leaf left far from its registers gave 100 ps
# clock-pin slew at the typical corner after routing
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$leaf || $sinks == 0} continue
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) > 8 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "CTS: $moved leaf buffers moved to the middle of their sinks"

# Legalize the tree
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement
report_clock_tree cts_pre_repair

# Clock the SRAMs ahead of the registers from taps higher in the tree: each macro needs 50 ps of hold on every
# input at every corner, while its inputs and read paths have setup to spare. A tap's short branch moves
# registers on its net by a few picoseconds, which the leaf balance below takes up.
source [file dirname [info script]]/macro_clock.tcl
set register_pins {}
foreach {inst sinks} [clock_leaves $block *pclk*] {
  lappend register_pins {*}$sinks
}
tap_macro_clocks $block $register_pins $macro_clock_lead_ps 10.0 BUFx8_ASAP7_75t_L
global_connect
detailed_placement
estimate_parasitics -placement

# Bring the clk register leaves into the clock ECO's window on the estimated wires, by the clock ECO's own
# edits (flavour, size, buffers ahead), so that hold is repaired on the skew that the block will have
set db [ord::get_db]
set clock_balance_stage cts
set clock_balance_tag cts_clock_balance
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_balanced

# Order each scan chain so that consecutive flops share a clock leaf, which takes the leaves' skew out of most
# shift-mode links
source [file dirname [info script]]/scan_order.tcl
order_scan_chains $block 8
estimate_parasitics -placement

# Repair setup with a margin for the extracted wires, then hold at both corners with the margin that routing
# takes; a hold buffer goes in only where the setup slack after it stays above the setup margin
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $cts_setup_margin_ps -max_buffer_percent 30
report_hold_buffer_setup cts $cts_setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

# Save and report
estimate_parasitics -placement
write_db $out_dir/cts.odb
report_stage_timing cts_timing
report_clock_tree cts

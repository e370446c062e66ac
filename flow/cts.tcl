# Clock tree synthesis

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
load_stage place
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use
set block [ord::get_db_block]

# Buffer the scan enable, which functional mode holds constant and repair_design would skip
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Estimate clock wires on M5, which has about a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk, so that the tree builder puts no macro tree ahead of the registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "CTS: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins disconnected"

# Build the clk and pclk trees from LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Hang each SRAM clock pin on the nearest leaf of the register tree of its clock; the tree builder
# puts the clock gates on a tree of their own and names the register tree ROOT_regs
proc nearest_leaf {iterm root} {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${root}_regs\$" [$inst getName]]} continue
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
foreach {iterm net} $sram_clock_pins {
  set leaf [nearest_leaf $iterm [$net getName]]
  set leaf_net [[$leaf findITerm Y] getNet]
  $iterm connect $leaf_net
  puts "CTS: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf_net getName]"
}

# Legalize the tree
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# Leave scan_en free, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree cts_pre_repair

# Repair setup, then hold at both corners with a margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

# Save and report
estimate_parasitics -placement
write_db $out_dir/cts.odb
report_stage_timing cts_timing
report_clock_tree cts

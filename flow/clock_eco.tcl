# Clock leaf ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/eco_route.tcl

load_stage clock_rehang
set ::clock_tree_built 1
read_repair_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Registers that the tree builder hung on a trunk buffer beside its leaf buffers are no leaf's sinks, so the
# balance below would leave them where they are (run r21a's two such registers set the early end of its 50 ps
# skew). Each such net gets a leaf buffer of its own, between the trunk and its registers, at their middle.
set trunk_leaf_master BUFx4_ASAP7_75t_L
proc hang_trunk_registers {block master_name} {
  set master [$::db findMaster $master_name]
  set made {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *pclk* [$net getName]]} continue
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [[$iterm getInst] getMaster]
      set sink_name [$sink getName]
      if {[$sink isBlock] || [string match BUF* $sink_name] || [string match ICG* $sink_name] || [string match INV* $sink_name]} {
        incr cells
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {!$cells || ![llength $registers]} continue
    set name "[$net getName]_trunk_leaf"
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
      error "clock_eco: $name exists"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    puts "clock_eco: [llength $registers] registers on trunk net [$net getName] hung on leaf buffer $name"
    lappend made [list $buffer $net $leaf_net $registers]
  }
  puts "clock_eco: [llength $made] trunk nets with registers given a leaf buffer"
  return $made
}
# Take a trunk leaf out again, or put it back, so that the incremental routing below tracks it as an edit
proc detach_trunk_leaf {trunk_leaf} {
  lassign $trunk_leaf buffer net leaf_net registers
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] disconnect
}
proc attach_trunk_leaf {trunk_leaf} {
  lassign $trunk_leaf buffer net leaf_net registers
  [$buffer findITerm A] connect $net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
set trunk_leaves [hang_trunk_registers $block $trunk_leaf_master]

# Arrivals on the extracted wires; the window is judged at the slow corner only. The trunk leaves' nets have no
# extracted wire, and their registers' offsets from the estimates below take that in.
read_spef -corner slow $::env(EXTRACT_SPEF)

# Bring every register leaf of clk into the window on the extracted arrivals
set clock_balance_stage route
set clock_balance_tag clock_eco
source [file dirname [info script]]/clock_balance.tcl

# Raise the window's low end under late leaves that no edit brings in
# The latest registers then set the skew with the earliest, so the early leaves are slowed until the predicted
# spread leaves 3 ps of the 30 ps for the drift from this prediction to the final database (runs r32, r36 and
# r38: +1.4, 0.0 and +1.3 ps). An attempt that reads the earlier choices repeats these rounds from the same
# state. (Run r39: 286.0 to 316.1 ps predicted after round 3, the top set by leaves that no flavour, size or
# parent brought in.)
set clock_leaf_spread_ps 27.0
set spread_start {}
set all {}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  lappend spread_start [current_config $i]
  lappend all {*}[predict $i]
}
lassign [stats $all] low mean high
if {$high - $low > $clock_leaf_spread_ps} {
  set window_low [expr {$high - $clock_leaf_spread_ps - $clock_leaf_guard_ps}]
  puts [format "clock_eco: predicted spread %.1f ps over %.1f: window now %.1f to %.1f ps" [expr {$high - $low}] \
          $clock_leaf_spread_ps $window_low $window_high]
  for {set round 4} {$round <= 5} {incr round} {
    if {![balance_round $round]} break
    report_predicted "predicted after leaf round $round"
  }
}

# List what these rounds changed
set report [open $report_dir/clock_eco_spread.txt w]
puts $report "# Clock ECO spread rounds: leaf, configuration before and after, predicted arrivals after (ps, slow corner)"
for {set i 0} {$i < [llength $leaves]} {incr i} {
  set config [current_config $i]
  if {$config eq [lindex $spread_start $i]} continue
  lassign [stats [predict $i]] new_low new_mean new_high
  puts $report [format "%s {%s} {%s} predicted %.1f %.1f %.1f" [[dict get [lindex $leaves $i] inst] getName] \
                  [lindex $spread_start $i] $config $new_low $new_mean $new_high]
}
close $report


if {[info exists ::env(CLOCK_ECO_DRY)]} {
  exit 0
}

# Apply the choices again from the routed netlist, with incremental global routing tracking the edits
set final {}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  lappend final [current_config $i]
  apply_config $i [list [dict get [lindex $leaves $i] master] {}]
}
set final_parents [dict create]
dict for {name original} $parents {
  set inst [$block findInst $name]
  dict set final_parents $name [parent_config $inst]
  apply_parent $inst $original
}
foreach trunk_leaf $trunk_leaves {
  detach_trunk_leaf $trunk_leaf
}
eco_snapshot $block
# The trunk leaves count as new cells, to be legalized
foreach trunk_leaf $trunk_leaves {
  dict unset ::eco_places [[lindex $trunk_leaf 0] getName]
}
global_route -start_incremental
dict for {name config} $final_parents {
  apply_parent [$block findInst $name] $config
}
foreach trunk_leaf $trunk_leaves {
  attach_trunk_leaf $trunk_leaf
}
for {set i 0} {$i < [llength $leaves]} {incr i} {
  apply_config $i [lindex $final $i]
}

# Place the new and resized cells, then route what they touched
eco_legalize $block
global_connect
eco_route $block $::env(ECO_NETS) clock_eco
write_db $out_dir/clock_eco.odb

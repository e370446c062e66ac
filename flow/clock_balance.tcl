# Clock leaf balancing, shared by the tree stage and the clock ECO

# The window for every register of clk at the slow corner, with the SDC's derates: its middle (aim) stays under
# the 300 ps allowed for the port registers' mean, and its width leaves room within the plan's 30 ps of skew
# for the leaves' own spread and the prediction's error (guard)
set clock_leaf_aim_ps 294.0
set clock_leaf_half_window_ps 11.0
set clock_leaf_guard_ps 2.0
# A late leaf takes only the tree stage's sizes, and a parent only its other flavour: a larger gate or parent
# adds input load at the far end of a routed trunk net, which the prediction misses (the first run of this
# stage put a dozen such leaves 8 to 21 ps later than predicted, and an ICGx5p33DC leaf over the clock-pin
# slew limit)
# A clock gate whose enable has less setup slack than this is aimed at the top of the window, which gives the
# enable the time by which its clock comes later
set clock_gate_slack_ps 20.0
# Buffers ahead of an early leaf, each chain a trial
# Sizes that a parent of late leaves may take at the tree stage
set clock_parent_buffers {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_pad_chains {
  {BUFx2_ASAP7_75t_L} {BUFx4_ASAP7_75t_L} {BUFx2_ASAP7_75t_SL} {BUFx4_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

# Register leaves of clk, as the tree stage sizes them; the SRAM buffers and pclk are left alone
set leaves {}
foreach {inst sinks} [clock_leaves $block *pclk*] {
  set master [[$inst getMaster] getName]
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  lappend leaves [dict create inst $inst sinks $sinks input $input net [$input getNet] master $master pads {}]
}

# Registers at the sample, frame and residual ports, as the targets measure them
set port_pins [dict create]
foreach pin [get_fanout -from [get_ports {rx_* ref_* frame_*}] -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [get_ports {res_*}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_pins [get_full_name $pin] 1
  }
}

# Late rising arrival at the slow corner, with the SDC's derates, as the targets measure it
proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc stats {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Clock gates whose enables are near failing setup
set late_gates [dict create]
foreach leaf $leaves {
  set name [[dict get $leaf inst] getName]
  if {![string match ICG* [dict get $leaf master]]} continue
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {$slack < $clock_gate_slack_ps} {
    dict set late_gates $name $slack
    puts [format "$::clock_balance_tag: gate %s enable slack %.1f ps: aimed at the top of the window" $name $slack]
  }
}

# The caller sets clock_balance_stage (cts or route) and clock_balance_tag, and loads the stage with the repair
# constraints and, after routing, the extracted wires at the slow corner. After routing the arrivals are the
# extracted ones; at the tree stage they are the estimates plus the trunk's
# mean offset from estimate to extracted wire, so that the window means the same at both stages
set extracted {}
foreach leaf $leaves {
  if {$clock_balance_stage eq "cts"} {
    lappend extracted [lmap value [arrivals [dict get $leaf sinks]] {expr {$value + $clock_tree_trunk_offset_ps}}]
  } else {
    lappend extracted [arrivals [dict get $leaf sinks]]
  }
}

# Clock-pin slews on the extracted wires: a leaf keeps its registers under the leaf limit, or under what they
# had if they were over it already
proc slews {pins} {
  lmap pin $pins {get_property $pin slew_max_rise}
}
set extracted_slews {}
foreach leaf $leaves {
  lappend extracted_slews [slews [dict get $leaf sinks]]
}

# Estimates on the same netlist give each register's offset from extracted to estimated, for arrival and slew
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set offsets {}
set slew_offsets {}
set slew_limits {}
foreach leaf $leaves values $extracted slew_values $extracted_slews {
  lappend offsets [lmap estimate [arrivals [dict get $leaf sinks]] value $values {expr {$value - $estimate}}]
  lappend slew_offsets [lmap estimate [slews [dict get $leaf sinks]] value $slew_values {expr {$value - $estimate}}]
  lappend slew_limits [tcl::mathfunc::max $clock_leaf_max_slew {*}$slew_values]
}

# Predicted arrivals of leaf i: its estimate now plus its offsets
proc predict {i} {
  set leaf [lindex $::leaves $i]
  lmap estimate [arrivals [dict get $leaf sinks]] offset [lindex $::offsets $i] {expr {$estimate + $offset}}
}

# Predicted worst clock-pin slew of leaf i
proc predict_slew {i} {
  set leaf [lindex $::leaves $i]
  tcl::mathfunc::max {*}[lmap estimate [slews [dict get $leaf sinks]] offset [lindex $::slew_offsets $i] {expr {$estimate + $offset}}]
}

proc summarize {label per_leaf} {
  set all {}
  set ports {}
  foreach leaf $::leaves values $per_leaf {
    foreach pin [dict get $leaf sinks] value $values {
      lappend all $value
      if {[dict exists $::port_pins [get_full_name $pin]]} {
        lappend ports $value
      }
    }
  }
  lassign [stats $all] low mean high
  lassign [stats $ports] port_low port_mean port_high
  puts [format "$::clock_balance_tag: %s: %d registers %.1f to %.1f ps (spread %.1f, mean %.1f); %d port registers %.1f to %.1f ps, mean %.1f" \
          $label [llength $all] $low $high [expr {$high - $low}] $mean [llength $ports] $port_low $port_high $port_mean]
}
summarize "extracted" $extracted

# The window: leaves whose registers reach outside it are edited
set window_low [expr {$clock_leaf_aim_ps - $clock_leaf_half_window_ps}]
set window_high [expr {$clock_leaf_aim_ps + $clock_leaf_half_window_ps}]
puts [format "$::clock_balance_tag: window %.1f to %.1f ps, aim %.1f ps, guard %.1f ps" $window_low $window_high $clock_leaf_aim_ps $clock_leaf_guard_ps]

# How far a leaf's predicted registers lie outside the window less the guard
proc excess {values} {
  lassign [stats $values] low mean high
  expr {max(0.0, $high - ($::window_high - $::clock_leaf_guard_ps), ($::window_low + $::clock_leaf_guard_ps) - $low)}
}

# Where a leaf's mean should come: the aim, or for a gate near failing, as late as the window allows
proc leaf_aim {i values} {
  lassign [stats $values] low mean high
  if {[dict exists $::late_gates [[dict get [lindex $::leaves $i] inst] getName]]} {
    return [expr {$::window_high - $::clock_leaf_guard_ps - ($high - $mean)}]
  }
  return $::clock_leaf_aim_ps
}

# A configuration is {leaf master, masters of the buffers ahead of it}. Buffers ahead are placed on the leaf.
set pad_count 0
proc apply_config {i config} {
  set leaf [lindex $::leaves $i]
  lassign $config master pads
  set inst [dict get $leaf inst]
  set input [dict get $leaf input]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$::db findMaster $master]
  }
  # Take the old buffers out
  if {[$input getNet] ne [dict get $leaf net]} {
    $input disconnect
    $input connect [dict get $leaf net]
  }
  set old_nets [lmap pad [dict get $leaf pads] {[$pad findITerm Y] getNet}]
  foreach pad [dict get $leaf pads] {
    odb::dbInst_destroy $pad
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  # Chain the new ones from the leaf's net to its input
  lassign [$inst getLocation] x y
  set previous [dict get $leaf net]
  set created {}
  set index 0
  foreach pad_master $pads {
    set name "[$inst getName]_${::clock_balance_stage}_clkpad_$index"
    set pad [odb::dbInst_create $::block [$::db findMaster $pad_master] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect $previous
    [$pad findITerm Y] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend created $pad
    set previous $net
    incr index
  }
  if {[llength $pads]} {
    $input disconnect
    $input connect $previous
  }
  dict set leaf pads $created
  lset ::leaves $i $leaf
}

proc current_config {i} {
  set leaf [lindex $::leaves $i]
  list [[[dict get $leaf inst] getMaster] getName] [lmap pad [dict get $leaf pads] {[$pad getMaster] getName}]
}

proc flavour_of {master} {
  regexp {_ASAP7_75t_(L|SL)$} $master -> flavour
  return $flavour
}
proc with_flavour {master flavour} {
  regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$flavour"
}
proc drive {master} {
  regexp {x(\d+)(p(\d+))?} $master -> size fraction digits
  expr {$fraction eq "" ? double($size) : double("$size.$digits")}
}

# Configurations worth a trial, cheapest first. A late leaf tries its other flavour and larger sizes, an early
# one its LVT flavour, smaller sizes and buffers ahead (with the leaf in either flavour); a leaf that already
# has buffers ahead tries all of them.
proc candidates {i late} {
  set leaf [lindex $::leaves $i]
  set original [dict get $leaf master]
  set sizes [expr {[string match ICG* $original] ? $::clock_leaf_gates : $::clock_leaf_buffers}]
  set padded [llength [dict get $leaf pads]]
  set configs {}
  if {$late || $padded} {
    lappend configs [list [with_flavour $original SL] {}]
    foreach flavour {SL L} {
      foreach size $sizes {
        if {[drive $size] > [drive $original]} {
          lappend configs [list [with_flavour $size $flavour] {}]
        }
      }
    }
  }
  if {!$late || $padded} {
    lappend configs [list [with_flavour $original L] {}]
    foreach size $sizes {
      if {[drive $size] < [drive $original]} {
        lappend configs [list [with_flavour $size L] {}]
      }
    }
    foreach chain $::clock_pad_chains {
      foreach flavour {L SL} {
        lappend configs [list [with_flavour $original $flavour] $chain]
      }
    }
  }
  if {$padded} {
    lappend configs [list $original {}]
  }
  lsearch -all -inline -not -exact [lsort -unique $configs] [current_config $i]
}

proc cost {config} {
  lassign $config master pads
  expr {[llength $pads] * 10 + ([drive $master] != [drive [dict get [lindex $::leaves $::cost_leaf] master]] ? 2 : 0) +
        ([flavour_of $master] ne [flavour_of [dict get [lindex $::leaves $::cost_leaf] master]] ? 1 : 0)}
}

# Scores are {excess cost distance ...}: least excess first, then least cost, then the mean nearest the aim;
# for a gate aimed late, the distance (to 1 ps) before the cost
proc better {i score best} {
  lassign $score excess cost distance
  lassign $best best_excess best_cost best_distance
  if {$excess < $best_excess - 0.05} {
    return 1
  }
  if {$excess > $best_excess + 0.05} {
    return 0
  }
  if {[dict exists $::late_gates [[dict get [lindex $::leaves $i] inst] getName]]} {
    if {$distance < $best_distance - 1.0} {
      return 1
    }
    if {$distance > $best_distance + 1.0} {
      return 0
    }
  }
  expr {$cost < $best_cost || ($cost == $best_cost && $distance < $best_distance)}
}

# One round: each leaf outside the window tries its candidates, all leaves at once, candidate k in trial k;
# each keeps the best: least excess, then least cost, then the mean nearest the aim. Registers must keep
# their clock slew under the leaf limit.
proc balance_round {round} {
  set predicted {}
  for {set i 0} {$i < [llength $::leaves]} {incr i} {
    lappend predicted [predict $i]
  }
  set chosen [dict create]
  set options [dict create]
  set start [dict create]
  for {set i 0} {$i < [llength $::leaves]} {incr i} {
    set values [lindex $predicted $i]
    lassign [stats $values] low mean high
    set aim [leaf_aim $i $values]
    if {[excess $values] <= 0 && abs($mean - $aim) < 3.0} continue
    set late [expr {[excess $values] > 0 ? $high - $::window_high > $::window_low - $low : $mean > $aim}]
    set ::cost_leaf $i
    set config [current_config $i]
    dict set start $i $config
    dict set options $i [candidates $i $late]
    dict set chosen $i [list [excess $values] [cost $config] [expr {abs($mean - $aim)}] $config $values]
  }
  puts "$::clock_balance_tag: round $round: [dict size $options] leaves outside the window"
  if {![dict size $options]} {
    return 0
  }
  set trials [tcl::mathfunc::max {*}[lmap {i list} $options {llength $list}]]
  for {set k 0} {$k < $trials} {incr k} {
    set tried {}
    dict for {i list} $options {
      if {$k < [llength $list]} {
        apply_config $i [lindex $list $k]
        lappend tried $i
      }
    }
    estimate_parasitics -placement
    foreach i $tried {
      set values [predict $i]
      set leaf [lindex $::leaves $i]
      if {[predict_slew $i] > [lindex $::slew_limits $i] + 0.05} continue
      lassign [stats $values] low mean high
      set ::cost_leaf $i
      set config [lindex [dict get $options $i] $k]
      set score [list [excess $values] [cost $config] [expr {abs($mean - [leaf_aim $i $values])}] $config $values]
      if {[better $i $score [dict get $chosen $i]]} {
        dict set chosen $i $score
      }
    }
    # Each leaf back to its best so far
    foreach i $tried {
      apply_config $i [lindex [dict get $chosen $i] 3]
    }
    puts "$::clock_balance_tag: round $round trial $k: [llength $tried] leaves"
  }
  # The round's choices stand, each judged again with all the others in place; a leaf that comes out worse
  # than it started the round goes back
  set before [dict create]
  dict for {i score} $chosen {
    dict set before $i [list [dict get $start $i] [lindex $predicted $i]]
    apply_config $i [lindex $score 3]
  }
  estimate_parasitics -placement
  for {set pass 1} {$pass <= 3} {incr pass} {
    set reverted 0
    dict for {i previous} $before {
      lassign $previous config values
      set now [predict $i]
      set ::cost_leaf $i
      set old_score [list [excess $values] 0 [expr {abs([lindex [stats $values] 1] - [leaf_aim $i $values])}]]
      set new_score [list [excess $now] 0 [expr {abs([lindex [stats $now] 1] - [leaf_aim $i $now])}]]
      if {[current_config $i] ne $config && [better $i $old_score $new_score]} {
        apply_config $i $config
        incr reverted
      }
    }
    puts "$::clock_balance_tag: round $round check $pass: $reverted leaves back to where they started"
    if {!$reverted} break
    estimate_parasitics -placement
  }
  return [dict size $options]
}

# Parents of the leaves that stay late: the SLVT flavour, which keeps the outline and the input load. Each parent
# keeps the trial that brings its latest child furthest in.
set parents [dict create]
proc parent_config {inst} {
  set input [$inst findITerm A]
  list [[$inst getMaster] getName] [[$input getNet] getName]
}
proc apply_parent {inst config} {
  lassign $config master net_name
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$::db findMaster $master]
  }
  set input [$inst findITerm A]
  if {[[$input getNet] getName] ne $net_name} {
    $input disconnect
    $input connect [$::block findNet $net_name]
  }
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc parent_round {} {
  # Every leaf of each parent, and the parents with a leaf that stays late
  set children [dict create]
  set late [dict create]
  for {set i 0} {$i < [llength $::leaves]} {incr i} {
    set parent [driver_inst [dict get [lindex $::leaves $i] net]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
    dict lappend children [$parent getName] $i
    lassign [stats [predict $i]] low mean high
    if {$high > $::window_high - $::clock_leaf_guard_ps + 0.05} {
      dict set late [$parent getName] 1
    }
  }
  puts "$::clock_balance_tag: parents: [dict size $late] parents of late leaves"
  set options [dict create]
  set chosen [dict create]
  foreach name [dict keys $late] {
    set inst [$::block findInst $name]
    set original [parent_config $inst]
    if {![dict exists $::parents $name]} {
      dict set ::parents $name $original
    }
    lassign $original master net_name
    set configs [list [list [with_flavour $master SL] $net_name]]
    # At the tree stage the estimate sees a parent's input load, so a parent may also take a larger size, or
    # its grandparent's input net
    if {$::clock_balance_stage eq "cts"} {
      foreach size $::clock_parent_buffers {
        if {[drive $size] > [drive $master]} {
          lappend configs [list [with_flavour $size L] $net_name] [list [with_flavour $size SL] $net_name]
        }
      }
      set grandparent [driver_inst [$::block findNet $net_name]]
      if {$grandparent ne "NULL" && [string match BUF* [[$grandparent getMaster] getName]]} {
        set up [[[$grandparent findITerm A] getNet] getName]
        lappend configs [list $master $up] [list [with_flavour $master SL] $up]
      }
    }
    dict set options $name [lsearch -all -inline -not -exact $configs $original]
    set worst [tcl::mathfunc::max {*}[lmap i [dict get $children $name] {excess [predict $i]}]]
    dict set chosen $name [list $worst 0 $original]
  }
  # Cost: 1 for a flavour swap, 2 for a size, 3 for a move up
  set trials [tcl::mathfunc::max 0 {*}[lmap {name list} $options {llength $list}]]
  for {set k 0} {$k < $trials} {incr k} {
    set tried {}
    dict for {name list} $options {
      if {$k < [llength $list]} {
        apply_parent [$::block findInst $name] [lindex $list $k]
        lappend tried $name
      }
    }
    estimate_parasitics -placement
    foreach name $tried {
      set config [lindex [dict get $options $name] $k]
      lassign $config master net_name
      lassign [dict get $::parents $name] original_master original_net
      set cost [expr {$net_name ne $original_net ? 3 : ([drive $master] != [drive $original_master] ? 2 : 1)}]
      set worst [tcl::mathfunc::max {*}[lmap i [dict get $children $name] {excess [predict $i]}]]
      lassign [dict get $chosen $name] best_worst best_cost
      if {$worst < $best_worst - 0.05 || ($worst <= $best_worst + 0.05 && $cost < $best_cost)} {
        dict set chosen $name [list $worst $cost $config]
      }
    }
    foreach name $tried {
      apply_parent [$::block findInst $name] [lindex [dict get $chosen $name] 2]
    }
    puts "$::clock_balance_tag: parents trial $k: [llength $tried] parents"
  }
  dict for {name best} $chosen {
    puts [format "$::clock_balance_tag: parent %s: %s -> %s, worst excess of its leaves %.1f ps" $name [dict get $::parents $name] \
            [lindex $best 2] [lindex $best 0]]
  }
  estimate_parasitics -placement
}

proc report_predicted {label} {
  set predicted {}
  for {set i 0} {$i < [llength $::leaves]} {incr i} {
    lappend predicted [predict $i]
  }
  summarize $label $predicted
}
# The rounds, or the choices that an earlier attempt of this stage made on the same database: an attempt that
# the router stops (DRT-1231) starts again from the route database, and the trials repeat exactly
set choices_file [expr {$clock_balance_stage eq "route" && [info exists ::env(CLOCK_ECO_CHOICES)] ? $::env(CLOCK_ECO_CHOICES) : ""}]
if {$choices_file ne "" && [file exists $choices_file]} {
  source $choices_file
  dict for {name config} $clock_eco_parent_choices {
    set inst [$block findInst $name]
    dict set parents $name [parent_config $inst]
    apply_parent $inst $config
  }
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    set name [[dict get [lindex $leaves $i] inst] getName]
    if {[dict exists $clock_eco_leaf_choices $name]} {
      apply_config $i [dict get $clock_eco_leaf_choices $name]
    }
  }
  estimate_parasitics -placement
  puts "$::clock_balance_tag: choices of an earlier attempt read from $choices_file"
  report_predicted "predicted with those choices"
} else {
  balance_round 1
  report_predicted "predicted after leaf round 1"
  parent_round
  report_predicted "predicted after the parents"
  for {set round 2} {$round <= 3} {incr round} {
    if {![balance_round $round]} break
    report_predicted "predicted after leaf round $round"
  }
  if {$choices_file ne ""} {
    set choices [open $choices_file.tmp w]
    puts $choices "# Clock ECO choices, written by flow/clock_balance.tcl for a later attempt on the same route database"
    set leaf_choices [dict create]
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      dict set leaf_choices [[dict get [lindex $leaves $i] inst] getName] [current_config $i]
    }
    set parent_choices [dict create]
    dict for {name original} $parents {
      dict set parent_choices $name [parent_config [$block findInst $name]]
    }
    puts $choices [list set clock_eco_leaf_choices $leaf_choices]
    puts $choices [list set clock_eco_parent_choices $parent_choices]
    close $choices
    file rename -force $choices_file.tmp $choices_file
  }
}

# What changed, leaf by leaf
set report [open $report_dir/$clock_balance_tag.txt w]
puts $report "# Clock leaf ECO: leaf, master before and after, buffers ahead, extracted and predicted arrivals (ps, slow corner)"
set swaps 0
set resized 0
set padded 0
set pads 0
for {set i 0} {$i < [llength $leaves]} {incr i} {
  set leaf [lindex $leaves $i]
  lassign [current_config $i] master chain
  if {$master eq [dict get $leaf master] && ![llength $chain]} continue
  if {[llength $chain]} {
    incr padded
    incr pads [llength $chain]
  } elseif {[drive $master] != [drive [dict get $leaf master]]} {
    incr resized
  } else {
    incr swaps
  }
  lassign [stats [lindex $extracted $i]] low mean high
  lassign [stats [predict $i]] new_low new_mean new_high
  puts $report [format "%s %s %s {%s} extracted %.1f %.1f %.1f predicted %.1f %.1f %.1f" [[dict get $leaf inst] getName] \
                  [dict get $leaf master] $master [join $chain " "] $low $mean $high $new_low $new_mean $new_high]
}
dict for {name original} $parents {
  set config [parent_config [$block findInst $name]]
  if {$config ne $original} {
    puts $report "parent $name [lindex $original 0] [lindex $config 0] input [lindex $original 1] -> [lindex $config 1]"
  }
}
close $report
puts "$::clock_balance_tag: $swaps leaves changed flavour only, $resized resized, $padded given $pads buffers ahead"

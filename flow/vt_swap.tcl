# Flavour swap on the routed database, after the timing ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
load_stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_repair_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
report_stage_timing vt_swap_before

# Swap until every path meets the target and this margin, or nothing is left to swap
set swap_margin_ps 3.0
set setup_goal [expr {$setup_target_ps + $swap_margin_ps}]
set max_rounds 12
set max_paths 500

proc dont_use_master {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The SLVT twin of an LVT logic cell on a data path, or "": flops, clock gates, macros, tie cells and the
# clock network's cells keep their flavour
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin_name ${base}_ASAP7_75t_SL
  if {[dont_use_master $twin_name]} {
    return ""
  }
  set twin [$::db findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst hold slack at the pins of an instance, in ps
proc inst_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [sta::time_sta_ui [get_property $pin slack_min]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Instances on a path's data part: a path from a register or macro lists the clock network up to its clock
# pin first, so the cells after the first register or macro count, up to the endpoint
proc sequential_inst {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
proc data_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} continue
    lappend insts $inst
  }
  for {set index 0} {$index < [llength $insts] - 1} {incr index} {
    if {[sequential_inst [lindex $insts $index]]} {
      return [lrange $insts $index+1 end]
    }
  }
  return $insts
}

set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "vt_swap: on the extracted wires setup %.1f ps, hold %.1f ps; goal %.1f ps" $start_setup $start_hold $setup_goal]

set swapped 0
set undone 0
set tried [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $setup_goal} break

  # LVT cells on the paths below the goal, each path's cells once
  set candidates [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
               -slack_max $setup_goal]
  foreach path_end $paths {
    foreach inst [data_path_insts $path_end] {
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        dict set candidates $name [list $inst $twin]
      }
    }
  }
  if {![dict size $candidates]} {
    puts [format "vt_swap: round %d, worst setup %.1f ps, no LVT cell left on %d paths" $round $worst [llength $paths]]
    break
  }

  # Swap them all, then undo each swap whose cell's pins now miss the hold margin
  set round_swaps {}
  dict for {name pair} $candidates {
    lassign $pair inst twin
    dict set tried $name 1
    lappend round_swaps [list $inst [$inst getMaster] $twin]
    $inst swapMaster $twin
  }
  set round_undone 0
  foreach swap $round_swaps {
    lassign $swap inst old twin
    if {[inst_hold_slack $inst] < $eco_hold_margin_ps} {
      $inst swapMaster $old
      incr round_undone
    }
  }
  incr swapped [expr {[llength $round_swaps] - $round_undone}]
  incr undone $round_undone
  puts [format "vt_swap: round %d, %d paths under %.1f ps (worst %.1f ps): %d cells swapped, %d undone for hold; now setup %.1f ps, hold %.1f ps" \
          $round [llength $paths] $setup_goal $worst [llength $round_swaps] $round_undone \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set end_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set end_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "vt_swap: %d cells swapped to SLVT, %d undone for hold; setup %.1f -> %.1f ps, hold %.1f -> %.1f ps on the extracted wires" \
        $swapped $undone $start_setup $end_setup $start_hold $end_hold]
if {$end_hold < [expr {min($start_hold, 0.0)}]} {
  error "vt_swap: hold fell from $start_hold to $end_hold ps"
}
report_stage_timing vt_swap

# Save; wires and placement are those of the timing ECO
write_db $out_dir/$::env(ECO_OUT).odb

# Timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
load_stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_repair_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Time on the routed wires, extracted in a session of its own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
report_stage_timing eco_before

# Note each cell's place and each net's pins, to find what the repair touches
source [file dirname [info script]]/eco_route.tcl
eco_snapshot $block

# Track the edits for incremental global routing
global_route -start_incremental

# Give the far loads of a net a buffer for each group, placed among them. On a long net the extracted wire
# is far slower than the placement estimate, so repair_timing and repair_design, which judge the nets that
# they change by that estimate, see nothing to gain by buffering it.
source [file dirname [info script]]/clock_gates.tcl
proc split_far_loads {block nets distance group extent master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set split_nets {}
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    set buffers 0
    foreach loads [bisect_sinks $far $group [expr {round($extent * $dbu)}]] {
      set buffer [odb::dbInst_create $block $master "eco_split_[incr ::eco_splits]"]
      set split [odb::dbNet_create $block "eco_split_net_$::eco_splits"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $split
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $split
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    lappend split_nets $name
    puts "eco: $name: [llength $far] loads beyond $distance um split over $buffers buffers"
  }
  return $split_nets
}
set eco_splits 0

# Nets over 90% of the slew limit on the extracted wires; the limit is Liberty's 320 ps
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set slow_nets [dict create]
set slow_sta_nets [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $slew_report] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 1} {
    dict set slow_nets [get_full_name $net] [sta::sta_to_db_net $net]
    dict set slow_sta_nets [get_full_name $net] $net
  }
}

# Nets whose extracted wire adds more than 25 ps to a path within the setup margin
set long_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 15 -group_path_count 500 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property [lindex $previous 0] direction] eq "output" &&
        $arrival - [lindex $previous 1] > 25} {
      set net [get_nets -of_objects $pin]
      dict set long_nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
    set previous [list $pin $arrival]
  }
}
puts "eco: [dict size $slow_nets] nets near the slew limit, [dict size $long_nets] with long wires on near-failing paths"
set split [split_far_loads $block [dict merge $slow_nets $long_nets] 15 16 15 BUFx4_ASAP7_75t_L]
puts "eco: [llength $split] nets split with $eco_splits buffers"

# Upsize the driver of each other net near the slew limit about three times; repair_design judges a net on
# its own wire estimate, so it leaves a long wire from a small driver
set upsized [dict create]
dict for {name net} $slow_sta_nets {
  if {$name in $split} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {[dict exists $upsized [get_full_name $inst]] || ![regexp {^(.+)x(\d+)_ASAP7_75t_(L|SL)$} $cell -> base size flavour]} continue
    set choice ""
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
      if {[regexp {x(\d+)_} [get_name $candidate] -> drive] && $drive >= 3 * $size &&
          ($choice eq "" || $drive < $choice_drive)} {
        set choice [get_name $candidate]
        set choice_drive $drive
      }
    }
    if {$choice eq ""} continue
    replace_cell $inst $choice
    dict set upsized [get_full_name $inst] $choice
    puts "eco: [get_full_name $inst] $cell -> $choice for the slew on $name"
  }
}

# Repair slew, then setup with a margin for the rerouted nets, then hold at both corners. The repair judges
# each net that it changes by its placement estimate, which read 27 ps better than the routed wire on the worst
# path of run clean-t4 after the split, so the setup margin covers that
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Route again the nets that the edits touched
eco_route $block $::env(ECO_NETS) eco

# Save, then report on the wires that the ECO estimates
write_db $out_dir/eco.odb

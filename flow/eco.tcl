# Timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
load_stage $::env(ECO_STAGE)

# The stage runs this script twice. The first pass repairs the database after the clock ECO; the second reads
# the first pass's own routing, extracted, and repairs only what fails there: the first pass judges the nets
# that it changes by placement estimates and routes again every net near its edits, so a net that it did not
# change can come out slower (in run t7 a scan enable net of 63 pins went from 147.8 to 337.5 ps of slew at the
# fast corner, over the 320 ps limit, on a longer route)
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_tag [expr {$eco_pass == 1 ? "eco" : "eco_pass$eco_pass"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set ::clock_tree_built 1
read_repair_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# Time on the routed wires, extracted in a session of its own. The repair commands are told to estimate each
# net that they change by placement and keep the extracted wires of all others; without that they took a
# changed net for one without wire (EST-0027, "Using wire load models"), and in the eighth sign-off run a clone
# 16 um from its driver's other loads read +35.3 ps and came out -35.4
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
est::set_parasitics_src placement
report_stage_timing ${eco_tag}_before

# What fails on the extracted wires: slew within 10% of its limit, capacitance over its limit, setup or hold
proc eco_electrical_violators {} {
  set_max_transition 288 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} $report]]
}
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set start_electrical [eco_electrical_violators]
puts [format "$eco_tag: on the extracted wires setup %.1f ps, hold %.1f ps, %d pins near the slew or capacitance limit" \
        $start_setup $start_hold $start_electrical]
if {$eco_pass > 1 && $start_setup >= $setup_target_ps && $start_hold >= 0 && $start_electrical == 0} {
  puts "$eco_tag: nothing fails; the first pass's database is kept as it is"
  file copy -force $out_dir/$::env(ECO_STAGE).odb $out_dir/$eco_out.odb
  exit 0
}

# Note each cell's place and each net's pins, to find what the repair touches
source [file dirname [info script]]/eco_route.tcl
eco_snapshot $block

# Track the edits for incremental global routing
global_route -start_incremental

# Repair slew and capacitance on the extracted wires first; this also readies the estimator for the single
# nets that the edits below make, each estimated by placement as soon as it is made
repair_design -slew_margin 10 -cap_margin 10
proc estimate_db_net {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "" || $sta_net eq "NULL"} {
    error "eco: net [$net getName] not found for its estimate"
  }
  est::estimate_parasitic_net $sta_net
}

# Give the far loads of a net a buffer for each group, placed among them. On a long net the extracted wire
# is far slower than the placement estimate, so repair_timing and repair_design, which judge the nets that
# they change by that estimate, see nothing to gain by buffering it. Each pass names its buffers by its own
# tag, since the second pass works on the first pass's database.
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
      set buffer [odb::dbInst_create $block $master "${::eco_tag}_split_[incr ::eco_splits]"]
      set split [odb::dbNet_create $block "${::eco_tag}_split_net_$::eco_splits"]
      if {$buffer eq "NULL" || $split eq "NULL"} {
        error "eco: ${::eco_tag}_split_$::eco_splits or its net already exists"
      }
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
      estimate_db_net $split
      incr buffers
    }
    estimate_db_net $net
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
if {$eco_pass > 1 && $start_setup >= $setup_target_ps} {
  set long_nets [dict create]
}
puts "eco: [dict size $slow_nets] nets near the slew limit, [dict size $long_nets] with long wires on near-failing paths"
set split [split_far_loads $block [dict merge $slow_nets $long_nets] 15 16 15 BUFx4_ASAP7_75t_L]
puts "$eco_tag: [llength $split] nets split with $eco_splits buffers"

# Upsize the driver of each net still near the slew limit about three times; repair_design judges a net
# that it buffers or sizes by its placement estimate, so it can leave a long routed wire from a small driver.
# A split net is upsized too, since its driver still reaches the new buffers, which stand by their loads.
set upsized [dict create]
dict for {name net} $slow_sta_nets {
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

# Remove a buffer by moving its loads to its input net. This is done on the database, since remove_buffers
# asks the global router to merge the two nets' routes, which it holds only for nets that it routed in this
# session (GRT-0703); the merged net is estimated at once and routed again with the others.
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    return 0
  }
  set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$inst findITerm Y]]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  estimate_db_net $input_net
  return 1
}

# Take out the tree stage's hold buffers that a near-failing setup path runs through and that hold no longer
# needs. The tree stage repaired hold with a 15 ps margin against the skew that it left; once the clock ECO has
# balanced the leaves on the extracted wires, some of these buffers only delay a setup path (four of them, 94 ps,
# on the worst path after the clock ECO of run t5). A buffer goes when the hold slack through it, less its own
# delay, keeps the margin; the hold repair below puts back what the margin misses.
proc remove_spare_hold_buffers {setup_margin hold_margin} {
  set removed 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
      set output [get_pins -quiet [get_full_name $inst]/Y]
      if {[llength $output] != 1} continue
      set setup [get_property $output slack_max]
      if {$setup < $setup_margin} {
        lappend candidates [list $setup [get_full_name $inst]]
      }
    }
    set count 0
    foreach candidate [lsort -real -index 0 $candidates] {
      set name [lindex $candidate 1]
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      if {[get_property $output slack_max] >= $setup_margin} continue
      set delay 0.0
      foreach edge {rise fall} {
        foreach side {min max} {
          set delay [expr {max($delay, [get_property $output arrival_${side}_$edge] - [get_property $input arrival_${side}_$edge])}]
        }
      }
      if {[get_property $output slack_min] - $delay < $hold_margin} continue
      if {[remove_buffer $name]} {
        incr count
      }
    }
    incr removed $count
    puts [format "eco: hold buffers, pass %d: %d of %d under %.0f ps of setup slack removed; setup %.1f ps, hold %.1f ps" \
            $pass $count [llength $candidates] $setup_margin [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$count} break
  }
  return $removed
}
if {$eco_pass == 1} {
  puts "eco: [remove_spare_hold_buffers 30 10] hold buffers removed"
}

# Repair slew on the new nets, then setup with a margin for the rerouted nets, then hold at both corners. Gate
# cloning is left out: it places the clone among its loads, away from the routed wire, and in the eighth
# sign-off run the clone's extracted wire cost 70 ps on the worst path. The second pass repairs setup only
# where its extracted wires miss the release's setup target (in run r20d the first pass left +11.0 ps there,
# against +12.2, and the second pass, finding nothing that failed, kept that database).
repair_design -slew_margin 10 -cap_margin 10
if {$eco_pass == 1 || $start_setup < $setup_target_ps} {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_gate_cloning
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_hold_setup_guard_ps -max_buffer_percent 5
report_hold_buffer_setup $eco_tag $setup_target_ps
detailed_placement
check_placement -verbose

# Route again the nets that the edits touched, keeping the clock wires that the clock ECO balanced
eco_route $block $::env(ECO_NETS) $eco_tag 1

# Save
write_db $out_dir/$eco_out.odb

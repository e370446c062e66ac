# Stage reports

set units {u_delay u_echo u_notch0 u_notch1 u_rls u_context u_residual u_apb}

# Return ps from the timer's internal time
proc in_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Write timing at the slow corner: totals, then the worst path into each unit
proc report_stage_timing {stage} {
  set summary [open $::report_dir/${stage}_summary.txt w]
  puts $summary "# $stage: setup at the slow corner, written by flow/reports.tcl"
  puts $summary "wns_ps [in_ps [sta::worst_slack_cmd max]]"
  puts $summary "tns_ps [in_ps [sta::total_negative_slack_cmd max]]"
  puts $summary "hold_wns_ps [in_ps [sta::worst_slack_cmd min]]"

  # Count cells and flavours; taps are physical only
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  puts $summary "cells $cells"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "utilization_pct %.1f" [expr {100 * $area / ([$core dx] * double([$core dy]))}]]

  sta::redirect_file_begin $::report_dir/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  # Find each unit's registers by name
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach unit $::units {
      if {[string match "$unit.*" $name]} {
        dict lappend data_pins $unit $pin
        break
      }
    }
  }
  sta::redirect_file_begin $::report_dir/${stage}_units.rpt
  foreach unit $::units {
    if {![dict exists $data_pins $unit]} {
      puts "No registers found for $unit"
      continue
    }
    puts "Worst path into $unit"
    report_checks -path_delay max -corner slow -to [dict get $data_pins $unit] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  sta::redirect_file_end
  foreach unit $::units {
    if {![dict exists $data_pins $unit]} {
      puts $summary "$unit none"
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [dict get $data_pins $unit]] 0]
    puts $summary "$unit [in_ps [$path slack]] [get_full_name [[$path vertex] pin]]"
  }
  close $summary
  puts "Timing at $stage:"
  puts [exec cat $::report_dir/${stage}_summary.txt]
}

# Write die, core, macro and cell boxes by unit for the layout picture; logic takes the unit of the registers it feeds
proc write_layout_boxes {file_name} {
  set block [ord::get_db_block]
  set unit_of [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set kind ""
    foreach unit $::units {
      if {[string match "$unit.*" [$inst getName]]} {
        set kind $unit
        break
      }
    }
    if {$kind ne ""} {
      dict set unit_of $inst $kind
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pending $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set left {}
    foreach inst $pending {
      set kind ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $unit_of [$load getInst]]} {
            set kind [dict get $unit_of [$load getInst]]
            break
          }
        }
      }
      if {$kind eq ""} {
        lappend left $inst
      } else {
        dict set unit_of $inst $kind
      }
    }
    set pending $left
  }

  set file [open $file_name w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "other"}]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    }
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $file "pin [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
  }
  close $file
}

# Count the hold buffers and those whose output has less setup slack than the guard, at the slow corner
proc report_hold_buffer_setup {stage guard_ps} {
  set count 0
  set under {}
  foreach inst [get_cells -quiet hold*] {
    set output [get_pins -quiet [get_full_name $inst]/Y]
    if {[llength $output] != 1} continue
    incr count
    set slack [get_property $output slack_max]
    if {$slack < $guard_ps} {
      lappend under [format "%s %.1f" [get_full_name $inst] $slack]
    }
  }
  set file [open $::report_dir/${stage}_hold_buffers.txt w]
  puts $file "# $stage: hold buffers and those with setup slack under $guard_ps ps at their output (slow corner), written by flow/reports.tcl"
  puts $file "hold_buffers $count"
  puts $file "hold_buffers_under_guard [llength $under]"
  foreach line $under {
    puts $file $line
  }
  close $file
  puts "$stage: $count hold buffers, [llength $under] with setup slack under $guard_ps ps"
}

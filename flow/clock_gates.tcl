# Clock gate cloning

# Split a list of {iterm x y} into groups of at most max_sinks and at most max_extent wide and high, by
# halving along the longer side
proc bisect_sinks {sinks max_sinks max_extent} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && max($width, $height) <= $max_extent} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]

  # Cut at a multiple of max_sinks so that the groups come out nearly full
  set groups [expr {max(2, ([llength $sorted] + $max_sinks - 1) / $max_sinks)}]
  set cut [expr {(($groups + 1) / 2) * [llength $sorted] / $groups}]
  concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_extent] \
    [bisect_sinks [lrange $sorted $cut end] $max_sinks $max_extent]
}

# Give each group of at most max_sinks registers within max_extent um behind a clock gate a gate of its
# own, placed in the middle of the group, so that a gated register sits as deep in the tree as a free one
proc clone_clock_gates {block max_sinks max_extent master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set clones 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [bisect_sinks $sinks $max_sinks [expr {round($max_extent * [$block getDbUnitsPerMicron])}]]
    $gate swapMaster $master
    incr gates

    # The first group stays on the original gate and net
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set clone $gate
        set net $output
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $net setSigType CLOCK
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "CTS: $gates clock gates as $master_name, $clones clones added for groups of at most $max_sinks registers within $max_extent um"
}

# Leaf drivers of the clock trees, nets that match skip_pattern aside: buffers and clock gates whose
# output reaches register clock pins and no other clock cell; returns {inst sink_pins ...}
proc clock_leaves {block skip_pattern} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match $skip_pattern [$net getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock]} {
        set leaf 0
        break
      }
      set sink_name [$sink_master getName]
      if {[string match BUF* $sink_name] || [string match ICG* $sink_name] || [string match INV* $sink_name]} {
        set leaf 0
        break
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
    if {$leaf && [llength $sinks]} {
      lappend leaves $inst $sinks
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Size each leaf buffer and clock gate so that the mean arrival at its registers comes closest to the
# median over all leaves before sizing, with the registers' clock slew kept under max_slew
proc balance_clock_leaves {block skip_pattern buffer_masters gate_masters max_slew passes} {
  set db [ord::get_db]
  set leaves [clock_leaves $block $skip_pattern]
  set means [lsort -real [lmap {inst sinks} $leaves {mean_arrival $sinks}]]
  set target [lindex $means [expr {[llength $means] / 2}]]
  puts [format "CTS: %d leaves, means %.1f to %.1f ps, target %.1f ps" [expr {[llength $leaves] / 2}] \
    [lindex $means 0] [lindex $means end] $target]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set resized 0
    foreach {inst sinks} $leaves {
      set original [[$inst getMaster] getName]
      set candidates [expr {[string match ICG* $original] ? $gate_masters : $buffer_masters}]
      set best $original
      set best_error [expr {abs([mean_arrival $sinks] - $target)}]
      foreach candidate $candidates {
        if {$candidate eq $original} continue
        $inst swapMaster [$db findMaster $candidate]
        if {[worst_slew $sinks] <= $max_slew} {
          set error [expr {abs([mean_arrival $sinks] - $target)}]
          if {$error < $best_error - 0.5} {
            set best $candidate
            set best_error $error
          }
        }
        $inst swapMaster [$db findMaster $original]
      }
      if {$best ne $original} {
        $inst swapMaster [$db findMaster $best]
        incr resized
      }
    }
    set means [lsort -real [lmap {inst sinks} $leaves {mean_arrival $sinks}]]
    puts [format "CTS: pass %d resized %d leaves, means %.1f to %.1f ps" $pass $resized [lindex $means 0] [lindex $means end]]
  }
}

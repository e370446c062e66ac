# Incremental routing of an ECO on the routed database, shared by the clock and the timing ECO

# Each cell's place and master without its flavour, and each net's pins. A swap between the LVT and SLVT
# flavours of a cell keeps its outline and pins, so it needs no new wires.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_footprint {inst} {
  list {*}[$inst getLocation] [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] ""]
}

proc eco_snapshot {block} {
  set ::eco_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_places [$inst getName] [eco_footprint $inst]
  }
  set ::eco_connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_connections [$net getName] [eco_net_pins $net]
  }
}

# Cells placed, moved or given another outline since the snapshot
proc eco_changed_insts {block} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_places $name] || [dict get $::eco_places $name] ne [eco_footprint $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize only the changed cells: the others are locked while the placer runs
proc eco_legalize {block} {
  set changed [dict create]
  foreach inst [eco_changed_insts $block] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $changed] changed cells legalized, [llength $locked] others locked"
}

# Drop the wires of every net whose pins changed, whose cells moved or took another outline, or whose cells
# stand next to those; the router finds no access point on an untouched neighbour's pin otherwise
# (DRT-1231). Then route the dropped nets. Where the router finds a pin without access, it stops with wires
# half written, so the nets of those pins are listed in nets_file for the next attempt, which starts again
# from the stage's database and drops their wires too. With keep_clock set, a clock net is routed again only
# if its pins changed or an attempt listed it: the timing ECO keeps the clock wires that the clock ECO
# balanced (routing the clock nets near its edits again moved the skew of run t6 from 26.2 to 29.5 ps at the
# slow corner and from 28.3 to 32.2 ps at the fast corner).
proc eco_route {block nets_file tag {keep_clock 0}} {
  set changed [eco_changed_insts $block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box yMin] / (5 * $dbu)}],[expr {[$box xMin] / (5 * $dbu)}] $inst
  }
  set nearby [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set y [expr {([$box yMin] - $reach) / (5 * $dbu) - 1}]} {$y <= ([$box yMax] + $reach) / (5 * $dbu)} {incr y} {
      for {set x [expr {([$box xMin] - $reach) / (5 * $dbu) - 1}]} {$x <= ([$box xMax] + $reach) / (5 * $dbu)} {incr x} {
        if {![dict exists $bins $y,$x]} continue
        foreach other [dict get $bins $y,$x] {
          set near [$other getBBox]
          if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach &&
              [$near yMax] >= [$box yMin] - $reach && [$near yMin] <= [$box yMax] + $reach} {
            dict set nearby [$other getName] $other
          }
        }
      }
    }
  }
  set touched [dict create]
  set kept 0
  dict for {name inst} $nearby {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$keep_clock && [$net getSigType] eq "CLOCK"} {
        incr kept
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  # Nets that an earlier attempt found with a pin without access
  if {[file exists $nets_file]} {
    set listed [open $nets_file]
    foreach name [split [string trim [read $listed]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
    close $listed
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$tag: [llength $changed] cells changed, [dict size $nearby] cells near them, [dict size $touched] nets to route again"
  if {$keep_clock} {
    puts "$tag: clock wires kept on $kept pins near the changed cells"
  }
  global_route -end_incremental -congestion_report_file $::report_dir/${tag}_congestion.rpt

  set route_output ""
  if {[catch {tee -variable route_output [list detailed_route -output_drc $::report_dir/${tag}_drc.rpt -verbose 1]} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
    if {![llength $pins]} {
      error "$tag: detailed_route failed: $message"
    }
    set listed [open $nets_file a]
    foreach {match pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} continue
      set term [$inst findITerm [file tail $pin]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        puts $listed [[$term getNet] getName]
      }
    }
    close $listed
    error "$tag: [expr {[llength $pins] / 2}] pins without access; their nets are listed in $nets_file for the next attempt"
  }
  set markers 0
  if {[file exists $::report_dir/${tag}_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $::report_dir/${tag}_drc.rpt]]]
  }

  # Route a net that the incremental global route gave no guides, which the router then leaves without a
  # wire and without a marker (run r38: eco_split_net_14, a far-load buffer's output net of the timing ECO).
  # A whole global route gives it guides, and the router keeps every wire already there.
  set unrouted [eco_unrouted_nets $block]
  if {[llength $unrouted]} {
    puts "$tag: [llength $unrouted] nets without a wire after the router: [lrange $unrouted 0 9]"
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 100 -congestion_report_file $::report_dir/${tag}_unrouted_congestion.rpt
    detailed_route -output_drc $::report_dir/${tag}_unrouted_drc.rpt -verbose 1
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $::report_dir/${tag}_unrouted_drc.rpt]]]
    set unrouted [eco_unrouted_nets $block]
    if {[llength $unrouted]} {
      error "$tag: [llength $unrouted] nets still without a wire: [lrange $unrouted 0 9]"
    }
  }
  puts "$tag: $markers violations left by the router"
}

# Signal nets with two or more pins and no wire
proc eco_unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

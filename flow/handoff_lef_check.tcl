# Hand-off LEF read back

source [file dirname [info script]]/kit.tcl

set lef_file $::env(HANDOFF_LEF)
set design $::env(DESIGN)
puts "handoff_lef_check: reading $lef_file in a fresh session"
read_lef $tech_lef
read_lef $lef_file

set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Read what the writer recorded
set expected [dict create]
set file [open $::env(HANDOFF_WORK)/lef_expected.txt]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    "" {}
    edge - straps { dict set expected {*}$line }
    default { dict set expected [lindex $line 0] [lrange $line 1 end] }
  }
}
close $file

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff_lef_check: no macro $design in $lef_file"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
set width [$master getWidth]
set height [$master getHeight]

# Class and size
check class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"
check size [expr {"[um $width] [um $height]" eq [dict get $expected die]}] "SIZE [um $width] BY [um $height], die [dict get $expected die]"

# Ports of the netlist, one bit each
set ports {}
set file [open $::env(HANDOFF_NETLIST)]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $file

# Planned edge of each pin
set planned [dict create]
set file [open $::env(HANDOFF_PINS)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set planned [lindex $line 1] [lindex $line 0]
}
close $file
set edge_layers [dict get $expected edge]

# Signal pins: edge, layer and order
set counts [dict create]
set signals {}
set misplaced {}
set placed [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend signals $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    lappend misplaced "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr {[$box yMin] == 0 ? "south" : [$box xMax] == $width ? "east" : [$box xMin] == 0 ? "west" : [$box yMax] == $height ? "north" : "inside"}]
  dict incr counts "$edge $layer"
  set plan [expr {[dict exists $planned $name] ? [dict get $planned $name] : "unplanned"}]
  if {$edge ne $plan || ![dict exists $edge_layers $edge] || $layer ne [dict get $edge_layers $edge]} {
    lappend misplaced "$name ($edge $layer, planned $plan)"
  }
  dict lappend placed $edge [list [expr {$edge eq "south" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}] $name]
}
puts "handoff_lef_check: signal pins by edge and layer"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-6s %-4s %4d" {*}$key [dict get $counts $key]]
}
check pins.count [expr {[llength $signals] == [llength $ports] && [llength $signals] == [dict get $expected signal_pins]}] \
  "[llength $signals] signal pins, [llength $ports] netlist ports, [dict get $expected signal_pins] in the database"
set missing [lmap name $ports {expr {$name in $signals ? [continue] : $name}}]
check pins.names [expr {![llength $missing]}] [expr {[llength $missing] ? "netlist ports without a pin: [lrange $missing 0 5]" : "every netlist port has a pin"}]
check pins.edges [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "every pin on its planned edge and layer"}]
foreach edge [dict keys $placed] {
  set found [lmap item [lsort -integer -index 0 [dict get $placed $edge]] {lindex $item 1}]
  set order [lmap name [dict keys $planned] {expr {[dict get $planned $name] eq $edge ? $name : [continue]}}]
  check pins.$edge.order [expr {$found eq $order}] "[llength $found] pins [expr {$found eq $order ? "in the planned order" : "out of the planned order"}]"
}

# Supply pins on the straps
set supply_layer [dict get $expected supply_layer]
set strap_boxes {}
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    check supply.$name 0 "no pin $name"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        lappend boxes $box
        lappend strap_boxes $box
      }
    }
  }
  check supply.$name [expr {[$mterm getSigType] eq $use && [llength $boxes] == [dict get $expected straps $name]}] \
    "USE [$mterm getSigType], [llength $boxes] shapes on $supply_layer, [dict get $expected straps $name] straps"
}

# Obstructions: whole below the supply layer, and only between the straps on it
set obstructed [dict create]
set supply_obs {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq $supply_layer} {
    lappend supply_obs $box
  } elseif {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    dict set obstructed $layer 1
  }
}
set layers [lrange [dict get $expected obstructed] 0 end-1]
set open [lmap layer $layers {expr {[dict exists $obstructed $layer] ? [continue] : $layer}}]
check obs.layers [expr {![llength $open]}] [expr {[llength $open] ? "not obstructed whole: $open" : "[lindex $layers 0] to [lindex $layers end] obstructed whole"}]
set overlaps 0
set covered 0
foreach box $supply_obs {
  incr covered [expr {[$box xMax] - [$box xMin]}]
  foreach strap $strap_boxes {
    if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax]} {
      incr overlaps
    }
  }
}
foreach strap $strap_boxes {
  incr covered [expr {[$strap xMax] - [$strap xMin]}]
}
check obs.$supply_layer [expr {[llength $supply_obs] && !$overlaps && $covered == $width}] \
  "[llength $supply_obs] obstructions, $overlaps over a strap, straps and obstructions span [um $covered] of [um $width] um"

if {$failures} {
  puts "handoff_lef_check: $failures failed"
  exit 1
}
puts "handoff_lef_check: all passed"

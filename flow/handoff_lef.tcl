# Hand-off LEF abstract

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

set lef_file $::env(HANDOFF_LEF)
set work_dir $::env(HANDOFF_WORK)
read_db $::env(OUT_DIR)/final.odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Start from OpenROAD's abstract: pins as placed, obstructions over each occupied layer
set draft $work_dir/abstract_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set lines [split [read $file] \n]
close $file
set obstruction [lsearch -exact $lines "  OBS"]
if {$obstruction < 0} {
  puts "handoff_lef: the draft abstract has no OBS section"
  exit 1
}

# List the layers the draft obstructs; the block must use none above its supply pin layer
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set top [lsearch $routing $supply_pin_layer]
set used {}
foreach line [lrange $lines $obstruction end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name] && $name in $routing} {
    lappend used $name
  }
}
set above [lmap name $used {expr {[lsearch $routing $name] > $top ? $name : [continue]}}]
puts "handoff_lef: the draft obstructs [join $used { }]"
if {[llength $above]} {
  puts "handoff_lef: the block uses [join $above { }] above its supply pin layer $supply_pin_layer"
  exit 1
}

# Find the supply straps on the pin layer by query, from the special wires of each supply net
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "handoff_lef: no net $net_name"
    exit 1
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_pin_layer} continue
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  set boxes [lsort -unique $boxes]
  set pins {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins [lsort -unique $pins]
  puts "handoff_lef: $net_name has [llength $boxes] straps on $supply_pin_layer and [llength $pins] pin shapes"
  if {![llength $boxes] || $boxes ne $pins} {
    puts "handoff_lef: the $net_name pin shapes are not its $supply_pin_layer straps"
    exit 1
  }
  dict set straps $net_name $boxes
}

# Write the supply pins from the straps when the draft leaves them out
set pin_text {}
set supply_use {VDD POWER VSS GROUND}
foreach line [lrange $lines 0 $obstruction-1] {
  lappend pin_text $line
}
foreach {net_name use} $supply_use {
  if {[lsearch -exact $pin_text "  PIN $net_name"] >= 0} continue
  puts "handoff_lef: the draft has no $net_name pin; writing it from the straps"
  lappend pin_text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $supply_pin_layer ;"
  foreach box [dict get $straps $net_name] {
    lappend pin_text "        RECT  [join [lmap value $box {um $value}] { }] ;"
  }
  lappend pin_text "    END" "  END $net_name"
}

# Replace the draft's obstructions, which stop short of the die's west and north edges, list the implant layers
# and cover the supply pins. Obstruct every routing layer below the supply pin layer over the whole die.
set die_rect "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set obs_text [list "  OBS"]
foreach name [lrange $routing 0 $top-1] {
  lappend obs_text "    LAYER $name ;" "     RECT  $die_rect ;"
}

# Obstruct the supply pin layer between the strap columns, so that the node's straps can run over the pins
set columns {}
foreach net_name {VDD VSS} {
  foreach box [dict get $straps $net_name] {
    lappend columns [list [lindex $box 0] [lindex $box 2]]
  }
}
set x [$die xMin]
lappend obs_text "    LAYER $supply_pin_layer ;"
foreach column [lsort -integer -index 0 $columns] {
  lassign $column x0 x1
  if {$x0 > $x} {
    lappend obs_text "     RECT  [um $x] [um [$die yMin]] [um $x0] [um [$die yMax]] ;"
  }
  set x [expr {max($x, $x1)}]
}
if {$x < [$die xMax]} {
  lappend obs_text "     RECT  [um $x] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
}
lappend obs_text "  END" "END $::env(DESIGN)" "END LIBRARY"

set file [open $lef_file w]
puts $file [join [concat $pin_text $obs_text] \n]
close $file
puts "handoff_lef: wrote $lef_file, OBS whole on [lindex $routing 0] to [lindex $routing $top-1], $supply_pin_layer between [llength $columns] strap columns"

# Record what the read-back must find
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set file [open $work_dir/lef_expected.txt w]
puts $file "die [um [$die xMax]] [um [$die yMax]]"
puts $file "signal_pins $signals"
puts $file "supply_layer $supply_pin_layer"
puts $file "obstructed [join [lrange $routing 0 $top] { }]"
foreach {edge layer} [list south $south_pin_layer east $east_pin_layer] {
  puts $file "edge $edge $layer"
}
foreach net_name {VDD VSS} {
  puts $file "straps $net_name [llength [dict get $straps $net_name]]"
}
close $file

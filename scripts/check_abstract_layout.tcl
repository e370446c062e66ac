# Abstract check: node layout

source [file dirname [info script]]/check_abstract_common.tcl

# Block outline from the floorplan, and the node around it
set block_width 207.792
set block_height 131.760
set margin 10.8
set channel 21.6
# R0 and MY keep the sample buses, clk and rst_n on the south edge, where the node's sample paths arrive.
# MX and R180 would turn them to the north edge, so they are not used.
set orients {R0 MY R0 MY}
set supply_layer M9
set grid_layer M8
set strap_width 1.6
set strap_pitch 10.8
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}

# Read the kit and the abstract
set abstract $views/$design.lef
set pin_order_file $views/pin_order.txt
need_file $abstract
need_file $pin_order_file
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[catch {read_lef $abstract} message]} {
  item views.lef 0 "read_lef failed: $message"
  finish
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Check the macro's class and size
set master [$db findMaster $design]
if {$master eq "NULL"} {
  item views.lef 0 "no MACRO $design in $abstract"
  finish
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set size_ok [expr {[$master getType] eq "BLOCK" && [dbu $width] == [dbu $block_width] && [dbu $height] == [dbu $block_height]}]
item views.lef $size_ok [format "CLASS %s, SIZE %.3f x %.3f um (die %.3f x %.3f)" [$master getType] $width $height $block_width $block_height]

# Collect each signal pin's shapes and each supply pin's straps
set signal_pins [dict create]
set supply_shapes [dict create VDD {} VSS {}]
set other_supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {![dict exists $supply_shapes $name]} {
      lappend other_supplies $name
      continue
    }
    dict set supply_shapes $name $shapes
  } else {
    dict set signal_pins $name $shapes
  }
}

# Check every signal pin against the pin order: one shape, on its planned edge
set planned [dict create]
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2 || [lindex $line 0] ni {south east north west}} {
    item views.pin_order 0 "unparsed line in $pin_order_file: $line"
    finish
  }
  dict set planned [lindex $line 1] [lindex $line 0]
}
close $file
set unplanned [lmap name [dict keys $signal_pins] {expr {[dict exists $planned $name] ? [continue] : $name}}]
set absent [lmap name [dict keys $planned] {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
item views.pin_order [expr {![llength $unplanned] && ![llength $absent]}] \
  "[dict size $signal_pins] signal pins, [dict size $planned] planned, [llength $unplanned] not planned [lrange $unplanned 0 3], [llength $absent] absent [lrange $absent 0 3]"

proc pin_edge {shape} {
  lassign $shape layer x0 y0 x1 y1
  set edges {}
  if {$y0 <= 0} { lappend edges south }
  if {$x1 >= [$::master getWidth]} { lappend edges east }
  if {$y1 >= [$::master getHeight]} { lappend edges north }
  if {$x0 <= 0} { lappend edges west }
  return $edges
}
set off_edge {}
set edge_counts [dict create]
dict for {name shapes} $signal_pins {
  set edge [expr {[dict exists $planned $name] ? [dict get $planned $name] : "none"}]
  if {[llength $shapes] != 1 || [pin_edge [lindex $shapes 0]] ne $edge} {
    lappend off_edge "$name ([join [lmap shape $shapes {format "%s %s" [lindex $shape 0] [pin_edge $shape]}] {, }], planned $edge)"
    continue
  }
  dict incr edge_counts "$edge [lindex $shapes 0 0]"
}
set counts [join [lmap {key count} $edge_counts {format "%s %d" $key $count}] {, }]
item views.pin_edges [expr {![llength $off_edge]}] "[llength $off_edge] off their planned edge [lrange $off_edge 0 2]; $counts"

# Check the supply pins: straps on the supply layer only
set supply_ok [expr {![llength $other_supplies]}]
set supply_text [expr {[llength $other_supplies] ? [list "other supply pins [join $other_supplies { }]"] : {}}]
dict for {name shapes} $supply_shapes {
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {![llength $shapes] || $layers ne $supply_layer} {
    set supply_ok 0
  }
  lappend supply_text "$name [llength $shapes] on [join $layers {, }]"
}
item views.supply $supply_ok [join $supply_text {; }]

# Check the obstructions: each layer that the block routes on must be covered over the whole outline,
# sampled every micron, so that no node wire can enter the block
proc first_uncovered {boxes step} {
  for {set x [expr {$step / 2}]} {$x < [$::master getWidth]} {incr x $step} {
    for {set y [expr {$step / 2}]} {$y < [$::master getHeight]} {incr y $step} {
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $x $y]
      }
    }
  }
  return {}
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_layers {}
foreach layer $obstructed_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set point [first_uncovered $boxes [dbu 1.0]]
  if {[llength $point]} {
    lappend open_layers [format "%s at (%.1f, %.1f)" $layer [um [lindex $point 0]] [um [lindex $point 1]]]
  }
}
set layers [lsort -dictionary [dict keys $obstructions]]
item views.obstructions [expr {![llength $open_layers]}] \
  "OBS on [join $layers { }]; [llength $open_layers] of $obstructed_layers open inside the outline [join [lrange $open_layers 0 2] {, }]"

# Write and read the node netlist
set node_verilog $out_dir/$node.v
say "node netlist $node_verilog"
if {[catch {exec python3 [file dirname [info script]]/check_abstract_node.py --lef $abstract --out $node_verilog} message]} {
  item node.netlist 0 "generator failed: $message"
  finish
}
say $message
read_verilog $node_verilog
link_design $node
set block [ord::get_db_block]
set copies [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $design ? [$inst getName] : [continue]}}]]
item node.netlist [expr {[llength $copies] == 4}] "[llength $copies] copies ([join $copies { }]), [llength [$block getBTerms]] ports"

# Return a track coordinate grid of a layer, across its own direction
proc track_lines {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  return [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
}
proc on_track {layer_name value} {
  return [expr {[lsearch -sorted -integer [track_lines $layer_name] $value] >= 0}]
}

# Return the node coordinates of a copy's pin shape for an origin and orientation
proc place_shape {shape x y orient} {
  lassign $shape layer x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    error "place_shape: orientation $orient is not R0 or MY"
  }
  if {$orient eq "MY"} {
    set width [$::master getWidth]
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  return [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Count a copy's signal pins off their tracks for an origin and orientation
proc pins_off_track {x y orient} {
  set off 0
  dict for {name shapes} $::signal_pins {
    if {![llength $shapes]} continue
    lassign [place_shape [lindex $shapes 0] $x $y $orient] layer x0 y0 x1 y1
    set vertical [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {![on_track $layer $centre]} {
      incr off
    }
  }
  return $off
}

# Lay out the die: the copies in a row, a channel between them, margins for the ports and the grid, and room
# for each copy to move a few sites to get its pins on the tracks
set search_steps 16
set site_object [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite $site]
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set die_width [expr {4 * $block_width + 3 * $channel + 2 * $margin + 4 * $search_steps * $site_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Place each copy at the first site step from its slot that puts every pin on a track
set x [dbu $margin]
set y [dbu $margin]
set placed {}
foreach copy $copies orient $orients {
  set step [dbu $site_width]
  set found -1
  for {set try 0} {$try < $search_steps} {incr try} {
    if {[pins_off_track [expr {$x + $try * $step}] $y $orient] == 0} {
      set found [expr {$x + $try * $step}]
      break
    }
  }
  if {$found < 0} {
    item node.placement 0 "no site within $search_steps steps of [um $x] um puts every pin of $copy ($orient) on a track"
    finish
  }
  place_macro -macro_name $copy -location [list [um $found] [um $y]] -orientation $orient -exact
  lappend placed [list $copy $found $orient]
  set x [expr {$found + [$master getWidth] + [dbu $channel]}]
}

# Check the placement as placed: orientation, site grid, every signal pin on a track, channels, inside the die
set placement_ok 1
set placement_text {}
set previous_right ""
set channels {}
set die [$block getDieArea]
foreach entry $placed {
  lassign $entry copy x orient
  set inst [$block findInst $copy]
  set box [$inst getBBox]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set centre [expr {$vertical ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
    if {![on_track $layer $centre]} {
      incr off
    }
  }
  set on_sites [expr {[$box xMin] % [dbu $site_width] == 0 && [$box yMin] % [dbu $row_height] == 0}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  if {[$inst getOrient] ne $orient || $off || !$on_sites || !$inside || ![$inst isFixed]} {
    set placement_ok 0
  }
  if {$previous_right ne ""} {
    set gap [um [expr {[$box xMin] - $previous_right}]]
    lappend channels [list [um $previous_right] [um [$box xMin]]]
    if {$gap < $channel} {
      set placement_ok 0
    }
  }
  set previous_right [$box xMax]
  lappend placement_text [format "%s %s at (%.3f, %.3f)%s, %d pins off track" $copy [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [expr {$on_sites ? "" : " off the site grid"}] $off]
}
set gaps [lmap pair $channels {format %.3f [expr {[lindex $pair 1] - [lindex $pair 0]}]}]
item node.placement $placement_ok "[join $placement_text {; }]; channels [join $gaps { }] um (at least $channel)"
say [format "die %.3f x %.3f um" $die_width $die_height]

# Keep cells out of the channels, which are for the node wires
foreach pair $channels {
  lassign $pair x0 x1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $margin] [dbu $x1] [dbu [expr {$die_height - $margin}]]]
}

# Find where each port's net meets the copies: the pin box, its layer and the edge of the copy it is on
proc copy_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set outline [$inst getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set side ""
    if {[$box yMin] <= [$outline yMin]} {
      set side south
    } elseif {[$box xMax] >= [$outline xMax]} {
      set side east
    } elseif {[$box xMin] <= [$outline xMin]} {
      set side west
    } elseif {[$box yMax] >= [$outline yMax]} {
      set side north
    }
    lappend pins [list [$inst getName] $side $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

# Return the channel (by index) or die edge that a copy's side faces
proc faced {copy side} {
  set box [[$::block findInst $copy] getBBox]
  set index 0
  foreach pair $::channels {
    lassign $pair x0 x1
    if {$side eq "east" && [dbu $x0] == [$box xMax]} { return $index }
    if {$side eq "west" && [dbu $x1] == [$box xMin]} { return $index }
    incr index
  }
  return $side
}

proc snap {layer_name value} {
  set lines [track_lines $layer_name]
  set index [lsearch -sorted -integer -bisect $lines $value]
  set index [expr {max(0, min($index, [llength $lines] - 2))}]
  set low [lindex $lines $index]
  set high [lindex $lines [expr {$index + 1}]]
  return [expr {$value - $low <= $high - $value ? $low : $high}]
}

# Sort the ports: south pins get a port straight below, side pins one on the south edge of their channel,
# and shared nets one in the channel that has no pins
set channel_ports [dict create]
set direct {}
set shared {}
set edgeless {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [copy_pins $net]
  if {[llength $pins] != 1} {
    lappend shared $bterm
    continue
  }
  lassign [lindex $pins 0] copy side layer x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$side eq "south"} {
    lappend direct [list $bterm $layer [snap $layer [expr {($x0 + $x1) / 2}]] [expr {$height / 2}] $width $height]
  } elseif {$side eq "north"} {
    lappend direct [list $bterm $layer [snap $layer [expr {($x0 + $x1) / 2}]] [expr {[dbu $die_height] - $height / 2}] $width $height]
  } elseif {$side in {east west}} {
    set target [faced $copy $side]
    set y [snap $layer [expr {($y0 + $y1) / 2}]]
    if {[string is integer $target]} {
      set edge [expr {$y < [dbu $die_height] / 2 ? "south" : "north"}]
      dict lappend channel_ports [list $target $edge] [list $bterm $copy $y]
    } elseif {$target eq "east"} {
      lappend direct [list $bterm $layer [expr {[dbu $die_width] - $width / 2}] $y $width $height]
    } else {
      lappend direct [list $bterm $layer [expr {$width / 2}] $y $width $height]
    }
  } else {
    lappend edgeless [$bterm getName]
    lappend direct [list $bterm $layer [snap $layer [expr {($x0 + $x1) / 2}]] [expr {$height / 2}] $width $height]
  }
}
set free {}
for {set index 0} {$index < [llength $channels]} {incr index} {
  if {![dict exists $channel_ports [list $index south]] && ![dict exists $channel_ports [list $index north]]} {
    lappend free $index
  }
}
if {![llength $free]} {
  item node.ports 0 "no channel is free of side pins for the [llength $shared] shared ports"
  finish
}
foreach bterm $shared {
  dict lappend channel_ports [list [lindex $free 0] south] [list $bterm shared 0]
}

# Place the direct ports
set port_layer M5
set port_size {0.024 0.24}
foreach entry $direct {
  lassign $entry bterm layer x y width height
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] [um $y]] -pin_size [list [um $width] [um $height]] \
    -placed_status
}

# Spread each channel's ports over the nearer die edge, each copy's ordered by pin height
dict for {key entries} $channel_ports {
  lassign $key index edge
  lassign [lindex $channels $index] x0 x1
  set ordered [lsort -index 1 [lsort -real -index 2 $entries]]
  set count [llength $ordered]
  set start [expr {$x0 + 0.5}]
  set pitch [expr {($x1 - 0.5 - $start) / max(1, $count - 1)}]
  set minimum [expr {4 * [um [expr {[lindex [track_lines $port_layer] 1] - [lindex [track_lines $port_layer] 0]}]]}]
  if {$pitch < $minimum} {
    item node.ports 0 [format "%d ports in channel %d need %.2f um of pitch, the channel gives %.3f" $count $index $minimum $pitch]
    finish
  }
  set slot 0
  foreach entry $ordered {
    set x [um [snap $port_layer [dbu [expr {$start + $slot * $pitch}]]]]
    set y [expr {$edge eq "south" ? [lindex $port_size 1] / 2 : $die_height - [lindex $port_size 1] / 2}]
    place_pin -pin_name [[lindex $entry 0] getName] -layer $port_layer -location [list $x $y] -pin_size $port_size -placed_status
    incr slot
  }
}

# Check the ports: each on the die edge, and near its copy's pin
set unplaced {}
set farthest {0 ""}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set on_edge [expr {[$box yMin] == 0 || [$box xMin] == 0 || [$box xMax] == [dbu $die_width] || [$box yMax] == [dbu $die_height]}]
  if {[$bterm getFirstPinPlacementStatus] ne "PLACED" || !$on_edge} {
    lappend unplaced [$bterm getName]
    continue
  }
  foreach pin [copy_pins [$bterm getNet]] {
    lassign $pin copy side layer x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - ([$box xMin] + [$box xMax]) / 2) + abs(($y0 + $y1) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
    if {[llength [copy_pins [$bterm getNet]]] == 1 && $distance > [lindex $farthest 0]} {
      set farthest [list $distance [$bterm getName]]
    }
  }
}
set per_copy_limit [expr {$channel + $die_height / 2}]
item node.ports [expr {![llength $unplaced] && ![llength $edgeless] && [um [lindex $farthest 0]] <= $per_copy_limit}] \
  [format "%d ports, %d off the die edge %s, %d for pins on no edge of their copy %s; farthest from its pin %.1f um (%s, limit %.1f)" \
     [llength [$block getBTerms]] [llength $unplaced] [lrange $unplaced 0 3] [llength $edgeless] [lrange $edgeless 0 3] \
     [um [lindex $farthest 0]] [lindex $farthest 1] $per_copy_limit]

# Supply nets, joined to every copy's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Build the node grid by odb. The copies' M9 pins repeat every 10.8 um, but mirroring swaps the order of
# VDD and VSS within the pitch, so no single pdngen strap pattern meets both R0 and MY copies.
set wires [dict create]
foreach name {VDD VSS} {
  dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set m8 [$tech findLayer $grid_layer]
set m9 [$tech findLayer $supply_layer]
set strap_bottom [dbu 1.0]
set strap_top [dbu [expr {$die_height - 1.0}]]

# Lay M8 straps along the south and north margins, VDD nearer the copies
set band_straps {}
foreach {name y} [list VSS 2.0 VDD 5.2 VDD [expr {$die_height - 6.8}] VSS [expr {$die_height - 3.6}]] {
  set box [list [dbu 0.5] [dbu $y] [dbu [expr {$die_width - 0.5}]] [dbu [expr {$y + $strap_width}]]]
  odb::dbSBox_create [dict get $wires $name] $m8 {*}$box STRIPE
  lappend band_straps [list $name {*}$box]
}

# Lay an M9 strap over each supply pin of each copy, across both margins
set m9_straps {}
foreach entry $placed {
  lassign $entry copy x orient
  set inst [$block findInst $copy]
  set origin [$inst getBBox]
  dict for {name shapes} $supply_shapes {
    foreach shape $shapes {
      lassign [place_shape $shape [$origin xMin] [$origin yMin] [$inst getOrient]] layer x0 y0 x1 y1
      set box [list $x0 $strap_bottom $x1 $strap_top]
      odb::dbSBox_create [dict get $wires $name] $m9 {*}$box STRIPE
      lappend m9_straps [list $name {*}$box]
    }
  }
}

# Lay M9 strap pairs in the margins and channels, on the pitch of the copies' straps
set gaps [list [list 0 [dbu $margin]]]
foreach pair $channels {
  lappend gaps [list [dbu [lindex $pair 0]] [dbu [lindex $pair 1]]]
}
lappend gaps [list [[$block findInst [lindex $copies end]] getBBox] [dbu $die_width]]
lset gaps end 0 [[lindex $gaps end 0] xMax]
foreach gap $gaps {
  lassign $gap x0 x1
  for {set x [expr {$x0 + [dbu 2.0]}]} {$x + [dbu [expr {2 * $strap_width + 1.6 + 1.6}]] <= $x1} {incr x [dbu $strap_pitch]} {
    foreach {name offset} [list VDD 0 VSS [expr {2 * $strap_width}]] {
      set box [list [expr {$x + [dbu $offset]}] $strap_bottom [expr {$x + [dbu [expr {$offset + $strap_width}]]}] $strap_top]
      odb::dbSBox_create [dict get $wires $name] $m9 {*}$box STRIPE
      lappend m9_straps [list $name {*}$box]
    }
  }
}

# Join M8 and M9 where straps of one net cross, with a via array on the deck's 0.114 um cut pitch
set via [odb::dbVia_create $block node_via89]
set params [$via getViaParams]
$params setBottomLayer $m8
$params setCutLayer [$tech findLayer V8]
$params setTopLayer $m9
$params setXCutSize [dbu 0.04]
$params setYCutSize [dbu 0.04]
$params setXCutSpacing [dbu 0.074]
$params setYCutSpacing [dbu 0.074]
$params setNumCutRows 12
$params setNumCutCols 12
$via setViaParams $params
set via_count 0
foreach m9_strap $m9_straps {
  lassign $m9_strap name x0 y0 x1 y1
  foreach band_strap $band_straps {
    lassign $band_strap band_name bx0 by0 bx1 by1
    if {$band_name ne $name || $x0 >= $bx1 || $x1 <= $bx0} continue
    odb::dbSBox_create [dict get $wires $name] $via [expr {($x0 + $x1) / 2}] [expr {($by0 + $by1) / 2}] STRIPE
    incr via_count
  }
}
say "node grid: [llength $band_straps] M8 straps, [llength $m9_straps] M9 straps, $via_count via arrays"

# Check by query that each copy's supply pin lies under a node strap of its own net, and under none of the other
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}
# Return a master shape in node coordinates, by the instance's own transform
proc transformed {transform box} {
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    set point [odb::new_Point $x $y]
    $transform apply $point
    lappend corners [$point x] [$point y]
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
set node_boxes [dict create VDD {} VSS {}]
set node_vias [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        dict lappend node_vias $name $box
      } elseif {[$sbox getTechLayer] eq $m9} {
        dict lappend node_boxes $name $box
      }
    }
  }
}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set pins 0
  set covered 0
  set shorted 0
  set floating 0
  set blocked 0
  foreach copy $copies {
    set inst [$block findInst $copy]
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      incr floating
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m9} continue
        set pin [transformed $transform $geometry]
        lassign $pin x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        incr pins
        set own 0
        foreach box [dict get $node_boxes $name] {
          set own [expr {$own + [overlap $pin $box]}]
        }
        if {$own >= 0.999 * $area} {
          incr covered
        }
        foreach box [dict get $node_boxes $other] {
          if {[overlap $pin $box] > 0} {
            incr shorted
            break
          }
        }
      }
    }

    # A node strap over the copy must also stay off the copy's own M9 obstructions
    foreach geometry [$master getObstructions] {
      if {[$geometry getTechLayer] ne $m9} continue
      set obstruction [transformed $transform $geometry]
      foreach box [dict get $node_boxes $name] {
        if {[overlap $obstruction $box] > 0} {
          incr blocked
        }
      }
    }
  }

  # Every M9 strap needs a via array to the M8 straps in each margin
  set unjoined 0
  foreach box [dict get $node_boxes $name] {
    set joined 0
    foreach cut [dict get $node_vias $name] {
      if {[overlap $box $cut] > 0} {
        incr joined
      }
    }
    if {$joined < 2} {
      incr unjoined
    }
  }
  set expected [expr {[llength $copies] * [llength [dict get $supply_shapes $name]]}]
  item power.$name [expr {$pins == $expected && $covered == $pins && !$shorted && !$unjoined && !$floating && !$blocked && $pins > 0}] \
    "$covered of $pins $name pins on $supply_layer under a $name strap ($expected expected), $shorted touching $other, $floating copies not on $name, [llength [dict get $node_boxes $name]] straps, $unjoined with fewer than 2 via arrays, $blocked overlaps with a copy's $supply_layer obstructions"
}

# Route every node net globally, with the copies' obstructions in force
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[catch {tee -variable route_text {global_route -allow_congestion -verbose}} message]} {
  item route.overflow 0 "global_route stopped: $message"
  finish
}
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_text -> horizontal vertical overflow]} {
  item route.overflow 0 "no congestion report in the global_route output"
  finish
}
item route.overflow [expr {$overflow == 0}] "$overflow gcells over capacity ($horizontal horizontal, $vertical vertical)"

# Check that every net with two or more pins has guides that reach each of its pins
set unrouted {}
set nets 0
set gcell 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  incr nets
  set guides [$net getGuides]
  foreach guide $guides {
    set box [$guide getBox]
    set side [expr {min([$box dx], [$box dy])}]
    if {!$gcell || $side < $gcell} {
      set gcell $side
    }
  }
  foreach pin $pins {
    set pin_box [$pin getBBox]
    set reached 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin] && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend unrouted [$net getName]
      break
    }
  }
}
item route.unrouted [expr {![llength $unrouted] && $nets > 0}] "[llength $unrouted] of $nets nets with a pin that no guide reaches [lrange $unrouted 0 3]"

# Check that no guide runs through a copy on a layer that the copy obstructs, beyond the gcells at its edge
set inset [expr {2 * $gcell}]
set crossing {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $obstructions $layer]} continue
    set box [$guide getBox]
    foreach copy $copies {
      set outline [[$block findInst $copy] getBBox]
      if {[$box xMax] > [$outline xMin] + $inset && [$box xMin] < [$outline xMax] - $inset &&
          [$box yMax] > [$outline yMin] + $inset && [$box yMin] < [$outline yMax] - $inset} {
        lappend crossing "[$net getName] $layer over $copy"
      }
    }
  }
}
item route.obstructions [expr {![llength $crossing]}] \
  [format "%d guides inside a copy on an obstructed layer, more than %.2f um from its edge %s" [llength $crossing] [um $inset] [lrange $crossing 0 2]]

# Check the pin access points of every copy's signal pins
if {[catch {tee -variable access_text {pin_access}} message]} {
  item route.access 0 "pin_access stopped: $message"
  finish
}
if {![regexp {#macroNoAp\s*=\s*(\d+)} $access_text -> without] || ![regexp {#macroValidPlanarAp\s*=\s*(\d+)} $access_text -> planar] ||
    ![regexp {#macroValidViaAp\s*=\s*(\d+)} $access_text -> via]} {
  item route.access 0 "no access point summary in the pin_access output"
  finish
}
item route.access [expr {$without == 0 && $planar + $via > 0}] "$without copy pins without an access point; $planar planar and $via via access points"

write_db $out_dir/$node.odb
say "wrote $out_dir/$node.odb"
finish

# Floorplan check

source [file dirname [info script]]/kit.tcl
set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
puts "check_floorplan: $design against $::env(CHECK_SETTINGS) and $::env(CHECK_PINS) at $stage"
source $::env(CHECK_SETTINGS)

set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Targets of the floorplan
set target_utilization 0.54
set target_aspect 1.6
# Release 1.1's outline, frozen since
set target_die {207.792 131.760}
set target_orients {R0 MY}
set min_channel 8.0
set edge_rule 14.0
set capture_channel_range {18.0 22.0}
set min_context_gap 25.0
set top_signal_layer M7
set supply_layer M9

# Hold the settings to the targets
check settings.utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core_utilization $core_utilization, target $target_utilization"
check settings.aspect [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "aspect_ratio $aspect_ratio, target $target_aspect"
set unplanned [lmap orient $macro_orients {expr {$orient in $target_orients ? [continue] : $orient}}]
check settings.orients [expr {[llength $macro_orients] && ![llength $unplanned]}] "macro_orients $macro_orients"
check settings.channel [expr {$macro_channel >= $min_channel}] "macro_channel $macro_channel um, at least $min_channel"
check settings.edge_rule [expr {$edge_clearance >= $edge_rule}] "edge_clearance $edge_clearance um, at least $edge_rule"
check settings.context_gap [expr {$context_to_capture >= $min_context_gap}] "context_to_capture $context_to_capture um, at least $min_context_gap"
check settings.capture_channel [expr {$capture_channel >= [lindex $capture_channel_range 0] && $capture_channel <= [lindex $capture_channel_range 1]}] "capture_channel $capture_channel um"

# Read the design
if {[file extension $design] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Routing layers: signals up to M7, supplies on M9
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign $layers bottom top
  check settings.$name [expr {[lsearch $layer_order $bottom] >= 0 && [lsearch $layer_order $top] >= [lsearch $layer_order $bottom] \
    && [lsearch $layer_order $top] <= [lsearch $layer_order $top_signal_layer]}] "$bottom to $top, top at most $top_signal_layer"
}
check settings.supply_pins [expr {$supply_pin_layer eq $supply_layer}] "supply_pin_layer $supply_pin_layer"

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
lassign $target_die die_width die_height
check outline.die [expr {abs([um [$die dx]] - $die_width) < 0.0005 && abs([um [$die dy]] - $die_height) < 0.0005}] \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
check outline.aspect [expr {abs($aspect / $target_aspect - 1) <= 0.01}] [format "core %.3f x %.3f um, %.3f:1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$stage eq "floorplan"} {
  check outline.utilization [expr {abs($utilization - $target_utilization) <= 0.01}] [format "%.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "info outline.utilization         %.1f%% after %s" [expr {100 * $utilization}] $stage]
}

# Macros by hierarchy: planned pin side
set plan {
  u_delay.u_ram.u_macro     east
  u_context.u_ram_a.u_macro west
  u_context.u_ram_b.u_macro east
  u_rls.u_buffer0.u_macro   east
  u_rls.u_buffer1.u_macro   west
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macros.count [expr {[llength $macros] == 5}] "[llength $macros] macros"
set boxes [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
  set name [$inst getName]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set orient [$inst getOrient]
  check macros.orient.$name [expr {$orient in $target_orients}] $orient
  check macros.inside.$name [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}] "in the core"

  # Each edge touches the core edge or keeps the edge rule
  set gaps [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
  set bad {}
  dict for {side gap} $gaps {
    if {$gap > 1e-3 && $gap < $edge_rule - 1e-3} {
      lappend bad "$side [format %.2f $gap]"
    }
  }
  check macros.edge.$name [expr {![llength $bad]}] [expr {[llength $bad] ? "too near the core edge: $bad um" : "touches or keeps $edge_rule um"}]

  # Pins face the planned side across a channel
  set side [expr {$orient in {R0 MX} ? "west" : "east"}]
  if {[dict exists $plan $name]} {
    check macros.facing.$name [expr {$side eq [dict get $plan $name]}] "pins face $side, planned [dict get $plan $name]"
  }
  set channel [dict get $gaps $side]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [dict get $boxes [$other getName]] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$side eq "west" && $ox1 <= $x0 + 1e-3} {
      set channel [expr {min($channel, $x0 - $ox1)}]
    } elseif {$side eq "east" && $ox0 >= $x1 - 1e-3} {
      set channel [expr {min($channel, $ox0 - $x1)}]
    }
  }
  check macros.channel.$name [expr {$channel >= $min_channel - 1e-3}] [format "%.2f um on the pin side" $channel]
}

# Macros overlap nothing
set names [dict keys $boxes]
set overlaps {}
foreach a $names {
  foreach b [lrange $names [lsearch $names $a]+1 end] {
    lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend overlaps "$a/$b"
    }
  }
}
check macros.overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? $overlaps : "none"}]

# Capture channel and the gap to context B
if {[dict exists $boxes u_rls.u_buffer0.u_macro] && [dict exists $boxes u_rls.u_buffer1.u_macro] && [dict exists $boxes u_context.u_ram_b.u_macro]} {
  set capture_gap [expr {[lindex [dict get $boxes u_rls.u_buffer1.u_macro] 0] - [lindex [dict get $boxes u_rls.u_buffer0.u_macro] 2]}]
  check macros.capture_channel [expr {$capture_gap >= [lindex $capture_channel_range 0] && $capture_gap <= [lindex $capture_channel_range 1]}] [format "%.2f um" $capture_gap]
  set context_gap [expr {[lindex [dict get $boxes u_rls.u_buffer0.u_macro] 0] - [lindex [dict get $boxes u_context.u_ram_b.u_macro] 2]}]
  check macros.context_gap [expr {$context_gap >= $min_context_gap - 1e-3}] [format "%.2f um from context B to capture buffer 0" $context_gap]
} else {
  check macros.named 0 "capture buffers or context B missing"
}

# Pins: edge, order and layer against the pin order file
set order [dict create south {} east {}]
set file [open $::env(CHECK_PINS)]
set lines [split [read $file] \n]
close $file
check pins.generated [string match "# Generated by *" [lindex $lines 0]] "first line names the generator"
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lassign $line edge name
  if {![dict exists $order $edge] || [llength $line] != 2} {
    check pins.line 0 "unreadable line: $line"
    continue
  }
  dict lappend order $edge $name
}
set listed [concat [dict get $order south] [dict get $order east]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    check pins.listed.[$bterm getName] 0 "not in the pin order file"
  }
}
set buffer_bottom [expr {[dict exists $boxes u_rls.u_buffer1.u_macro] ? [lindex [dict get $boxes u_rls.u_buffer1.u_macro] 1] : $core_y1}]
foreach edge {south east} {
  set placed {}
  set misplaced {}
  foreach name [dict get $order $edge] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend misplaced "$name (missing)"
      continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal_layer]} {
      lappend misplaced "$name (on $layer)"
    }
    if {$edge eq "south"} {
      if {[$box yMin] != [$die yMin]} {
        lappend misplaced "$name (off the south edge)"
      }
      lappend placed [list [$box xCenter] $name]
    } else {
      if {[$box xMax] != [$die xMax] || [um [$box yMax]] > $buffer_bottom} {
        lappend misplaced "$name (off the east edge below capture buffer 1)"
      }
      lappend placed [list [$box yCenter] $name]
    }
  }
  check pins.$edge.place [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "[llength $placed] pins on the $edge edge"}]
  set found {}
  foreach item [lsort -integer -index 0 $placed] {
    lappend found [lindex $item 1]
  }
  set expected [lmap name [dict get $order $edge] {expr {$name in $found ? $name : [continue]}}]
  set first ""
  for {set i 0} {$i < [llength $found]} {incr i} {
    if {[lindex $found $i] ne [lindex $expected $i]} {
      set first "[lindex $found $i] stands where [lindex $expected $i] is planned"
      break
    }
  }
  check pins.$edge.order [expr {$first eq ""}] [expr {$first eq "" ? "as planned" : $first}]
}

# Supply pins on M9
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_pins [[$box getTechLayer] getName] 1
    }
  }
}
check grid.supply_pins [expr {[dict keys $supply_pins] eq $supply_layer}] "supply pins on [dict keys $supply_pins]"

# Scan chains, stitched after global placement
if {$stage ne "floorplan"} {
  puts "check_floorplan: tracing the scan chains"
  set chain_clocks {clk clk clk clk clk clk clk pclk}
  set scan_masters [dict values $scan_twins]
  set sequential_masters {DFF* ASYNC_DFF* SDF* DHL* DLL*}
  source [file dirname [info script]]/scan_trace.tcl
  set enable_nets [scan_enable_nets $block]

  # Every flop a scan flop, enabled by scan_en and clocked from clk or pclk
  set scan_flops {}
  set plain {}
  set unenabled {}
  set clock_counts [dict create clk 0 pclk 0]
  set strays {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $scan_masters} {
      if {[matches $master $sequential_masters]} {
        lappend plain "[$inst getName] ($master)"
      }
      continue
    }
    lappend scan_flops $inst
    if {![dict exists $enable_nets [pin_net $inst SE]]} {
      lappend unenabled [$inst getName]
    }
    set root [clock_root [pin_net $inst CLK]]
    if {[dict exists $clock_counts $root]} {
      dict incr clock_counts $root
    } else {
      lappend strays "[$inst getName] from $root"
    }
  }
  check scan.flops [expr {[llength $scan_flops] && ![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] of [expr {[llength $plain] + [llength $scan_flops]}] flops and latches without scan: [lrange [lsort $plain] 0 9][expr {[llength $plain] > 10 ? " ..." : ""}]" : "[llength $scan_flops] scan flops, no other flop or latch"}]
  check scan.enable [expr {[dict size $enable_nets] && ![llength $unenabled]}] \
    [expr {[llength $unenabled] ? "[llength $unenabled] of [llength $scan_flops] scan flops with SE off scan_en, e.g. [lrange $unenabled 0 2]" : "SE of every scan flop on scan_en"}]
  check scan.clocks [expr {![llength $strays]}] \
    [expr {[llength $strays] ? "[llength $strays] of [llength $scan_flops] scan flops clocked from neither clk nor pclk, e.g. [lrange $strays 0 2]" : "[dict get $clock_counts clk] on clk, [dict get $clock_counts pclk] on pclk"}]

  # Trace each chain from scan_in to scan_out. The stitch cuts the clk flops into seven chains by x, so the planned
  # lengths are the sevenths of the clk flop count, rounded as the stitch rounds them.
  set chained [dict create]
  set clock_flops [dict get $clock_counts clk]
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set planned [expr {$clock eq "pclk" ? [dict get $clock_counts pclk] : ($chain + 1) * $clock_flops / 7 - $chain * $clock_flops / 7}]
    # An ECO's plan of lengths, one for each chain, replaces the sevenths: its new flops join one chain
    if {[info exists ::env(CHECK_CHAIN_PLAN)]} {
      set planned [lindex [exec cat $::env(CHECK_CHAIN_PLAN)] $chain]
    }
    set members {}
    set repeated 0
    set end "no port scan_in\[$chain\]"
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
      set found [chain_successors $net]
      if {[llength $found] != 1} {
        set names [lmap item $found {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
        set end "after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}] the chain reaches [expr {[llength $names] ? [lrange $names 0 3] : "nothing"}]"
        break
      }
      lassign [lindex $found 0] kind item depth
      incr repeated $depth
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {[dict exists $chained $item]} {
        set end "[$item getName] again, first on chain [dict get $chained $item]"
        break
      }
      dict set chained $item $chain
      lappend members $item
      set net [pin_net $item QN]
    }
    check scan.chain.$chain.path [expr {$end eq "scan_out\[$chain\]"}] \
      [expr {$end eq "scan_out\[$chain\]" ? "scan_in\[$chain\] to scan_out\[$chain\], $repeated buffers and inverters" : "from scan_in\[$chain\]: $end"}]
    set others [lmap inst $members {expr {[clock_root [pin_net $inst CLK]] eq $clock ? [continue] : [$inst getName]}}]
    check scan.chain.$chain.clock [expr {[llength $members] && ![llength $others]}] \
      [expr {[llength $others] ? "[llength $others] of [llength $members] flops off $clock, e.g. [lrange $others 0 2]" : "every flop on $clock"}]
    check scan.chain.$chain.length [expr {[llength $members] == $planned}] "[llength $members] flops, planned $planned"
  }
  set unchained [lmap inst $scan_flops {expr {[dict exists $chained $inst] ? [continue] : [$inst getName]}}]
  check scan.unchained [expr {![llength $unchained]}] \
    [expr {[llength $unchained] ? "[llength $unchained] of [llength $scan_flops] scan flops on no chain, e.g. [lrange $unchained 0 2]" : "every scan flop on a chain"}]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

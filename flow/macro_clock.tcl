# SRAM clock taps

proc clock_driver_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc macro_arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Give each SRAM's clock driver (its clock gate, or the register file's buffer) a tap buffer of its own on a
# tree net above its own, placed at that net's driver so that the net gains only a short branch, and take
# the level whose arrival at the macro's clock pins at the slow corner comes nearest to the registers' mean
# less the lead. A level is taken only if no register's arrival moves by more than max_move_ps.
proc tap_macro_clocks {block register_pins lead_ps max_move_ps master_name} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
      set driver [tree_driver [$iterm getNet]]
      if {$driver eq "NULL" || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
        error "macro_clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate or buffer"
      }
      dict lappend drivers [$driver getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  estimate_parasitics -placement
  set before [macro_arrivals $register_pins]
  set target [expr {[mean_of $before] - $lead_ps}]
  set index 0
  dict for {name pins} $drivers {
    set input [clock_driver_input [$block findInst $name]]
    set own [$input getNet]
    set best_arrival [mean_of [macro_arrivals $pins]]
    set best_level 0
    set tap [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set tap_net [odb::dbNet_create $block "clknet_macro_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    set net $own
    set nets [list $own]
    for {set level 1} {$level <= 3} {incr level} {
      set parent [tree_driver $net]
      if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} break
      set net [[$parent findITerm A] getNet]
      lappend nets $net
      # The tap stands at the driver of the level's net
      set net_driver [tree_driver $net]
      if {$net_driver eq "NULL"} break
      $tap setLocation {*}[$net_driver getLocation]
      $tap setPlacementStatus PLACED
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      $input disconnect
      $input connect $tap_net
      estimate_parasitics -placement
      set arrival [mean_of [macro_arrivals $pins]]
      set move [tcl::mathfunc::max {*}[lmap value [macro_arrivals $register_pins] old $before {expr {abs($value - $old)}}]]
      set kept [expr {$move <= $max_move_ps}]
      puts [format "macro_clock: %s tapped %d levels up (%s): macro %.1f ps, registers moved by up to %.1f ps%s" \
              $name $level [$net getName] $arrival $move [expr {$kept ? "" : " (not taken)"}]]
      if {$kept && abs($arrival - $target) < abs($best_arrival - $target)} {
        set best_level $level
        set best_arrival $arrival
      }
      $input disconnect
      $input connect $own
    }
    if {$best_level} {
      set net [lindex $nets $best_level]
      $tap setLocation {*}[[tree_driver $net] getLocation]
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      $input disconnect
      $input connect $tap_net
      incr index
    } else {
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
    }
    estimate_parasitics -placement
    puts [format "macro_clock: %s clocks %s %s, %.1f ps at the slow corner (target %.1f ps)" $name \
            [join [lmap pin $pins {get_full_name $pin}] ", "] \
            [expr {$best_level ? "from a tap $best_level levels up" : "from its own net"}] $best_arrival $target]
  }
  return $index
}

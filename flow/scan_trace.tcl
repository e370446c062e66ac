# Scan chain tracing

set repeaters {BUF* HB* INV* CKINV*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Follow a clock net back through buffers, inverters and clock gates to its port
set roots [dict create]
proc clock_root {net} {
  set path {}
  set root none
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::roots $net]} {
      set root [dict get $::roots $net]
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[matches $master $::repeaters]} {
      set net [pin_net $driver A]
    } elseif {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } else {
      set root "[$driver getName] ($master)"
      break
    }
  }
  foreach net $path {
    dict set ::roots $net $root
  }
  return $root
}

# Return the nets of scan_en and its buffers
proc scan_enable_nets {block} {
  set nets [dict create]
  set scan_enable [$block findBTerm scan_en]
  set work [expr {$scan_enable eq "NULL" ? {} : [list [$scan_enable getNet]]}]
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [matches [[$inst getMaster] getName] {BUF* HB*}]} {
        lappend work [pin_net $inst Y]
      }
    }
  }
  return $nets
}

# Return the scan inputs and scan_out ports that a net reaches through repeaters and the scan_en output gate,
# each as {kind item repeaters inverters}; the caller sets scan_masters and enable_nets
proc chain_successors {net} {
  set found {}
  set seen [dict create]
  set work [list $net 0 0]
  while {[llength $work]} {
    set work [lassign $work net depth inverters]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $depth $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $::scan_masters} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $depth $inverters]
        }
      } elseif {[matches $master $::repeaters]} {
        lappend work [pin_net $inst Y] [expr {$depth + 1}] [expr {$inverters + [string match *INV* $master]}]
      } elseif {[string match AND2* $master] && [dict exists $::enable_nets [pin_net $inst [expr {$pin eq "A" ? "B" : "A"}]]]} {
        lappend work [pin_net $inst Y] $depth $inverters
      }
    }
  }
  return $found
}

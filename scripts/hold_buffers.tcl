# Hold buffers of a database by the path class of their loads

# Classes and their mode; a buffer whose loads fall in more than one class is counted once, in a mixed row
set classes {"scan link" "functional register path" "macro pin" "port"}
set modes [dict create "scan link" shift "functional register path" functional "macro pin" functional \
             port functional]

proc fail {message} {
  puts "hold_buffers: FAIL: $message"
  exit 1
}

foreach name {HOLD_DATABASE HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(HOLD_DATABASE)
if {![file isfile $database]} {
  fail "$database is missing"
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database has no block"
}
interp recursionlimit {} 100000

proc is_hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]}
}

# Class of a load pin on a register, clock gate or macro; empty for a combinational cell, which is walked through
proc endpoint_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return "macro pin"
  }
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^SDF} $cell] && $pin eq "SI"} {
    return "scan link"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
    return [expr {$pin eq "D" ? "functional register path" : "register control pin ($pin)"}]
  }
  if {[regexp {^ICG} $cell]} {
    return [expr {$pin eq "ENA" ? "functional register path" : "register control pin ($pin)"}]
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# What a net reaches: {classes via depth nearest}. classes: every class in its forward cone; via: whether through a
# gate that is not a hold buffer; depth: fewest such gates to an endpoint (-1 for none); nearest: the classes at
# that depth
proc merge {state reached reached_via reached_depth reached_nearest {step 0}} {
  upvar $state found
  foreach class $reached {
    dict set found classes $class 1
  }
  if {$reached_via} {
    dict set found via 1
  }
  if {$reached_depth < 0} {
    return
  }
  set depth [expr {$reached_depth + $step}]
  if {[dict get $found depth] < 0 || $depth < [dict get $found depth]} {
    dict set found depth $depth
    dict set found nearest [dict create]
  }
  if {$depth == [dict get $found depth]} {
    foreach class $reached_nearest {
      dict set found nearest $class 1
    }
  }
}

proc result {found} {
  list [dict keys [dict get $found classes]] [dict get $found via] [dict get $found depth] \
    [dict keys [dict get $found nearest]]
}

proc net_classes {net} {
  set key [$net getId]
  if {[info exists ::net_memo($key)]} {
    return $::net_memo($key)
  }
  set ::net_memo($key) {{} 0 -1 {}}
  set found [dict create classes {} via 0 depth -1 nearest {}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      merge found [list port] 0 0 [list port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set class [endpoint_class $iterm]
    if {$class ne ""} {
      merge found [list $class] 0 0 [list $class]
    } elseif {[is_hold_buffer $load]} {
      merge found {*}[inst_classes $load]
    } else {
      merge found {*}[lreplace [inst_classes $load] 1 1 1] 1
    }
  }
  set ::net_memo($key) [result $found]
  return $::net_memo($key)
}

proc inst_classes {inst} {
  set key [$inst getId]
  if {[info exists ::inst_memo($key)]} {
    return $::inst_memo($key)
  }
  set ::inst_memo($key) {{} 0 -1 {}}
  set found [dict create classes {} via 0 depth -1 nearest {}]
  foreach net [output_nets $inst] {
    merge found {*}[net_classes $net]
  }
  set ::inst_memo($key) [result $found]
  return $::inst_memo($key)
}

# Whether the chain of hold buffers that holds a buffer starts on an input port's net
proc from_input_port {inst} {
  set key [$inst getId]
  if {[info exists ::start_memo($key)]} {
    return $::start_memo($key)
  }
  set ::start_memo($key) 0
  set result 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result 1
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_hold_buffer [$driver getInst]] && [from_input_port [$driver getInst]]} {
        set result 1
      }
    }
  }
  set ::start_memo($key) $result
  return $result
}

# HOLD_LIST, if set, names a file for one line per buffer: name, master and row
set list_file [expr {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne "" ? [open $::env(HOLD_LIST) w] : ""}]
set total 0
set other_hold 0
set rows [dict create]
set via_rows [dict create]
set nearest_rows [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![is_hold_buffer $inst]} {
    incr other_hold
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  lassign [inst_classes $inst] reached via depth nearest
  if {[from_input_port $inst]} {
    set reached [list port]
    set nearest [list port]
  }
  set reached [lsort $reached]
  if {![llength $reached]} {
    set row "no load"
  } elseif {[llength $reached] == 1} {
    set row [lindex $reached 0]
  } else {
    set row "mixed: [join $reached { + }]"
  }
  dict incr rows $row
  if {$list_file ne ""} {
    puts $list_file "[$inst getName]\t[[$inst getMaster] getName]\t$row"
  }
  if {$via} {
    dict incr via_rows $row
  }
  if {[llength $reached] > 1} {
    dict incr nearest_rows "$row\t[join [lsort $nearest] { + }]"
  }
}

if {$list_file ne ""} {
  close $list_file
}

# Every buffer sits in exactly one row
set counted 0
foreach row [dict keys $rows] {
  incr counted [dict get $rows $row]
}
if {$counted != $total} {
  fail "rows hold $counted buffers, not $total"
}

puts "hold_buffers: database $database"
puts "hold_buffers: total $total"
set extra {}
foreach row [dict keys $rows] {
  if {$row ni $classes} {
    lappend extra $row
  }
}
set order [concat $classes [lsort $extra]]
foreach row $order {
  puts "hold_buffers: class $row [expr {[dict exists $rows $row] ? [dict get $rows $row] : 0}]"
}
if {$other_hold} {
  puts "hold_buffers: note: $other_hold instances named hold* have a master that is no buffer or delay cell;\
    not counted"
}

set out [open $::env(HOLD_OUT) w]
puts $out "# Hold buffers of $database"
puts $out ""
set others [expr {$other_hold ? ", besides $other_hold named hold* of another master" : ""}]
puts $out "Made by scripts/hold_buffers.tcl. Hold buffers are the instances named hold* whose master is a buffer or\
  delay cell (BUF*, HB*, DLY*): $total$others."
puts $out ""
puts $out "Mode: scan links are shift-mode paths; the other classes are functional-mode paths."
puts $out ""
puts $out "Each buffer is classified by the loads at the end of its chain of hold buffers, followed through other\
  gates to the first register, clock gate, macro or output port: scan link = SI pin of a scan flop;\
  functional register path = D pin of a flop or ENA pin of a clock gate; macro pin = input pin of a block\
  master; port = an output port, or a chain that starts on an input port's net (a port path whatever it feeds).\
  A buffer whose loads fall in several classes is counted once, in a mixed row that names them."
puts $out ""
puts $out "| class | mode | hold buffers | of which reach their end loads through other gates | share |"
puts $out "| --- | --- | ---: | ---: | ---: |"
foreach row $order {
  set count [expr {[dict exists $rows $row] ? [dict get $rows $row] : 0}]
  set via [expr {[dict exists $via_rows $row] ? [dict get $via_rows $row] : 0}]
  if {[dict exists $modes $row]} {
    set mode [dict get $modes $row]
  } elseif {[string match mixed:* $row]} {
    set mode [join [lsort -unique [lmap class [split [string range $row 7 end] +] {
      set class [string trim $class]
      expr {[dict exists $modes $class] ? [dict get $modes $class] : "other"}
    }]] " and "]
  } else {
    set mode other
  }
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts $out [format "| %s | %s | %d | %d | %.1f%% |" $row $mode $count $via $share]
}
puts $out "| total | | $total | | |"
puts $out ""
puts $out "Mixed buffers by the class of their nearest endpoints (fewest gates other than hold buffers between the\
  buffer and the endpoint; a tie names every class at that distance):"
puts $out ""
puts $out "| mixed row | nearest endpoints | hold buffers |"
puts $out "| --- | --- | ---: |"
foreach key [lsort [dict keys $nearest_rows]] {
  lassign [split $key \t] row nearest
  puts $out "| $row | $nearest | [dict get $nearest_rows $key] |"
}
puts $out ""
puts $out "| master | hold buffers |"
puts $out "| --- | ---: |"
foreach master [lsort [dict keys $masters]] {
  puts $out "| $master | [dict get $masters $master] |"
}
close $out
puts "hold_buffers: wrote $::env(HOLD_OUT)"

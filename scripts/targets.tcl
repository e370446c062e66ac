# Cell flavours and clock tree of a database

source [file dirname [info script]]/../flow/setup.tcl

set database $::env(TARGETS_DATABASE)
set measure $::env(TARGETS_MEASURE)
if {![file isfile $database]} {
  puts "targets: FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Count standard cells by flavour; taps, fill and decaps are physical only
if {$measure eq "flavours"} {
  set counts [dict create L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  dict for {flavour count} $counts {
    puts "targets: cells $flavour $count"
  }
  exit 0
}

# Clock arrival at every clk sink of one corner
if {$measure ne "clock"} {
  puts "targets: FAIL: unknown measure $measure"
  exit 1
}
set corner $::env(TARGETS_CORNER)
set spef $::env(TARGETS_SPEF)
define_corners $corner
foreach lib [concat [cell_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
  read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)

# Take the extracted wires when given, else estimate clock wires on M5 as the tree stage does
set clock_net [[$block findBTerm clk] getNet]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "targets: FAIL: $spef is missing"
    exit 1
  }
  read_spef $spef
  puts "targets: clock $corner parasitics from $spef"
} else {
  if {[$clock_net getWire] ne "NULL"} {
    puts "targets: note: $database has routed clock wires, but no SPEF was given; they are estimated from placement"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "targets: clock $corner parasitics estimated from placement"
}

# Separate flops from the macros' clock pins
set flops {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}

# Without a tree the clk port drives the flops itself
set root_sinks [llength [$clock_net getITerms]]
puts "targets: clock $corner root_sinks $root_sinks, [llength $flops] flops"
if {$root_sinks > 64} {
  puts "targets: FAIL: no clock tree in $database"
  exit 1
}

# Every driver in the tree must carry the SPEF's wires; a SPEF of another database leaves some bare
if {$spef ne ""} {
  set leaf_drivers [dict create]
  foreach net [get_nets -of_objects [concat $flops $macros]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set leaf_drivers [get_full_name $pin] $pin
    }
  }
  set tree_drivers [dict create clk 1]
  foreach pin [get_fanin -to [dict values $leaf_drivers] -flat] {
    if {[get_property $pin direction] eq "output"} {
      dict set tree_drivers [get_full_name $pin] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation \n] {
    # The report escapes brackets in names
    if {[regexp {^ (\S+)$} $line -> name] && [dict exists $tree_drivers [string map {\\ ""} $name]]} {
      lappend bare $name
    }
  }
  puts "targets: clock $corner tree_drivers [dict size $tree_drivers] unannotated [llength $bare]"
  if {[llength $bare]} {
    puts "targets: FAIL: [llength $bare] clock tree drivers have no parasitics in $spef: [join [lrange $bare 0 4] ", "]"
    exit 1
  }
}

# Late rising arrival, with the SDC's derates
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# Registers at the sample, frame and residual ports
set port_flops [dict create]
foreach pin [get_fanout -from [get_ports {rx_* ref_* frame_*}] -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
    dict set port_flops [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to [get_ports {res_*}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_flops [get_full_name $pin] $pin
  }
}

foreach {group pins} [list all $flops ports [dict values $port_flops] macros $macros] {
  if {![llength $pins]} {
    puts "targets: FAIL: no clk sinks in group $group"
    continue
  }
  set arrivals [lsort -real [lmap pin $pins {arrival $pin}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "targets: clock %s %s sinks %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
          $corner $group [llength $pins] [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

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

# Clock arrival at every clk sink of one corner, with the tree's own delays
if {$measure ne "clock"} {
  puts "targets: FAIL: unknown measure $measure"
  exit 1
}
set corner $::env(TARGETS_CORNER)
define_corners $corner
foreach lib [concat [cell_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
  read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
# Measure the tree without the OCV derates, which the timing checks apply on top
unset_timing_derate
estimate_parasitics -placement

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
set root_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
puts "targets: clock $corner root_sinks $root_sinks, [llength $flops] flops"
if {$root_sinks > 64} {
  puts "targets: FAIL: no clock tree in $database"
  exit 1
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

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

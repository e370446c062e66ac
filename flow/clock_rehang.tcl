# Clock trunk rehang on the routed database
#
# The tree builder may hang a leaf buffer or clock gate of clk on a trunk net whose driver stands far away. The
# tree stage times that wire on the M5 estimate; routed, it can take several times as long, and the leaf's
# registers then arrive later than the clock ECO can bring back, since the leaf's parent is already the
# largest that the ECO may give it (run r30b: clkbuf_leaf_1_clk and clkbuf_leaf_2_clk, 80 to 95 um from their
# parent, took 41 and 43 ps of extracted wire where their siblings took 4 to 7, and the echo replica gates and
# a notch gate behind them put the clk registers' skew at 63 ps at SS). Each tree cell whose input wire takes
# more than clock_rehang_wire_ps is moved onto the nearest tree net of clk, ungated and clocking no SRAM, whose loads arrive
# within clock_rehang_early_ps before to clock_rehang_late_ps after its siblings, and that is not driven from
# its own fanout.
#
# The clock ECO brings a late leaf in by swapping it and its parent buffer to SLVT and by sizing the leaf up.
# Where a leaf clock gate is already the largest gate in SLVT, its parent buffer is already in SLVT, and the
# gate's registers still arrive after the top of the ECO's window, the cause lies ahead of the parent: its
# input wire is long and its input slew poor. Such a parent moves to the nearest candidate net with a pin
# that arrives early enough to bring the gates' latest register to the ECO's aim (at most 10 ps earlier than
# that), and the ECO balances its leaves again. (Run r33: clkbuf_leaf_1_clk, a BUFx10 in SLVT 80 um from its
# driver, took its input at 242.9 ps with 51 ps of slew where its siblings took 233.5 ps and 38 ps; the echo
# replica's three ICGx5 gates behind it had their registers at 313 to 317 ps before the clock ECO and 314 to
# 318 ps after it, against a window of 283 to 305 ps, and set the skew of the clk registers at 32.4 ps at SS.
# Hanging such gates on their parent's input net instead (run r34, stopped after the clock ECO) loaded that trunk
# net and put its other leaves 8 ps later.)
#
# Likewise, a late leaf behind pads in SLVT that the tree stage put ahead of it loses those pads.
#
# Only the nets whose pins change are routed again; the clock ECO then balances the leaves on this stage's
# extracted wires.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/clock_gates.tcl

# A tree cell of clk whose extracted input wire takes longer than this moves (its siblings' wires took 4 to
# 10 ps in run r30b, the two far leaves 41 and 43 ps)
set clock_rehang_wire_ps 20.0
# to the nearest ungated tree net within this reach of its input pin
set clock_rehang_reach_um 30.0
# whose pins arrive from this much before to this much after the median of its siblings
set clock_rehang_early_ps 3.0
set clock_rehang_late_ps 8.0
# A leaf gate of the largest size in SLVT, on a parent in SLVT, is late when its latest register arrives after
# the top of the clock ECO's window, clock_rehang_gate_late_ps; its parent then moves to a net that brings
# that register to the ECO's aim, clock_rehang_gate_aim_ps, or at most clock_rehang_gate_spare_ps earlier,
# and at least clock_rehang_gate_min_gain_ps earlier than now (the window: aim 294 ps, half width 11 ps, in
# flow/clock_balance.tcl)
set clock_rehang_gate_late_ps 305.0
set clock_rehang_gate_aim_ps 294.0
set clock_rehang_gate_spare_ps 10.0
set clock_rehang_gate_min_gain_ps 5.0
# A leaf in LVT counts as late for its pads only beyond the top of the window by more than its swap to SLVT
# gains (run r38: the clock ECO's swap of an ICGx4 notch gate predicted 4.2 ps)
set clock_rehang_swap_gain_ps 10.0

load_stage route
set ::clock_tree_built 1
read_repair_constraints
read_spef -corner slow $::env(EXTRACT_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc input_of {inst} { $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}] }
proc output_of {inst} { $inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc late_arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

# The clk tree's nets driven by a tree cell, and the cells in the fanout of each tree cell
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *pclk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![is_buffer $inst] && ![is_gate $inst]} continue
  lappend tree_nets $net
}
# A net is ungated when no clock gate stands between clk and its driver
proc ungated {net} {
  set inst [[$net getFirstOutput] getInst]
  while 1 {
    if {[is_gate $inst]} { return 0 }
    set up [[input_of $inst] getNet]
    if {$up eq "NULL"} { return 0 }
    if {[$up getName] eq "clk"} { return 1 }
    set driver [$up getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_gate $inst]} { return 0 }
  }
}
# The tree cells in the fanout of a tree cell, and whether an SRAM is among its sinks
proc fanout_cells {inst} {
  set found [dict create]
  set todo [list $inst]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set output [output_of $cell]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] isBlock]} {
        set ::fanout_macro 1
      }
      if {[dict exists $found [$sink getName]] || (![is_buffer $sink] && ![is_gate $sink])} continue
      dict set found [$sink getName] 1
      lappend todo $sink
    }
  }
  return $found
}

# Candidates: ungated tree nets that clock no SRAM, whose taps are aimed ahead of the registers
proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
set candidates {}
foreach net $tree_nets {
  if {[ungated $net] && ![clocks_macro $net]} {
    lappend candidates $net
  }
}
puts "clock_rehang: [llength $tree_nets] tree nets of clk, [llength $candidates] of them ungated"

# The nearest candidate net, other than net and the nets driven from the cells in own, with a pin within
# clock_rehang_reach_um of iterm that arrives from low to high ps: {net distance arrival}, or nothing
proc nearest_tree_net {iterm net own low high} {
  lassign [iterm_xy $iterm] x y
  set best {}
  foreach other $::candidates {
    if {$other eq $net || [dict exists $own [[[$other getFirstOutput] getInst] getName]]} continue
    set nearest {}
    foreach pin [$other getITerms] {
      if {[$pin isOutputSignal]} continue
      lassign [iterm_xy $pin] px py
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($::dbu)}]
      if {$distance > $::clock_rehang_reach_um} continue
      set pin_ps [late_arrival $pin]
      if {$pin_ps < $low || $pin_ps > $high} continue
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_ps]
      }
    }
    if {[llength $nearest] && (![llength $best] || [lindex $nearest 0] < [lindex $best 1])} {
      set best [list $other {*}$nearest]
    }
  }
  return $best
}

# Tree cells with a long input wire
set moves {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set drive_ps [late_arrival $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_gate $inst]} {
      lappend loads [list $iterm [late_arrival $iterm]]
    }
  }
  foreach load $loads {
    lassign $load iterm arrival
    set wire_ps [expr {$arrival - $drive_ps}]
    if {$wire_ps <= $clock_rehang_wire_ps} continue
    set siblings [lmap other $loads {
      if {[lindex $other 0] eq $iterm || [lindex $other 1] - $drive_ps > $clock_rehang_wire_ps} continue
      lindex $other 1
    }]
    if {![llength $siblings]} {
      set target [expr {$drive_ps + $clock_rehang_wire_ps}]
    } else {
      set target [lindex [lsort -real $siblings] [expr {[llength $siblings] / 2}]]
    }
    set inst [$iterm getInst]
    lassign [iterm_xy $iterm] x y
    set ::fanout_macro 0
    set own [fanout_cells $inst]
    # SRAM clocks are aimed ahead of the registers by the tree stage's taps, and stay where they are
    if {$::fanout_macro} {
      puts [format "clock_rehang: %s on %s: wire %.1f ps, left: it clocks an SRAM" [pin_name $iterm] [$net getName] $wire_ps]
      continue
    }
    set best [nearest_tree_net $iterm $net $own [expr {$target - $clock_rehang_early_ps}] [expr {$target + $clock_rehang_late_ps}]]
    if {![llength $best]} {
      puts [format "clock_rehang: %s on %s: wire %.1f ps, siblings at %.1f ps, no tree net within %.0f um" \
              [pin_name $iterm] [$net getName] $wire_ps $target $clock_rehang_reach_um]
      continue
    }
    lassign $best other distance pin_ps
    puts [format "clock_rehang: %s on %s: wire %.1f ps (arrival %.1f, siblings %.1f); to %s, %.1f um from a pin at %.1f ps" \
            [pin_name $iterm] [$net getName] $wire_ps $arrival $target [$other getName] $distance $pin_ps]
    lappend moves [list $iterm $net $other]
  }
}
puts "clock_rehang: [llength $moves] tree cells moved to another tree net"

# Parents of late leaf gates that the clock ECO cannot bring in: the gate is already the largest in SLVT and
# its parent buffer is in SLVT, so that the ECO has nothing left to give either. The parent moves to the
# nearest candidate net whose pin arrives early enough to bring the gates' latest register to the ECO's aim,
# and at most clock_rehang_gate_spare_ps earlier; the ECO then balances the parent's leaves again.
set fastest_gate [regsub {_ASAP7_75t_(L|SL)$} [lindex $clock_leaf_gates end] "_ASAP7_75t_SL"]
set late_parents [dict create]
foreach {inst sinks} [clock_leaves $block *pclk*] {
  if {[[$inst getMaster] getName] ne $fastest_gate} continue
  set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
  if {$latest <= $clock_rehang_gate_late_ps} continue
  set parent [[[[input_of $inst] getNet] getFirstOutput] getInst]
  if {![is_buffer $parent] || ![string match *_SL [[$parent getMaster] getName]]} {
    puts [format "clock_rehang: gate %s: registers up to %.1f ps, left: its parent %s is no buffer in SLVT" \
            [$inst getName] $latest [$parent getName]]
    continue
  }
  if {![dict exists $late_parents [$parent getName]] || [dict get $late_parents [$parent getName]] < $latest} {
    dict set late_parents [$parent getName] $latest
  }
}
set parent_moves 0
dict for {name latest} $late_parents {
  set parent [$block findInst $name]
  set input [input_of $parent]
  if {[lsearch -exact -index 0 $moves $input] >= 0} continue
  set net [$input getNet]
  set arrival [late_arrival $input]
  set ::fanout_macro 0
  set own [fanout_cells $parent]
  if {$::fanout_macro} {
    puts [format "clock_rehang: parent %s of late gates (registers up to %.1f ps), left: it clocks an SRAM" $name $latest]
    continue
  }
  set gain [expr {$latest - $clock_rehang_gate_aim_ps}]
  set low [expr {$arrival - $gain - $clock_rehang_gate_spare_ps}]
  set high [expr {$arrival - $clock_rehang_gate_min_gain_ps}]
  set best [nearest_tree_net $input $net $own $low $high]
  if {![llength $best]} {
    puts [format "clock_rehang: parent %s of late gates (registers up to %.1f ps, input at %.1f ps): no tree net within %.0f um with a pin at %.1f to %.1f ps" \
            $name $latest $arrival $clock_rehang_reach_um $low $high]
    continue
  }
  lassign $best other distance pin_ps
  puts [format "clock_rehang: parent %s of late gates (registers up to %.1f ps) on %s, input at %.1f ps; to %s, %.1f um from a pin at %.1f ps" \
          $name $latest [$net getName] $arrival [$other getName] $distance $pin_ps]
  lappend moves [list $input $net $other]
  incr parent_moves
}
puts "clock_rehang: $parent_moves parents of late leaf gates moved to another tree net"

# Tree-stage pads ahead of a late leaf that the clock ECO cannot bring in: the tree stage put buffers ahead of
# a leaf that its estimate found early. Where the routed leaf is late instead, the leaf is in SLVT or too late
# for its swap to SLVT to bring it in, and every pad is in SLVT, the ECO has too little flavour left to swap,
# and a larger leaf only loads the small pad more. The
# pads come out, the leaf hangs on the net ahead of them, and the ECO pads it again where it needs to.
# (Run r35: the notch gate u_rls.g_tag[0].u_tag.g_notch[0].u_notch_gate_clone_17, an ICGx4 in SLVT behind
# a BUFx2 pad in SLVT that took 22 ps, had its registers at 315.5 ps before the clock ECO and 316.5 ps after it,
# and set the skew of the clk registers at 30.6 ps at SS. Run r38: u_rls.g_tag[1].u_tag.g_notch[1].
# u_notch_gate_clone_15, an ICGx4 in LVT behind a BUFx4 pad in SLVT of 22.9 ps, had its registers at 319.7 ps
# after the rehang and 318.7 ps in the final database after the ECO's swap to SLVT, and set the skew at 30.7 ps.)
set pad_removals {}
foreach {inst sinks} [clock_leaves $block *pclk*] {
  set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
  if {$latest <= $clock_rehang_gate_late_ps} continue
  if {![string match *_SL [[$inst getMaster] getName]] && $latest <= $clock_rehang_gate_late_ps + $clock_rehang_swap_gain_ps} continue
  set input [input_of $inst]
  if {[lsearch -exact -index 0 $moves $input] >= 0} continue
  set prefix "[$inst getName]_cts_clkpad_"
  set chain {}
  set net [$input getNet]
  set single 1
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {[string first $prefix [$driver getName]] != 0} break
    if {[llength [$net getITerms]] != 2} {
      set single 0
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} continue
  set masters [lmap pad $chain {[$pad getMaster] getName}]
  if {!$single || [llength [lsearch -all -inline -not $masters *_SL]]} {
    puts [format "clock_rehang: leaf %s: registers up to %.1f ps, pads {%s} left: a pad is not in SLVT or drives more than the chain" \
            [$inst getName] $latest [join $masters " "]]
    continue
  }
  puts [format "clock_rehang: leaf %s: registers up to %.1f ps; its pads {%s} (%.1f ps from %s to the leaf's input) come out" \
          [$inst getName] $latest [join $masters " "] [expr {[late_arrival $input] - [late_arrival [[lindex $chain end] findITerm A]]}] [$net getName]]
  lappend pad_removals [list $input $chain $net]
}
puts "clock_rehang: [llength $pad_removals] leaves lose their tree-stage pads"

if {[llength $moves] || [llength $pad_removals]} {
  eco_snapshot $block
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
  }
  foreach removal $pad_removals {
    lassign $removal input chain ahead
    set pad_nets [lmap pad $chain {[$pad findITerm Y] getNet}]
    $input disconnect
    foreach pad $chain {
      odb::dbInst_destroy $pad
    }
    foreach pad_net $pad_nets {
      odb::dbNet_destroy $pad_net
    }
    $input connect $ahead
  }
  eco_route $block $::env(ECO_NETS) clock_rehang
}
write_db $out_dir/clock_rehang.odb

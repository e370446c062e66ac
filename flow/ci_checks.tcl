# Placement gate

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/ci_gates.tcl
set mode $::env(CHECK_MODE)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
read_db $::env(CHECK_DESIGN)
read_corners
set_parasitics
set block [ord::get_db_block]
puts "ci_checks: $::env(CHECK_DESIGN) in $mode mode"

# Read the mode's constraints; any warning, such as a name that matches nothing, fails
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts $messages
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
gate sdc.$mode.read [expr {![llength $warnings]}] [expr {[llength $warnings] ? [lindex $warnings 0] : "read clean"}]

# In shift, hold SE on the scan flops and release it on the clock gates: OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, and would leave the gated registers unclocked
if {$mode eq "shift"} {
  set scan_enables {}
  set gate_enables {}
  foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
      SDFH* { lappend scan_enables [sta::find_pin "[$inst getName]/SE"] }
      ICG* { lappend gate_enables [sta::find_pin "[$inst getName]/SE"] }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  set_case_analysis 0 $gate_enables
  puts "ci_checks: scan enable held on [llength $scan_enables] scan flops, released on [llength $gate_enables] clock gates"
}

# Every endpoint constrained and every register clocked
estimate_parasitics -placement
gate_setup_counts $mode

# Macros: inside the core, fixed, overlapping nothing, upright or mirrored
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  gate macro.[$inst getName] [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED} && [$inst getOrient] in {R0 MY}}] \
    "[$inst getOrient] [$inst getPlacementStatus] [expr {$inside ? "inside" : "outside"}] the core"
}
set overlaps 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst} continue
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
gate macro.overlaps [expr {$overlaps == 0}] "$overlaps fixed instances overlap a macro"

# Supply pins: every one on its net, and the grid whole; cells join the rails only once legalized
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
gate grid.pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net -floorplanning} result]
  set messages [sta::redirect_string_end]
  puts $messages
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $messages]
  gate grid.$net [expr {!$status && ![llength $warnings]}] [expr {$status ? $result : ([llength $warnings] ? [lindex $warnings 0] : "check_power_grid clean")}]
}

# Flavours: at most 35% SLVT among the logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
gate cells.slvt [expr {$share <= 35.0}] [format "%.1f%% SLVT of %d cells, at most 35%%" $share $cells]

if {$failures} {
  puts "ci_checks: $failures failed in $mode mode"
  exit 1
}
puts "ci_checks: all passed in $mode mode"

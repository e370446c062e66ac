# Macro placement

# Find macros by master, ordered by name
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Round down to the site grid (um)
proc on_site {value} {
  set step [expr {double([$::row_site getWidth]) / $::dbu}]
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-32s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

lassign [macros_of fakeram_256x64] capture0 capture1
lassign [macros_of fakeram7_64x256] context_a context_b
lassign [macros_of fakeregfile_128x64] delay_ram
foreach {inst hierarchy} [list $capture0 u_rls.u_buffer0 $capture1 u_rls.u_buffer1 \
    $context_a u_context.u_ram_a $context_b u_context.u_ram_b $delay_ram u_delay.u_ram] {
  if {$inst eq "" || ![string match $hierarchy.* [$inst getName]]} {
    error "macros: no macro found under $hierarchy"
  }
}

# Capture buffers in the north-east corner, facing across their channel
lassign [macro_size $capture1] capture_width capture_height
set capture1_x [expr {$core_x1 - $capture_width}]
set capture_y [expr {$core_y1 - $capture_height}]
place_at $capture1 $capture1_x $capture_y R0
set capture0_x [on_site [expr {$capture1_x - $capture_channel - $capture_width}]]
place_at $capture0 $capture0_x $capture_y MY

# Context macros back to back on the north edge, B facing the capture buffers
lassign [macro_size $context_b] context_width context_height
set context_y [expr {$core_y1 - $context_height}]
set context_b_x [on_site [expr {$capture0_x - $context_to_capture - $context_width}]]
set context_a_x [expr {$context_b_x - $context_width}]
if {$context_a_x - $core_x0 < $edge_clearance + $macro_channel} {
  error "macros: context A would stand [format %.1f [expr {$context_a_x - $core_x0}]] um from the west edge"
}
place_at $context_b $context_b_x $context_y MY
place_at $context_a $context_a_x $context_y R0

# Bulk delay register file above the reference pins, facing east
set reference_x {}
foreach bterm [$block getBTerms] {
  if {[string match {ref_data\[*} [$bterm getName]]} {
    lappend reference_x [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
  }
}
lassign [macro_size $delay_ram] delay_width delay_height
set reference_centre [expr {([tcl::mathfunc::min {*}$reference_x] + [tcl::mathfunc::max {*}$reference_x]) / 2}]
set delay_x [on_site [expr {$reference_centre - $delay_width / 2}]]
set delay_y [expr {ceil(($core_y0 + $edge_clearance) / 0.048 - 1e-6) * 0.048}]
place_at $delay_ram $delay_x $delay_y MY

# Floorplan

source [file dirname [info script]]/setup.tcl
read_db $out_dir/synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Sum the synthesized area, with flops at their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Size the core for the starting utilization, taps included
set row_site [[$db findMaster $tap_cell] getSite]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_cell]]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $core_utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set rows [expr {$core_area / $width / $row_height}]
  set tap_estimate [expr {$rows * (ceil($width / $tap_distance) + 2) * $tap_area}]
}

# Snap the core so that macro pins land on M4 tracks and sites fit
set x_step 0.432
set y_step 2.16
set snapped_width [expr {round($width / $x_step) * $x_step}]
set snapped_height [expr {round($core_area / $snapped_width / $y_step) * $y_step}]
puts [format "Floorplan: cells %.0f um2 (flops as scan flops) + macros %.0f um2 + taps about %.0f um2 = %.0f um2" \
  $cell_area $macro_area $tap_estimate [expr {$cell_area + $macro_area + $tap_estimate}]]
puts [format "Floorplan: at %.0f%% the core needs %.0f um2, at %.2f:1 that is %.2f x %.2f um" \
  [expr {$core_utilization * 100}] $core_area $aspect_ratio $width [expr {$core_area / $width}]]
puts [format "Floorplan: snapped to %.3f x %.3f um (%.3f:1)" $snapped_width $snapped_height [expr {$snapped_width / $snapped_height}]]

# The frozen outline, where the settings give one, replaces the sized core
if {[info exists core_size]} {
  lassign $core_size snapped_width snapped_height
  puts [format "Floorplan: frozen core %.3f x %.3f um (%.3f:1), %.1f%% of it for the cells, taps and macros" \
    $snapped_width $snapped_height [expr {$snapped_width / $snapped_height}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($snapped_width * $snapped_height)}]]
}

# Create the outline and rows
set die_width [expr {$snapped_width + 2 * $core_margin}]
set die_height [expr {$snapped_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $snapped_width}] [expr {$core_margin + $snapped_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place pins, then macros above them
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/macros.tcl

# Swap flops for their scan twins
source [file dirname [info script]]/scan_swap.tcl

# Insert taps; rows stop short of the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Report the starting utilization
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Floorplan: utilization %.1f%% (cells, taps and macros %.0f um2 over a core of %.0f um2)" \
  [expr {100 * $used / $core_um2}] $used $core_um2]

write_db $out_dir/floorplan.odb

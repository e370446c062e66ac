# Repair and detailed placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
load_stage global_place
read_sdc $::env(FUNC_SDC)
set_dont_use $dont_use

# Give each clock gate whose SE is tied low a tie cell of its own beside it. Synthesis maps every constant
# bit to one tie cell (hilomap -singleton), whose net runs across the block to the SRAMs' pins; in run r21a
# the SE pins of the four SRAM clock gates on that net read 7.4 to 10.3 ns of slew at sign-off (limit 320 ps)
proc split_clock_gate_ties {block tie} {
  lassign $tie master_name pin_name
  set master [[ord::get_db] findMaster $master_name]
  set split {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable [$gate findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $master_name} {
        set tied 1
      }
    }
    if {!$tied} continue
    set name "[$gate getName]_se_tie"
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
      error "place: $name exists"
    }
    set cell [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block $name]
    [$cell findITerm $pin_name] connect $tie_net
    $enable disconnect
    $enable connect $tie_net
    lassign [$gate getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend split [$gate getName]
  }
  puts "place: [llength $split] clock gates with SE tied low given a tie cell of their own: $split"
}
split_clock_gate_ties [ord::get_db_block] $tie_low

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin_ps -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every legal cell reaches the rails
check_power_grid -net VDD
check_power_grid -net VSS

# Save and report at the slow corner
estimate_parasitics -placement
write_db $out_dir/place.odb
report_stage_timing place
write_layout_boxes $::env(WORK_DIR)/place_boxes.txt

# Database with too many hold buffers for the targets' hold buffer count

foreach name {FLOW_HOME CASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_buffers_bad: FAIL: $name is not set"
    exit 1
  }
}
set count [expr {[info exists ::env(CASE_HOLD_BUFFERS)] ? $::env(CASE_HOLD_BUFFERS) : 1501}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip hold_buffers_bad]
$block setDieArea [odb::Rect x 0 0 40000 40000]
odb::dbStringProperty_create $block generator "tests/cases/targets/hold_buffers_bad.tcl"
set master [$db findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
  puts "hold_buffers_bad: FAIL: no BUFx2_ASAP7_75t_L in the kit's LEF"
  exit 1
}

# One chain of CASE_HOLD_BUFFERS (1,501 unless given, one past the targets' limit of 1,500) BUFx2 instances
# hold0, hold1, ... from an input port to an output port; the database is written at test time, not committed
set net [odb::dbNet_create $block chain_in]
[odb::dbBTerm_create $net chain_in] setIoType INPUT
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master hold$index]
  $inst setLocation [expr {($index % 100) * 270}] [expr {($index / 100) * 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block chain_$index]
  [$inst findITerm Y] connect $net
}
[odb::dbBTerm_create $net chain_out] setIoType OUTPUT

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "hold_buffers_bad: wrote $::env(CASE_OUT) with $count hold buffers"

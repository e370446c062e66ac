# Broken scan chains for the floorplan check

read_db $::env(CASE_DESIGN)
set db [ord::get_db]
set block [ord::get_db_block]

# Return a chain's flop at a position counted from 1, following SI from the stitched scan input
proc chain_flop {chain position} {
  set net [$::block findNet "scan_in_chain_$chain"]
  if {$net eq "NULL"} {
    error "scan case: no net scan_in_chain_$chain from the stitch"
  }
  for {set index 0} {$index < $position} {incr index} {
    set flop NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq "NULL"} {
      error "scan case: chain $chain is shorter than $position flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Release the SE of chain 0's fifth flop
set flop [chain_flop 0 5]
[$flop findITerm SE] disconnect
puts "scan case: [$flop getName] has no SE"

# Cut chain 3 at its hundredth flop
set flop [chain_flop 3 100]
[$flop findITerm SI] disconnect
puts "scan case: chain 3 cut ahead of [$flop getName]"

# Swap the clocks of chain 6's twentieth flop and chain 7's tenth
set core_flop [chain_flop 6 20]
set apb_flop [chain_flop 7 10]
set core_clock [[$core_flop findITerm CLK] getNet]
set apb_clock [[$apb_flop findITerm CLK] getNet]
foreach {flop net} [list $core_flop $apb_clock $apb_flop $core_clock] {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $net
}
puts "scan case: [$core_flop getName] on pclk, [$apb_flop getName] on clk"

# Add a flop without scan
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] scan_case_plain_flop
puts "scan case: scan_case_plain_flop added without scan"

# Add two flops with an asynchronous clear, named as a reset synchronizer's flops
foreach name {u_apb_reset_sync.first_stage_scan_case apb_running_scan_case} {
  odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_L] $name
  puts "scan case: $name added with an asynchronous clear, without scan"
}

write_db $::env(CASE_OUT)

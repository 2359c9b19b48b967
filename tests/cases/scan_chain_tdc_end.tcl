# Bad input for the floorplan check: a clk_tdc flop of lane 0 moves to the end of chain 0.
set block [ord::get_db_block]
set out_net [[$block findBTerm "scan_out\[0\]"] getNet]
set buffer_input [[[lindex [$out_net getITerms] 0] getInst] findITerm A]
set last_net [$buffer_input getNet]
foreach inst [$block getInsts] {
  if {[string match "u_lane0/*" [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set tdc_flop $inst
    break
  }
}
set scan_input [$tdc_flop findITerm SCD]
$scan_input disconnect
$scan_input connect $last_net
$buffer_input disconnect
$buffer_input connect [[$tdc_flop findITerm Q] getNet]
puts "Chain 0 now ends on [$tdc_flop getName]"

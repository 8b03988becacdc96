# Swap the scan inputs of a clk flop and an axi_clk flop
# Each chain then runs into the other domain and still ends at its own output port, so the walk
# meets the hop whichever scan input it follows first.

set block [ord::get_db_block]
set seconds {}
for {set index 0} {$index < $::flow::scan(chains)} {incr index} {
  set flop [lindex [scan_chain_flops $block $index] 1]
  set domain [net_root_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $seconds $domain]} {
    dict set seconds $domain $flop
  }
}
set clk_flop [dict get $seconds clk]
set axi_flop [dict get $seconds axi_clk]
set clk_net [[$clk_flop findITerm SI] getNet]
set axi_net [[$axi_flop findITerm SI] getNet]
foreach {flop net} [list $clk_flop $axi_net $axi_flop $clk_net] {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}
puts "edit: [$clk_flop getName] and [$axi_flop getName] swap scan inputs"

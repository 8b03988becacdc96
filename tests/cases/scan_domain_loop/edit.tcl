# Wire a chain back on itself
# The fifth flop of chain 0 also drives the net into the second flop's scan input, so the walk
# comes back to the second flop after the fifth and would never reach the output port.

set block [ord::get_db_block]
set flops [scan_chain_flops $block 0]
set second [lindex $flops 1]
set fifth [lindex $flops 4]
set qn [$fifth findITerm QN]
$qn disconnect
$qn connect [[$second findITerm SI] getNet]
puts "edit: [$fifth getName] drives the scan input net of [$second getName]"

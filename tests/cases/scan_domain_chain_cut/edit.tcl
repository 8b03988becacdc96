# Cut the first chain behind its first flop

set block [ord::get_db_block]
set flop [lindex [scan_chain_flops $block 0] 1]
[$flop findITerm SI] disconnect
puts "edit: [$flop getName] cut from chain 0"

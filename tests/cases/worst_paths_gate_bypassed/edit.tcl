# Hang a bank's read clock pin straight on its clock gate, past its buffer

set block [ord::get_db_block]
set pin [[$block findInst {u_gather.u_banks.g_bank\[0\].u_bank.u_macro}] findITerm rclk]
set buffer [[[$pin getNet] getFirstOutput] getInst]
set gated [[$buffer findITerm A] getNet]
$pin disconnect
$pin connect $gated

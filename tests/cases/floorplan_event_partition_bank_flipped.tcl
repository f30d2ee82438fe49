# One odd-parity bank turned to face away from its channel
# expect: macro u_bank_0_1.u_macro is R0, planned MX

set bank [[ord::get_db_block] findInst u_bank_0_1.u_macro]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y

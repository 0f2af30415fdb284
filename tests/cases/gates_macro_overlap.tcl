# Histogram banks placed on each other

set block [ord::get_db_block]
set bank_0 [$block findInst u_hist.u_bank_0.u_macro]
set bank_1 [$block findInst u_hist.u_bank_1.u_macro]
lassign [$bank_0 getLocation] x y
$bank_1 setPlacementStatus PLACED
$bank_1 setLocation $x [expr {$y - 50000}]

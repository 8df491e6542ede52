# Routed top with one instance moved north by one M4 pitch after routing

read_db $::env(PAIR_DB)
set inst [[ord::get_db_block] findInst $::env(PAIR_SHIFT_INSTANCE)]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 48}]
$inst setPlacementStatus FIRM
write_db $::env(PAIR_SHIFTED_DB)

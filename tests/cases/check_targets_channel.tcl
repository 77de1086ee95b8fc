read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition 5 moves 3 um east, which widens the channel to partition 4 past 12 um.
set part [$block findInst u_part5]
if {$part eq "NULL"} { error "no u_part5 in the database" }
set box [$part getBBox]
$part setPlacementStatus PLACED
$part setLocation [expr {[$box xMin] + 3 * $dbu}] [$box yMin]
$part setPlacementStatus FIRM
puts "moved u_part5 to x [expr {double([[$part getBBox] xMin]) / $dbu}] um"

write_db $::env(FAULT_DB)

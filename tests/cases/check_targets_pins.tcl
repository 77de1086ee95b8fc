read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Two neighbouring pipe pins trade places, so pipe 4 comes before pipe 3 on one bit.
set first [$block findBTerm {p3_desc_data[10]}]
set second [$block findBTerm {p4_desc_data[10]}]
if {$first eq "NULL" || $second eq "NULL"} { error "the pipe pins are missing" }
set shapes {}
foreach bterm [list $first $second] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach bterm [list $first $second] shape [lreverse $shapes] {
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus PLACED
}
puts "swapped [$first getName] and [$second getName]"

write_db $::env(FAULT_DB)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Every fourth row goes, as if the outline had been drawn a quarter too small for the cells.
set index 0
set removed 0
foreach row [$block getRows] {
    if {[incr index] % 4} continue
    odb::dbRow_destroy $row
    incr removed
}
puts "removed $removed of $index rows"

write_db $::env(FAULT_DB)

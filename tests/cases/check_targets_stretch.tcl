read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The die grows 3% to the east and keeps its height, rows and pins.
set die [$block getDieArea]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.03 * [$die dx])}] [$die yMax]
$block setDieArea $stretched
puts "die is now [[$block getDieArea] dx] x [[$block getDieArea] dy] database units"

write_db $::env(FAULT_DB)

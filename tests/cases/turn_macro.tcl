read_db $::env(BUILD_DIR)/3_place.odb

# Way 0 of the B-MAC table turns from MY to R0 in place, so that its pins face the die's west edge.
set block [ord::get_db_block]
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bmac\D*0\M} [$inst getName]]} {
        set turned $inst
    }
}
if {$turned eq ""} { error "no B-MAC way 0 in the placed design" }
set box [$turned getBBox]
set x [$box xMin]
set y [$box yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $x $y
$turned setPlacementStatus FIRM
puts "turned [$turned getName] to [$turned getOrient]"

# Way 1 drops onto way 0, with no gap between them.
set dropped ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bmac\D*1\M} [$inst getName]]} {
        set dropped $inst
    }
}
if {$dropped eq ""} { error "no B-MAC way 1 in the placed design" }
set box [$dropped getBBox]
$dropped setPlacementStatus PLACED
$dropped setLocation [$box xMin] [[$turned getBBox] yMax]
$dropped setPlacementStatus FIRM
puts "dropped [$dropped getName] onto [$turned getName]"

write_db $::env(BUILD_DIR)/test/turned_macro.odb

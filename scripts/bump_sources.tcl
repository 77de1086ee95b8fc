# Prints the [power] sources of signoff/bfe_top.common.toml for the top's floorplan database (BUMP_DB).
set bump_pitch 43.2
set first_x 28.8
set first_y 21.6
set pad 16.0

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# STRAPS
# The left and right edge of every M9 strap of each rail.
foreach rail {VDD VSS} {
    set edges {}
    foreach wire [[$block findNet $rail] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    set edges [lsort -unique -real -index 0 $edges]
    if {[llength $edges] < 10} { error "$rail has [llength $edges] M9 straps" }
    dict set straps $rail $edges
}

# BUMPS
# A checkerboard of VDD and VSS bumps. Each pad is centred on the strap of its own rail nearest to its place
# in the array, and feeds every strap of its rail that lies wholly under it, at the pad's middle and 6 um
# above and below.
set sources {VDD {} VSS {}}
set bumps 0
for {set row 0} {$first_y + $row * $bump_pitch < $height - $pad / 2} {incr row} {
    set y [expr {$first_y + $row * $bump_pitch}]
    for {set column 0} {$first_x + $column * $bump_pitch < $width - $pad / 2} {incr column} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set centre ""
        foreach edge [dict get $straps $rail] {
            set middle [expr {([lindex $edge 0] + [lindex $edge 1]) / 2}]
            if {$centre eq "" || abs($middle - $x) < abs($centre - $x)} { set centre $middle }
        }
        set points {}
        foreach edge [dict get $straps $rail] {
            lassign $edge left right
            if {$left < $centre - $pad / 2 - 0.001 || $right > $centre + $pad / 2 + 0.001} continue
            foreach offset {-6.0 0.0 6.0} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $offset}]]
            }
        }
        if {![llength $points]} { error "no $rail strap under the bump at $x $y" }
        dict lappend sources $rail $points
        incr bumps
    }
}

puts "# [expr {$bumps}] bumps, written by scripts/bump_sources.tcl from the floorplan"
foreach rail {VDD VSS} {
    puts "sources.$rail = \["
    foreach points [dict get $sources $rail] {
        puts "    [join $points {, }],"
    }
    puts "\]"
}

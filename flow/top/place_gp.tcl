source flow/top/setup.tcl
open_top_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc centre_x {object} {
    set box [$object getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# Registers one stage from a port or a partition pin, on the side that the data flows to.
proc registers_at {pin side} {
    if {$side eq "fanout"} {
        set cells [get_fanout -from $pin -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $pin -startpoints_only -only_cells]
    }
    set insts {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} { lappend insts $inst }
    }
    return $insts
}

# The gate that drives a register's data pin and nothing else, if there is one.
proc data_gate {inst} {
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        if {[[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL"} { return "" }
        return $gate
    }
    return ""
}

# Each register goes to the row where it lands nearest the x of its pin, the first rows preferred. Rows fill
# west to east, so the entries must come sorted by that x. The registers stay fixed through global placement.
proc place_in_rows {entries rows} {
    set next [lrepeat [llength $rows] -1e9]
    foreach entry $entries {
        lassign $entry target inst
        set width [microns [[$inst getMaster] getWidth]]
        set want [expr {$target - $width / 2}]
        set best_cost inf
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max($want, [lindex $next $index])}]
            set cost [expr {abs($x - $want) + $index * $::row_height}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $x
            }
        }
        set x [expr {ceil($best_x / $::site_width - 1e-9) * $::site_width}]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round([lindex $rows $best] * $::dbu)}]
        $inst setPlacementStatus FIRM
        lset next $best [expr {$x + $width}]
    }
    return [llength $entries]
}

# PORT REGISTERS
# Each pipe pin's register stands right behind the pin, in the rows nearest the south edge. A result register
# takes its data gate along, which clears the result while no result is driven. Left to the placer, that gate
# lands anywhere on the gather, and the valid that feeds it then runs out and back along the edge.
set rows {}
for {set row 0} {$row < $band_rows} {incr row} {
    lappend rows [expr {$core_margin + $row * $row_height}]
}
set entries {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^p\d_(desc|res)_} $name -> side]} continue
    set toward [expr {$side eq "desc" ? "fanout" : "fanin"}]
    foreach inst [registers_at [get_ports $name] $toward] {
        if {[info exists taken($inst)]} continue
        set taken($inst) 1
        set x [centre_x [lindex [$bterm getBPins] 0]]
        lappend entries [list $x $inst]
        set gate [expr {$side eq "res" ? [data_gate $inst] : ""}]
        if {$gate ne "" && ![info exists taken($gate)]} {
            set taken($gate) 1
            lappend entries [list $x $gate]
        }
    }
}
puts "port band: [place_in_rows [lsort -real -index 0 $entries] $rows] cells"

# SPINE REGISTERS
# Each pipe's spine registers stand in the rows right under its partition's pins, each below its own pin.
foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock]} continue
    set name [$part getName]
    set top [expr {[microns [[$part getBBox] yMin]] - $partition_halo - $row_height}]
    set top [expr {$core_margin + floor(($top - $core_margin) / $row_height + 1e-9) * $row_height}]
    set rows {}
    for {set row 0} {$row < $spine_rows} {incr row} {
        lappend rows [expr {$top - $row * $row_height}]
    }
    set entries {}
    foreach iterm [$part getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {![regexp {^(desc_|res_|rst_n)} [$mterm getName]]} continue
        set toward [expr {[$iterm isInputSignal] ? "fanin" : "fanout"}]
        foreach inst [registers_at [get_pins $name/[$mterm getName]] $toward] {
            if {[info exists taken($inst)]} continue
            set taken($inst) 1
            lappend entries [list [centre_x $iterm] $inst]
        }
    }
    puts "$name spine: [place_in_rows [lsort -real -index 0 $entries] $rows] registers"
    set spine_floor [lindex $rows end]
}

# WRITE BROADCAST
# The broadcast registers stand at the middle of the strip, under the spine rows, so that no partition's
# write pins lie more than about 400 um away. Left to the placer, they sat beside the decoder at the west
# end, and the write bus missed setup into the east partitions by up to 131.7 ps at global route (run top-11).
set middle_x [expr {[microns [[$block getDieArea] dx]] / 2}]
set rows {}
for {set row 1} {$row <= $spine_rows} {incr row} {
    lappend rows [expr {$spine_floor - $row * $row_height}]
}
set entries {}
foreach iterm [[$block findInst u_part0] getITerms] {
    if {![string match wr_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach inst [registers_at [get_pins u_part0/[[$iterm getMTerm] getName]] fanin] {
        if {[info exists taken($inst)]} continue
        set taken($inst) 1
        lappend entries [list $middle_x $inst]
    }
}
if {[llength $entries] < 130} { error "only [llength $entries] write broadcast registers found" }
puts "write broadcast: [place_in_rows $entries $rows] registers"

# RESET PIPELINE
# The synchroniser and the stages that serve the top's own units stand in the middle of the strip, because
# the last of them resets registers at both ends of the die. The partitions' copies are already under them.
set die_width [microns [[$block getDieArea] dx]]
set strip_middle [expr {$core_margin + floor(($spine_floor / 2 - $core_margin) / $row_height) * $row_height}]
set rows [list $strip_middle [expr {$strip_middle + $row_height}] [expr {$strip_middle - $row_height}]]
set stage [registers_at [get_ports rst_n] fanout]
set entries {}
while {[llength $stage]} {
    set next {}
    foreach inst $stage {
        if {[info exists taken($inst)]} continue
        set taken($inst) 1
        lappend entries [list [expr {$die_width / 2}] $inst]
        set clock_pin [sta::find_pin [$inst getName]/CLK]
        foreach follower [registers_at [sta::find_pin [$inst getName]/QN] fanout] {
            if {[$follower findITerm D] eq "NULL"} continue
            set sources [get_fanin -to [sta::find_pin [$follower getName]/D] -startpoints_only]
            if {$sources eq [list $clock_pin]} { lappend next $follower }
        }
    }
    set stage [lsort -unique $next]
}
if {[llength $entries] > 8} { error "the reset pipeline from rst_n has [llength $entries] top registers" }
puts "reset pipeline: [place_in_rows $entries $rows] registers"

# GLOBAL PLACEMENT
# The placed registers stay fixed while the rest of the top's logic is spread around them.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density 0.60

# The registers are released so that legalisation can move them off the taps.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

write_db $build_dir/3_1_place_gp.odb

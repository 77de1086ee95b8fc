source flow/part/config.tcl

# An item listed in signoff/pending as check_floorplan.ITEM is reported as open and does not fail the check.
# A listed item that passes fails, so that its row is removed.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    while {[gets $handle line] >= 0} {
        if {[regexp {^check_floorplan\.(\w+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
    }
    close $handle
}
set failures 0
set seen {}
proc verdict {ok item detail} {
    global pending failures seen
    set listed [dict exists $pending $item]
    if {!$ok && $listed} {
        puts "OPEN $item: $detail (pending: [dict get $pending $item])"
    } elseif {!$ok} {
        puts "FAIL $item: $detail"
        incr failures
    } else {
        puts "PASS $item: $detail"
    }
    dict lappend seen $item $ok
}
proc microns {value} { expr {double($value) / $::dbu} }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

read_db $::env(CHECK_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {![llength $macros] || ![llength $cells]} { error "no macros or no cells in $::env(CHECK_DB)" }

# UTILISATION
# The outline is set from the synthesised cells at the target, over the rows that macros and halos leave.
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
}
set property [odb::dbDoubleProperty_find $block bfe_cell_area]
if {$property eq "NULL"} { error "the database does not record the synthesised cell area" }
set outline_utilisation [expr {[$property getValue] / $rows}]
verdict [expr {abs($outline_utilisation - $target_utilisation) <= 0.02}] outline_utilisation \
    [format "%.1f%% of %.0f um2 free, target %.0f%%" [expr {100 * $outline_utilisation}] $rows \
        [expr {100 * $target_utilisation}]]

set placed_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
verdict [expr {$placed_area / $rows <= $placed_utilisation_limit}] placed_utilisation \
    [format "%.1f%%, at most %.0f%%" [expr {100 * $placed_area / $rows}] [expr {100 * $placed_utilisation_limit}]]

# MACROS
set halo [expr {round($macro_halo * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set grid [$tech getManufacturingGrid]
set overlapping {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict $inside macro_inside "$name within the core"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed "$name is [$inst getPlacementStatus]"
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$box yMin] % $track == 0}]
    verdict $on_grid macro_grid "$name at ([microns [$box xMin]], [microns [$box yMin]]) on the M4 track grid"
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            lappend overlapping "$name on [$other getName]"
        }
    }
}
verdict [expr {![llength $overlapping]}] macro_overlap "[llength $overlapping] overlaps [lrange $overlapping 0 3]"

# COLUMNS AND ORIENTATION
# Every macro stands upright with its pin edge on a channel: B-MAC ways 0 to 3 on the west channel, the
# I-SID ways and the ECT on the east one, and a fifth way on either. A channel is named by its east wall.
# A column is the macros that share an x range.
proc facing {inst} {
    global macros core halo
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { set edge [$box xMin]; set side -1 }
        MY { set edge [$box xMax]; set side 1 }
        default { return "" }
    }
    if {$edge == [$core xMin] || $edge == [$core xMax]} { return "" }
    set wall [expr {$side < 0 ? $edge : [$core xMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near yMin] >= [$box yMax] || [$box yMin] >= [$near yMax]} continue
        if {$side < 0 && [$near xMax] <= $edge && [$near xMax] > $edge - 2 * $halo} { return "" }
        if {$side > 0 && [$near xMin] >= $edge} {
            if {[$near xMin] < $edge + 2 * $halo} { return "" }
            set wall [expr {min($wall, [$near xMin])}]
        }
    }
    return $wall
}
set west {}
set east {}
foreach inst $macros {
    set name [$inst getName]
    set channel [facing $inst]
    verdict [expr {$channel ne ""}] macro_orientation "$name is [$inst getOrient] and its pins face [expr {$channel eq "" ? "no channel" : "a channel"}]"
    if {$channel eq ""} continue
    if {[regexp {bmac\D*(\d+)} $name -> way]} {
        if {$way < 4} { lappend west $channel }
    } else {
        lappend east $channel
    }
}
set west_channel [lsort -unique -integer $west]
set east_channel [lsort -unique -integer $east]
set one_west [expr {[llength $west_channel] == 1}]
set one_east [expr {[llength $east_channel] == 1}]
verdict [expr {$one_west && $one_east && $west_channel < $east_channel}] macro_columns \
    "B-MAC ways 0 to 3 face one channel west of the one that the I-SID ways and the ECT face"

set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns "[$box xMin] [$box xMax]" $box
}
set gap [expr {round($macro_stack_gap * $dbu)}]
dict for {span boxes} $columns {
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set height 0
    foreach box $boxes { incr height [$box getDY] }
    verdict [expr {[microns $height] <= $stack_limit}] macro_stack \
        [format "column at x %.2f um holds %.1f um of macros, at most %.0f" [microns [lindex $span 0]] \
            [microns $height] $stack_limit]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        set space [expr {[$upper yMin] - [$lower yMax]}]
        verdict [expr {$space >= $gap}] macro_gap \
            [format "%.3f um between macros at x %.2f um, y %.2f um, at least %.3f" [microns $space] \
                [microns [lindex $span 0]] [microns [$lower yMax]] $macro_stack_gap]
    }
}

# KEEP-OUTS
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set zone [odb::Rect]
    $zone init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps $zone [$row getBBox]]} { lappend intruders "row [$row getName]" }
    }
    foreach cell $cells {
        if {[overlaps $zone [$cell getBBox]]} { lappend intruders [$cell getName] }
    }
}
verdict [expr {![llength $intruders]}] keep_outs \
    "[llength $intruders] rows or cells within $macro_halo um of a macro [lrange $intruders 0 3]"

# PINS
set top_layer [$tech findLayer [lindex [split $signal_layers -] 1]]
set supply_layer [$tech findLayer $supply_pin_layer]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set pins [$bterm getBPins]
    if {![llength $pins]} { incr misplaced; puts "  $name has no pin" }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                set ok [expr {$layer eq $supply_layer}]
            } else {
                set ok [expr {$layer eq [$tech findLayer $pin_layer] && [$box yMin] == [$die yMin]}]
            }
            if {!$ok} {
                incr misplaced
                puts "  $name has a pin on [$layer getName] at ([microns [$box xMin]], [microns [$box yMin]])"
            }
        }
    }
}
verdict [expr {$misplaced == 0}] pin_sides \
    "$misplaced misplaced: signals belong on the $pin_edge edge on $pin_layer, supplies on $supply_pin_layer"

# ROUTING LAYERS
set limits [read [open signoff/bfe_part.limits.toml]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} { error "no top_layer in the limits" }
verdict [expr {[$top_layer getName] eq $limit_layer}] routing_layers \
    "flow signal layers $signal_layers, the specification's top layer $limit_layer"
set stored [$block getMaxRoutingLayer]
verdict [expr {$stored == [$top_layer getRoutingLevel]}] routing_layers "database routes up to routing level $stored"
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} { incr high }
        }
    }
}
verdict [expr {$high == 0}] supply_layers "$high supply shapes above $supply_pin_layer"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net" }
        }
    }
}
verdict [expr {$unconnected == 0}] supply_pins "$unconnected supply pins off their nets"
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL" || ![llength [$found getSWires]]} {
        verdict 0 supply_grid "$net has no grid"
        continue
    }
    verdict [check_power_grid -net $net] supply_grid "$net is one connected grid"
}

# SCAN AND VT
set flops 0
set scan 0
set slvt 0
set counted 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} continue
    incr counted
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        if {[string match $scan_flop_pattern $name]} { incr scan }
    }
}
verdict [expr {$flops > 0 && $scan == $flops}] scan_flops "$scan of $flops flops are scan flops"
verdict [expr {double($slvt) / $counted <= $slvt_share_limit}] slvt_share \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $counted [expr {100.0 * $slvt / $counted}] \
        [expr {100 * $slvt_share_limit}]]

# PENDING ROWS
set open 0
dict for {item reason} $pending {
    if {![dict exists $seen $item]} {
        verdict 0 pending "check_floorplan.$item names no item of this check"
    } elseif {[lsearch -exact [dict get $seen $item] 0] < 0} {
        puts "FAIL pending: check_floorplan.$item passes, so its row must go"
        incr failures
    } else {
        incr open
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
} elseif {$open} {
    puts "FLOORPLAN CHECK OPEN ($open pending)"
} else {
    puts "FLOORPLAN CHECK PASS"
}
exit [expr {$failures ? 1 : 0}]

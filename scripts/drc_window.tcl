set database $::env(DRC_WINDOW_DB)
set window $::env(DRC_WINDOW)           ;# um, x1 y1 x2 y2
set gcells $::env(DRC_WINDOW_GCELLS)    ;# um or "router", each optionally with :dx:dy in nm to move the origin
set out_dir $::env(DRC_WINDOW_DIR)
set def_file [file rootname $database].def  ;# written with the database, holds the router's patches

# The checker loads every shape that touches a box this far outside each block of 7 x 7 gcells. The value was
# measured by shifting the grid origin one DBU at a time, as the run record of the check_drc markers describes.
set outer_margin 4.0                    ;# um
set halo 0.05                           ;# um around a marker for the shape listing
set block_gcells 7

set_thread_count 4
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [lmap value $window { expr {round($value * $dbu)} }]
lassign $box window_x1 window_y1 window_x2 window_y2

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc box_text {x1 y1 x2 y2} { return "([um $x1] [um $y1] [um $x2] [um $y2])" }
proc near {x1 y1 x2 y2 bx1 by1 bx2 by2} {
    set reach [expr {round($::halo * $::dbu)}]
    expr {$x1 <= $bx2 + $reach && $x2 >= $bx1 - $reach && $y1 <= $by2 + $reach && $y2 >= $by1 - $reach}
}

# PIN AND OBSTRUCTION GEOMETRY
proc place_box {inst x1 y1 x2 y2} {
    lassign [$inst getOrigin] ox oy
    switch [$inst getOrient] {
        R0   { set corners [list $x1 $y1 $x2 $y2] }
        MX   { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
        MY   { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
        R180 { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
        default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
    lassign $corners ax ay bx by
    list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]
}

# WIRE SHAPES
# The path iterator gives wire segments and vias but skips the router's patches (RECT), and the decoder's getRect
# cannot be called from Tcl, so the patches are read from the DEF that was written with the database.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set point [odb::dbWirePathShape_point_get $path_shape]
            set bbox [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set pads {}
                foreach via_box [$via getBoxes] {
                    lappend pads [[$via_box getTechLayer] getName] [list \
                        [expr {[$via_box xMin] + [$point getX]}] [expr {[$via_box yMin] + [$point getY]}] \
                        [expr {[$via_box xMax] + [$point getX]}] [expr {[$via_box yMax] + [$point getY]}]]
                }
                lappend shapes [list via [$via getName] $bbox $pads]
            } else {
                set layer [[$shape getTechLayer] getName]
                lappend shapes [list wire $layer $bbox [list $layer $bbox]]
            }
        }
    }
    set key [string map {\\ ""} [$net getName]]
    if {![dict exists $::patches $key]} { return $shapes }
    foreach patch [dict get $::patches $key] {
        lassign $patch layer bbox
        lappend shapes [list patch $layer $bbox [list $layer $bbox]]
    }
    return $shapes
}

proc read_patches {def_file names} {
    set patches [dict create]
    set channel [open $def_file]
    while {[gets $channel line] >= 0 && ![string match "NETS *" $line]} {}
    set pattern {(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set name [string map {\\ ""} $name]
            set current [expr {$name in $names ? $name : ""}]
        }
        if {$current ne "" && [regexp $pattern $line -> layer x y dx1 dy1 dx2 dy2]} {
            dict lappend patches $current [list $layer [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
    close $channel
    return $patches
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {\\ ""} $name]] }
    return $net
}

# POWER RAILS WITHIN 1 UM OF THE WINDOW
set rails {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set coordinates [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox xMin] <= $window_x2 + $dbu && [$sbox xMax] >= $window_x1 - $dbu
                && [$sbox yMin] <= $window_y2 + $dbu && [$sbox yMax] >= $window_y1 - $dbu} {
                lappend rails [list [$net getName] [[$sbox getTechLayer] getName] $coordinates]
            }
        }
    }
}

# SHAPES OF ONE MARKER
proc marker_shapes {layer marker_box sources} {
    set lines {}
    # Escaped names such as g_pipe\[1\] are kept as written, so the sources are split on blanks, not read as a list.
    foreach source [split $sources " "] {
        if {$source eq ""} continue
        set type [lindex [split $source :] 0]
        set name [string range $source [string length $type:] end]
        if {$type eq "net"} {
            set net [find_net $name]
            if {$net eq "NULL"} { lappend lines "  $source: not in the database"; continue }
            foreach shape [wire_shapes $net] {
                lassign $shape kind shape_name bbox pads
                foreach {pad_layer pad} $pads {
                    if {$pad_layer ne $layer || ![near {*}$pad {*}$marker_box]} continue
                    if {$kind eq "via"} {
                        lappend lines "  $name: via $shape_name, $layer pad [box_text {*}$pad], via box [box_text {*}$bbox]"
                    } else {
                        lappend lines "  $name: $kind $layer [box_text {*}$pad]"
                    }
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer} continue
                        set placed [place_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                        if {[near {*}$placed {*}$marker_box]} {
                            lappend lines "  $name: pin [$inst getName]/[[$iterm getMTerm] getName] $layer [box_text {*}$placed]"
                        }
                    }
                }
            }
        } elseif {$type in {inst iterm}} {
            set inst [$::block findInst [lindex [split $name /] 0]]
            if {$inst eq "NULL"} { lappend lines "  $source: not in the database"; continue }
            foreach obstruction [[$inst getMaster] getObstructions] {
                if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne $layer} continue
                set placed [place_box $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
                if {[near {*}$placed {*}$marker_box]} {
                    lappend lines "  [$inst getName]: obstruction of [[$inst getMaster] getName] $layer [box_text {*}$placed]"
                }
            }
        } else {
            lappend lines "  $source: listed as is"
        }
    }
    foreach rail $::rails {
        lassign $rail net_name rail_layer coordinates
        if {$rail_layer eq $layer && [near {*}$coordinates {*}$marker_box]} {
            lappend lines "  $net_name: power rail $layer [box_text {*}$coordinates]"
        }
    }
    return $lines
}

# NEAREST EDGE OF A CHECKER BLOCK'S OUTER BOX
proc outer_edge {low high origin step} {
    set span [expr {$::block_gcells * $step}]
    set margin [expr {round($::outer_margin * $::dbu)}]
    set best {}
    set centre [expr {($low + $high) / 2}]
    set first [expr {int(floor(double($centre - $origin) / $span)) - 3}]
    for {set k $first} {$k <= $first + 6} {incr k} {
        set seam [expr {$origin + $k * $span}]
        foreach edge [list [expr {$seam - $margin}] [expr {$seam + $margin}]] {
            set gap [expr {$edge < $low ? $low - $edge : ($edge > $high ? $edge - $high : 0)}]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $edge $gap] }
        }
    }
    lassign $best edge gap
    return "[um $edge] ([expr {round(double($gap) * 1000 / $::dbu)}] nm)"
}

# CHECKS
set grid [$block getGCellGrid]
set router_x [lindex [$grid getGridX] 0]
set router_y [lindex [$grid getGridY] 0]
set router_step [expr {[lindex [$grid getGridX] 1] - $router_x}]
set markers {}
set summary {}
foreach entry $gcells {
    lassign [concat [split $entry :] 0 0] size shift_x shift_y
    if {$size eq "router"} {
        lassign [list $router_step $router_x $router_y] step origin_x origin_y
    } else {
        lassign [list [expr {round($size * $dbu)}] [$die xMin] [$die yMin]] step origin_x origin_y
    }

    # The origin is taken modulo one block, so that a negative shift still moves every seam by the shift.
    set origin_x [expr {($origin_x + round($shift_x * $dbu / 1000.0)) % ($block_gcells * $step)}]
    set origin_y [expr {($origin_y + round($shift_y * $dbu / 1000.0)) % ($block_gcells * $step)}]
    $grid resetGrid
    $grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step}] $step
    $grid addGridPatternY $origin_y [expr {([$die yMax] - $origin_y) / $step}] $step
    set tag [expr {$size eq "router" ? "router" : "g[um $step]"}]
    if {$shift_x != 0 || $shift_y != 0} { append tag "_x${shift_x}y${shift_y}" }
    drt::check_drc -box $box -output_file $out_dir/check_$tag.rpt -marker_name $tag
    set count [[$block findMarkerCategory $tag] getMarkerCount]
    puts "DRC_WINDOW $tag gcell [um $step] um markers $count"
    lappend summary $tag $step $count

    set report [open $out_dir/check_$tag.rpt]
    set text [read $report]
    close $report
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {match rule sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        set marker_box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        lassign $marker_box mx1 my1 mx2 my2
        lappend markers [list $tag $rule $layer $marker_box [string trim $sources] \
            [outer_edge $mx1 $mx2 $origin_x $step] [outer_edge $my1 $my2 $origin_y $step]]
    }
}

# MARKER LISTING
set names {}
foreach marker $markers {
    foreach source [split [lindex $marker 4] " "] {
        if {[string match net:* $source]} { lappend names [string map {\\ ""} [string range $source 4 end]] }
    }
}
set patches [read_patches $def_file [lsort -unique $names]]

set table [open $out_dir/markers.tsv w]
puts $table [join {grid rule layer x1 y1 x2 y2 sources outer_edge_x outer_edge_y} \t]
set listing [open $out_dir/markers.rpt w]
puts $listing "database $database"
puts $listing "window [box_text {*}$box]"
foreach {tag step count} $summary {
    puts $listing "gcell [um $step] um ($tag): $count markers"
}
foreach marker $markers {
    lassign $marker tag rule layer marker_box sources edge_x edge_y
    puts $table [join [list $tag $rule $layer {*}[lmap value $marker_box { um $value }] $sources $edge_x $edge_y] \t]
    puts $listing "\n$tag: $rule on $layer [box_text {*}$marker_box], sources $sources"
    puts $listing "  nearest outer-box edge: x $edge_x, y $edge_y"
    puts $listing [join [marker_shapes $layer $marker_box $sources] \n]
}
close $table
close $listing
puts "DRC_WINDOW done"

# Cells are locked while the repairs run, so that only new and resized cells move in legalisation. The nets
# of every cell that changed lose their wires and are routed again. With nothing to repair, the routed
# database goes on as it is.
# The parasitics are those extracted from the database that the round opens; the summary before the round is
# written under the given name.
proc eco_start {{spef 5_route.spef} {summary route}} {
    global before
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$spef
    }
    write_summary $summary

    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

# Only the nets of the changed cells lose their wires and are routed again. With keep_vt_swaps set, a cell
# that only changed its threshold voltage keeps its nets' wires, since it keeps its footprint and pins:
# rerouted after such swaps on its registers, a clock leaf of the top came out 5 ps slower (run top-20).
proc eco_finish {{keep_vt_swaps 0}} {
    global before
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "ECO: [llength $changed] new or resized cells"

    if {![llength $changed]} {
        global_route -end_incremental
        return
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set nets {}
    foreach inst $changed {
        set name [$inst getName]
        if {$keep_vt_swaps && [dict exists $before $name] && [vt_swap [dict get $before $name] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $nets] nets routed again"
    global_route -end_incremental
    global_connect
    route_changed_nets
}

proc vt_swap {old new} {
    set pattern {_ASAP7_75t_(L|R|SL)$}
    expr {[regsub $pattern $old {}] eq [regsub $pattern $new {}]}
}

# A new cell can cover the access point of an untouched neighbour's pin, and the router then stops with
# DRT-1231 on that pin (runs top-11, top-13 and top-21). The nets on the named pin's cell lose their wires
# too, and the router runs again, up to eight times. The error itself carries only its number, so the pin is
# read from the router's log, which is teed into a string.
proc route_changed_nets {} {
    set block [ord::get_db_block]
    set_thread_count $::route_threads
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
        if {$inst eq "NULL"} { error "ECO: the router named $pin, which is not in the design" }
        set cleared 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "ECO: the router stopped on $pin; $cleared nets of [$inst getName] routed again"
    }
    set_thread_count 4
}

# Leaf nets that spread over a scattered group of registers can miss the clock pin slew limit (60 ps at TT).
# A leaf whose register pins see more than the given slew at SS gets a BUFx16f as its driver. Given a larger
# master, a leaf that has a BUFx16f already gets that one: at the top two leaves of 26 and 31 registers behind
# BUFx16f had 64 and 69 ps (run top-15).
# With direct set, every leaf over the limit gets the largest master at once, for a flow with one round.
proc upsize_clock_leaves {limit {largest BUFx16f_ASAP7_75t_L} {direct 0}} {
    set leaf_master [expr {$direct ? $largest : "BUFx16f_ASAP7_75t_L"}]
    set upsized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max_rise])}]
            }
        }
        if {$worst <= $limit || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {![string match BUFx* $master] || $master eq $largest} continue
        $driver swapMaster [[ord::get_db] findMaster [expr {$master eq $leaf_master ? $largest : $leaf_master}]]
        incr upsized
    }
    puts "ECO: $upsized clock leaf drivers upsized"
}

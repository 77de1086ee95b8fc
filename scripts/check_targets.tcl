set level $::env(CHECK_LEVEL)
if {$level ni {part top}} { error "CHECK_LEVEL is $level, not part or top" }

# The top's settings leave the SLVT limit to the partition's, so both are read there.
source flow/part/config.tcl
if {$level eq "top"} { source flow/top/config.tcl }

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set build_dir [setting BUILD_DIR build/checks]
file mkdir $build_dir

# CORNER SESSION
# The script runs itself once for each corner and prints MEASURE lines for the main session. The partition's
# slow and fast views share one cell name, so a session that reads both gives the fast corner the slow arcs.
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
    set lib_dir [setting LIB_DIR build/lib/asap7]
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140

    # Libraries
    set tag [dict get {slow SS fast FF} $corner]
    set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${tag}_nldm_*.lib]]
    if {[llength $libs] != 15} { error "[llength $libs] $tag Liberty files in $lib_dir, not 15" }
    foreach lib $libs { read_liberty $lib }
    if {$level eq "top"} { read_liberty [setting VIEWS_DIR build/bfe_part/views]/bfe_part_$corner.lib }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }

    # Database and parasitics
    read_db $::env(CHECK_DB)
    source $platform_dir/setRC.tcl

    # Clock wires are estimated on M5 at the top, where its flow routes the trunks.
    if {$level eq "top"} { set_wire_rc -clock -layer M5 }
    set spef [setting CHECK_SPEF ""]
    if {$spef ne ""} {
        read_spef $spef
        puts "MEASURE parasitics [list [file tail $spef]]"
    } else {
        estimate_parasitics -placement
        puts "MEASURE parasitics {estimated from placement}"
    }

    # Constraints
    set ::clock_tree_built 1
    read_sdc [setting CHECK_SDC constraints/bfe_${level}_func.sdc]
    set_propagated_clock [all_clocks]

    # Clock tree pins
    set clock_pins {}
    set buffers 0
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { incr buffers }
        }
        foreach bterm [$net getBTerms] { lappend clock_pins [get_ports [$bterm getName]] }
    }
    puts "MEASURE tree $buffers"

    # Port registers
    # A port register takes its D from a pipe input pin or drives a pipe output pin. Each arrival is taken
    # midway between the early and the late figure, and set against the mean arrival of all registers of clk,
    # which the sign-off's mean_clock_arrival gives once the SDC has sourced it.
    if {$level eq "top"} {
        set data_pins {}
        foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
        set register_clocks {}
        foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] $pin }
        set registers {}
        foreach pin [get_fanout -flat -from [get_ports {p*_desc_valid p*_desc_data[*]}] -endpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $data_pins $name]} { dict set registers [regsub {/[^/]+$} $name {}] 1 }
        }
        set inputs [dict size $registers]
        foreach pin [get_fanin -flat -to [get_ports {p*_res_valid p*_res_data[*]}] -startpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $register_clocks $name]} { dict set registers [regsub {/[^/]+$} $name {}] 1 }
        }
        set arrivals {}
        foreach register [dict keys $registers] {
            set pin [dict get $register_clocks $register/CLK]
            dict set arrivals $register \
                [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
        if {![dict size $arrivals]} { error "no port registers found" }
        set times [dict values $arrivals]
        if {[info commands mean_clock_arrival] eq ""} { error "the SDC does not source the sign-off's mean_clock_arrival" }
        set mean [mean_clock_arrival clk]
        if {$mean == 0} { error "clk has no propagated arrival at its registers" }
        puts "MEASURE port_skew [list [llength $times] $inputs $mean [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times]]"

        # The registers go to a file, one a line, because the OpenROAD log garbles very long lines.
        set handle [open $build_dir/${level}_${corner}_ports.txt w]
        dict for {register arrival} $arrivals { puts $handle [list $register [expr {$arrival - $mean}]] }
        close $handle
        puts "MEASURE port_spread [list $build_dir/${level}_${corner}_ports.txt]"
    }

    # Clock slew
    set worst 0.0
    set worst_pin ""
    set slews {}
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        dict set slews [get_full_name $pin] $slew
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts "MEASURE clock_slew [list [llength $clock_pins] $worst $worst_pin]"

    # Slew limits
    # The limits are read back from the timer, after the functional and then the shift constraints, so that
    # one set by a sourced file or a loop counts as well. A -data_path limit leaves the tree alone.
    write_sdc -no_timestamp $build_dir/${level}_${corner}_func.sdc
    read_sdc constraints/bfe_${level}_shift.sdc
    write_sdc -no_timestamp $build_dir/${level}_${corner}_shift.sdc
    set limits {}
    foreach mode {func shift} {
        set handle [open $build_dir/${level}_${corner}_$mode.sdc]
        foreach line [split [read $handle] \n] {
            if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
            if {[string match *-data_path* $arguments]} continue
            if {![regexp {(?:^|\s)([\d.]+)\s+\[(\w+)\s*(.*)\]$} $arguments -> limit command objects]} {
                error "unread limit: $line"
            }
            set scope [string trim "$command $objects"]
            if {![dict exists $limits $scope] || $limit < [dict get $limits $scope]} { dict set limits $scope $limit }
        }
        close $handle
    }
    dict for {scope limit} $limits {
        set names [regexp -all -inline {[^\s{}]+} [lrange $scope 1 end]]
        set over 0
        set margin inf
        set margin_pin ""
        dict for {pin slew} $slews {
            if {[lindex $scope 0] in {get_ports get_pins} && $pin ni $names} continue
            if {$slew > $limit} { incr over }
            if {$limit - $slew < $margin} {
                set margin [expr {$limit - $slew}]
                set margin_pin $pin
            }
        }
        puts "MEASURE slew_limit [list $limit $scope $over $margin $margin_pin]"
    }
    exit
}

# PENDING ROWS
# An item listed in signoff/pending as check_targets.ITEM is reported as open and does not fail the check.
# A listed item that passes fails, so that its row is removed.
set pending {}
set pending_file [setting CHECK_PENDING signoff/pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^check_targets\.(\w+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
    }
    close $handle
}
set failures 0
set seen {}
set open 0
proc verdict {ok item detail} {
    global pending failures seen open
    if {!$ok && [dict exists $pending $item]} {
        puts "OPEN $item: $detail (pending: [dict get $pending $item])"
        incr open
    } elseif {!$ok} {
        puts "FAIL $item: $detail"
        incr failures
    } else {
        puts "PASS $item: $detail"
    }
    dict lappend seen $item $ok
}

# An item that cannot be measured fails, whatever the pending list says.
proc measure {item body} {
    global failures seen
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL $item: not measured, $message"
        incr failures
        dict lappend seen $item error
    }
}
proc summary {} {
    global failures level open
    if {$failures} {
        puts "TARGETS CHECK $level FAIL ($failures)"
    } elseif {$open} {
        puts "TARGETS CHECK $level OPEN ($open pending)"
    } else {
        puts "TARGETS CHECK $level PASS"
    }
    exit [expr {$failures ? 1 : 0}]
}
proc microns {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]} }

if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL database: [setting CHECK_DB {no CHECK_DB}] not read ($message)"
    incr failures
    summary
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SLVT SHARE
# Fillers, decaps and taps carry no logic and are not counted. Tie cells are.
measure slvt_share {
    set counted 0
    set slvt 0
    set ties 0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            incr physical
            continue
        }
        incr counted
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} { incr ties }
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {!$counted} { error "no standard cells in the database" }
    verdict [expr {double($slvt) / $counted <= $slvt_share_limit}] slvt_share \
        [format "%d SLVT of %d standard cells, %.1f%%, at most %.0f%% (%d tie cells counted, %d fillers, decaps and taps not)" \
            $slvt $counted [expr {100.0 * $slvt / $counted}] [expr {100 * $slvt_share_limit}] $ties $physical]
}

# UTILISATION
# The outline is set from the synthesised cell area, which the floorplan records in the database, at the
# target share of the rows that macros and halos leave free.
if {$level eq "part"} {
    measure utilisation {
        set rows 0.0
        foreach row [$block getRows] { set rows [expr {$rows + [area [$row getBBox]]}] }
        if {$rows == 0} { error "the database has no rows" }
        set property [odb::dbDoubleProperty_find $block bfe_cell_area]
        if {$property eq "NULL"} { error "the database does not record the synthesised cell area" }
        set outline_share [expr {[$property getValue] / $rows}]

        set placed 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
            set placed [expr {$placed + [area [$inst getBBox]]}]
        }
        verdict [expr {abs($outline_share - $target_utilisation) <= 0.02}] utilisation \
            [format "synthesised %.1f um2 over %.1f um2 of rows is %.1f%%, target %.0f%% +-2; placed %.1f%% (%.1f um2, fillers and taps aside)" \
                [$property getValue] $rows [expr {100 * $outline_share}] [expr {100 * $target_utilisation}] \
                [expr {100 * $placed / $rows}] $placed]
    }
}

if {$level eq "top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bfe_part"} continue
        if {[regexp {^u_part(\d+)$} [$inst getName] -> pipe]} { dict set partitions $pipe $inst }
    }

    # CHANNELS
    # Partitions stand in one row under the north core margin, pipe 0 at the west end.
    measure channels {
        if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
            error "partitions [lsort -integer [dict keys $partitions]] in the database, not 0 to 7"
        }
        set problems {}
        set gaps {}
        set north [expr {[$die yMax] - round($core_margin * $dbu)}]
        for {set pipe 0} {$pipe < 8} {incr pipe} {
            set box [[dict get $partitions $pipe] getBBox]
            if {[$box yMax] < $north} {
                lappend problems [format "u_part%d ends %.2f um below the north edge" $pipe [microns [expr {[$die yMax] - [$box yMax]}]]]
            }
            if {$pipe == 0} continue
            set west [[dict get $partitions [expr {$pipe - 1}]] getBBox]
            if {[$box yMin] != [$west yMin]} { lappend problems "u_part$pipe is out of the row" }
            set gap [microns [expr {[$box xMin] - [$west xMax]}]]
            lappend gaps $gap
            if {$gap <= 0 || $gap > $channel_limit} {
                lappend problems [format "u_part%d to u_part%d is %.3f um" [expr {$pipe - 1}] $pipe $gap]
            }
        }
        verdict [expr {![llength $problems]}] channels \
            [format "channels %.3f to %.3f um, at most %.0f um, partitions in pipe order along the north edge%s" \
                [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $channel_limit \
                [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
    }

    # OUTLINE
    measure outline {
        set ratio [expr {double([$die dx]) / [$die dy]}]
        verdict [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] outline \
            [format "%.3f x %.3f um, ratio %.4f, target %.1f within 1%%" [microns [$die dx]] [microns [$die dy]] \
                $ratio $aspect_ratio]
    }

    # PIN ORDER
    # Pipe pins run west to east in the ingress processor's order: for each bit, pipes 0 to 7 side by side.
    # Clock, reset and scan pins sit on the north edge within the middle channel.
    measure pin_order {
        set bits {}
        for {set bit 0} {$bit < 144} {incr bit} { lappend bits "desc_data\[$bit\]" }
        lappend bits desc_valid
        for {set bit 0} {$bit < 64} {incr bit} { lappend bits "res_data\[$bit\]" }
        lappend bits res_valid
        set expected {}
        foreach bit $bits {
            for {set pipe 0} {$pipe < 8} {incr pipe} { lappend expected p${pipe}_$bit }
        }

        set problems {}
        set previous ""
        set previous_x -1
        foreach name $expected {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
                lappend problems "$name has no pin"
                continue
            }
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMin] != [$die yMin]} { lappend problems "$name is off the south edge" }
            if {$x <= $previous_x} {
                lappend problems [format "%s at %.3f um is not east of %s" $name [microns $x] $previous]
            }
            set previous $name
            set previous_x $x
        }
        foreach bterm [$block getBTerms] {
            if {[regexp {^p\d+_(desc|res)_} [$bterm getName]] && [$bterm getName] ni $expected} {
                lappend problems "[$bterm getName] is not a pipe pin of the interface"
            }
        }

        set west [[dict get $partitions 3] getBBox]
        set east [[dict get $partitions 4] getBBox]
        set north_pins 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
            incr north_pins
            if {![llength [$bterm getBPins]]} {
                lappend problems "$name has no pin"
                continue
            }
            set box [$bterm getBBox]
            if {[$box yMax] != [$die yMax] || [$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} {
                lappend problems [format "%s at (%.3f, %.3f) um is not on the north edge in the middle channel" \
                    $name [microns [$box xMin]] [microns [$box yMin]]]
            }
        }
        if {$north_pins != 35} { lappend problems "$north_pins clock, reset and scan ports, not 35" }
        foreach problem [lrange $problems 0 9] { puts "  $problem" }
        verdict [expr {![llength $problems]}] pin_order \
            "[llength $expected] pipe pins on the south edge, $north_pins clock, reset and scan pins on the north edge, [llength $problems] out of place"
    }
}

# TIMING
set measures {}
foreach corner {slow fast} {
    set log $build_dir/${level}_$corner.log
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads 4 [info script] >& $log}]} {
        set handle [open $log]
        set last [lindex [lsearch -all -inline -regexp [split [read $handle] \n] {^(Error|\[ERROR)}] end]
        close $handle
        dict set measures $corner.error "the $corner session stopped ($last), see $log"
        continue
    }
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^MEASURE (\w+) (.*)$} $line -> name values]} { dict lappend measures $corner.$name $values }
    }
    close $handle
}
unset ::env(CHECK_CORNER)

proc figure {corner name} {
    global measures
    if {[dict exists $measures $corner.error]} { error [dict get $measures $corner.error] }
    if {![dict exists $measures $corner.$name]} { error "no $name figure from the $corner session" }
    return [dict get $measures $corner.$name]
}

# PORT SKEW
# The specification's limits give the period of clk in functional mode, and a named entry can only shorten
# that of "*". The sign-off's clock rule for ASAP7 keeps port registers within 5% of it or 30 ps of the mean
# arrival, whichever is wider, at every corner.
proc functional_period {file} {
    set handle [open $file]
    set entries {}
    set inside 0
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[string match {\[*} $line]} {
            if {$inside} { lappend entries $entry }
            set inside [expr {$line eq {[[timing.clock]]}}]
            set entry {}
        } elseif {$inside && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            dict set entry $key $value
        }
    }
    if {$inside} { lappend entries $entry }
    close $handle
    set periods {}
    foreach entry $entries {
        if {![dict exists $entry name] || [dict get $entry name] ni {{"clk"} {"*"}}} continue
        if {[dict exists $entry modes] && ![string match {*"func"*} [dict get $entry modes]]} continue
        if {![dict exists $entry period_ns]} continue
        if {![string is double -strict [dict get $entry period_ns]]} { error "unread period_ns in $file" }
        lappend periods [expr {1000.0 * [dict get $entry period_ns]}]
    }
    if {![llength $periods]} { error "$file gives clk no period_ns in functional mode" }
    return [tcl::mathfunc::min {*}$periods]
}

if {$level eq "top"} {
    measure port_skew {
        set period [functional_period [setting CHECK_LIMITS signoff/bfe_top.limits.toml]]
        set skew_limit [expr {max(0.05 * $period, 30.0)}]
        set ok 1
        set details {}
        foreach corner {slow fast} {
            if {[lindex [figure $corner tree] 0] == 0} { error "the database has no clock tree" }
            lassign [lindex [figure $corner port_skew] 0] count inputs mean low high
            set handle [open [lindex [figure $corner port_spread] 0 0]]
            set beyond {}
            while {[gets $handle entry] >= 0} {
                lassign $entry register deviation
                if {abs($deviation) > $skew_limit} { lappend beyond [list $register $deviation [expr {abs($deviation)}]] }
            }
            close $handle
            set beyond [lsort -real -decreasing -index 2 $beyond]
            if {[llength $beyond]} { set ok 0 }
            foreach entry [lrange $beyond 0 4] {
                puts [format "  %s %+.1f ps from the mean at %s" [lindex $entry 0] [lindex $entry 1] $corner]
            }
            lappend details [format "%s mean of all registers %.1f ps, port registers %.1f to %.1f (spread %.1f), %d of %d beyond" \
                [dict get {slow SS fast FF} $corner] $mean $low $high [expr {$high - $low}] [llength $beyond] $count]
        }
        set parasitics [lindex [figure slow parasitics] 0 0]
        verdict $ok port_skew [format "%d port registers (%d behind input pins), %s, at most %.2f ps from the mean (5%% of %.0f ps, 30 at least), parasitics %s" \
            $count $inputs [join $details {; }] $skew_limit $period $parasitics]
    }
}

# CLOCK SLEW
measure clock_slew {
    set limits {}
    set over 0
    set details {}
    foreach corner {slow fast} {
        lassign [lindex [figure $corner clock_slew] 0] pins worst worst_pin
        set tag [dict get {slow SS fast FF} $corner]
        lappend details [format "%s worst %.1f ps at %s" $tag $worst $worst_pin]
        if {![dict exists $measures $corner.slew_limit]} continue
        foreach entry [dict get $measures $corner.slew_limit] {
            lassign $entry limit scope count margin margin_pin
            dict set limits $scope $limit
            incr over $count
            if {$count} {
                puts [format "  %d clock tree pins over %g ps (%s) at %s, worst %s by %.1f ps" \
                    $count $limit $scope $tag $margin_pin [expr {-$margin}]]
            }
        }
    }
    if {[dict size $limits]} {
        verdict [expr {$over == 0}] clock_slew \
            "SDC limits [join [lmap {scope limit} $limits {format "%g ps on %s" $limit $scope}] {, }] checked on $pins clock tree pins, [join $details {, }]"
    } else {
        verdict 1 clock_slew "no limit set in the SDC (functional and shift), [join $details {, }]"
    }
}

# PENDING CHECK
set items {slvt_share utilisation channels outline pin_order port_skew clock_slew}
dict for {item reason} $pending {
    if {$item ni $items} {
        verdict 0 pending "check_targets.$item names no item of this check"
    } elseif {[dict exists $seen $item] && [lsearch -exact [dict get $seen $item] 0] < 0
              && [lsearch -exact [dict get $seen $item] error] < 0} {
        puts "FAIL pending: check_targets.$item passes, so its row must go"
        incr failures
    }
}

summary

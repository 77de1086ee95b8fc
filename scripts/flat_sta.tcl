# SESSION
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set check flat_${mode}_${corner}
set out_dir [setting OUT_DIR build/flat]
set problems {}
set lines {}

proc note {text} { lappend ::lines $text }

proc finish {verdict text} {
    set summary "$verdict $::check: $text"
    file mkdir $::out_dir
    set file [open $::out_dir/$::check.txt w]
    puts $file [join [concat [list $summary ""] $::lines] \n]
    close $file
    puts $summary
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop_on_problems {} {
    if {![llength $::problems]} return
    foreach problem $::problems { note "problem: $problem" }
    set more [expr {[llength $::problems] > 3 ? " (and [expr {[llength $::problems] - 3}] more)" : ""}]
    finish FAIL "[join [lrange $::problems 0 2] {, }]$more"
}

# Runs one read command with its messages captured. Every warning or error counts as a problem with the inputs,
# except the lines that match allowed.
proc read_input {label command {allowed ""}} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} { lappend ::problems "$label: $result" }
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        if {$allowed ne "" && [regexp $allowed $line]} continue
        lappend ::problems "$label: $line"
    }
    return $result
}

proc scope_of {name} {
    if {[regexp {^(u_part\d+)/} $name -> scope]} { return $scope }
    return top
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

# SETTINGS
if {$mode ni {func shift}} { finish FAIL "FLAT_MODE must be func or shift, not $mode" }
if {$corner ni {slow fast}} { finish FAIL "FLAT_CORNER must be slow or fast, not $corner" }
set top_wires [setting FLAT_TOP_WIRES spef]
if {$top_wires ni {spef zero}} { finish FAIL "FLAT_TOP_WIRES must be spef or zero, not $top_wires" }

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [setting PLATFORM_DIR $flow_home/platforms/asap7]
set lib_dir [setting LIB_DIR build/lib/asap7]
set top_netlist [setting TOP_NETLIST build/bfe_top/6_final.v]
set top_spef [setting TOP_SPEF build/bfe_top/6_final.spef]
set part_netlist [setting PART_NETLIST build/bfe_part/6_final.v]
set part_spef [setting PART_SPEF build/bfe_part/6_final.spef]
set sdc constraints/bfe_top_$mode.sdc
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

note "mode $mode, corner $corner"
note "top netlist $top_netlist"
note "partition netlist $part_netlist"
note "partition SPEF $part_spef"
set copy_spef {}
foreach partition $partitions {
    dict set copy_spef $partition [setting PART_SPEF_$partition $part_spef]
    if {[dict get $copy_spef $partition] ne $part_spef} {
        note "partition SPEF for $partition [dict get $copy_spef $partition]"
    }
}
note "constraints $sdc"

# INPUT FILES
foreach file [lsort -unique [concat $top_netlist $part_netlist [dict values $copy_spef] $sdc]] {
    if {![file readable $file]} { lappend problems "$file is missing" }
}
if {$top_wires eq "spef"} {
    note "top SPEF $top_spef"
    if {![file readable $top_spef]} { lappend problems "top SPEF $top_spef is missing" }
} else {
    note "top SPEF not read: the top's nets are timed with no wire load"
}
stop_on_problems

# LIBRARIES
# The kit's libraries repeat this warning for hundreds of cells.
suppress_msg 1212

set tag [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib]]
    if {[llength $found] != 5} { lappend problems "$lib_dir holds [llength $found] of the 5 $vt $tag libraries" }
    lappend libs {*}$found
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    set lib $platform_dir/lib/NLDM/$macro.lib
    if {![file readable $lib]} { lappend problems "$lib is missing" }
    lappend libs $lib
}
stop_on_problems
foreach lib $libs { read_input liberty [list read_liberty $lib] }
stop_on_problems

# NETLISTS
# Fill and tap cells have no timing view. They are linked as empty boxes, and any other missing cell is an error.
read_input verilog [list read_verilog $part_netlist]
read_input verilog [list read_verilog $top_netlist]
set linked [read_input link {link_design bfe_top} {module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found}]
if {$linked ne "1"} { lappend problems "link: bfe_top did not link" }
stop_on_problems

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {$cell eq ""} {
        lappend problems "link: no instance $partition in the top"
    } elseif {![get_property $cell is_hierarchical]} {
        lappend problems "link: $partition is a [get_property $cell ref_name] cell, not the partition's netlist"
    }
}
stop_on_problems
set leaf_cells [llength [get_cells -hierarchical -quiet -filter is_hierarchical==0 *]]
set fill_cells [llength [get_cells -hierarchical -quiet -filter ref_name=~FILLER*]]
set tap_cells [llength [get_cells -hierarchical -quiet -filter ref_name=~TAPCELL*]]
note "cells [expr {$leaf_cells - $fill_cells - $tap_cells}] (fill and tap cells left out)"

# PARASITICS
if {$top_wires eq "spef"} {
    set read [read_input "top SPEF" [list read_spef $top_spef]]
    if {$read ne "1"} { lappend problems "top SPEF: $top_spef was not read" }
}
foreach partition $partitions {
    set spef [dict get $copy_spef $partition]
    set read [read_input "$partition SPEF" [list read_spef -path $partition $spef]]
    if {$read ne "1"} { lappend problems "$partition SPEF: $spef was not read" }
}
stop_on_problems

# Drivers with no load have no net in the SPEF and are left out. When the top's nets are timed with no wire load,
# so are the top's pins and the partitions' port nets, which the writer names after their ports. The report lists
# each partly annotated driver with its unannotated loads indented below it, and escapes brackets as the SPEF does.
proc on_port_net {pin} {
    set port [sta::find_pin [get_full_name [get_nets -of_objects $pin]]]
    return [expr {$port ne "NULL" && $port ne "" && [$port is_hierarchical]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set section ""
set driver ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        continue
    }
    set name [regsub -all {\\(.)} [string trim $line] {\1}]
    if {$name eq ""} continue
    set skipped [expr {$top_wires eq "zero" && [scope_of $name] eq "top"}]
    if {[string match "  *" $line]} {
        if {!$skipped && $driver ne "" && $driver ni $unannotated} { lappend unannotated $driver }
        continue
    }
    set driver ""
    if {$skipped} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        lappend problems "parasitics: unreadable line in the annotation report: $line"
        continue
    }
    if {$section eq "partial"} {
        if {$top_wires ne "zero" || ![on_port_net $pin]} { set driver $name }
        continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {!$loaded || $top_wires eq "zero" && [on_port_net $pin]} continue
    lappend unannotated $name
}
# A handful is tolerated for nets that the extractor can write without a wire, and a copy whose SPEF is cut short
# leaves thousands.
set unannotated_limit 10
note "unannotated nets with loads [llength $unannotated] (limit $unannotated_limit)"
foreach name [lrange $unannotated 0 19] { note "  $name" }
if {[llength $unannotated] > $unannotated_limit} {
    lappend problems "parasitics: [llength $unannotated] driven nets have no parasitics, e.g. [lindex $unannotated 0]"
}
stop_on_problems

# CONSTRAINTS
# The port budgets refer to the registers' mean clock arrival, which the constraints measure only on a built tree.
set ::clock_tree_built 1
read_input constraints [list read_sdc $sdc]
stop_on_problems
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, and the partition's constraints widen their delays for it. The top's
# constraints see the partition as one cell, so the flat session applies the same derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# CLOCK GATES
# OpenSTA passes no rising edge through the kit's ICG once ENA or SE is held at 1, because the conditional fall arc
# that is then true switches off the unconditional arc. Such pins are declared don't-care, so that the registers
# behind the gate are timed with it open, as the mode intends.
set opened {}
foreach gate [get_cells -hierarchical -quiet -filter ref_name=~ICGx*] {
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend opened $pin
        }
    }
}
suppress_msg 1521
foreach pin $opened { set_logic_dc $pin }
note "clock gate enables held at 1 and timed as don't-care [llength $opened]"

# SLACK
set slack {}
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e10} {
        lappend problems "$kind: no constrained path"
        continue
    }
    dict set slack $kind wns [ps $worst]
    dict set slack $kind tns [ps [sta::total_negative_slack_cmd $side]]
    note "$kind WNS [dict get $slack $kind wns] ps, TNS [dict get $slack $kind tns] ps"
}
stop_on_problems

# UNCONSTRAINED ENDPOINTS
# The clock gate pins declared don't-care above lose their constant driver, so they are not counted.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set opened_names {}
foreach pin $opened { dict set opened_names [get_full_name $pin] 1 }
set unconstrained {}
set setup_issues {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Warning} $line]} {
        set section [expr {[string match "*unconstrained endpoint*" $line] ? "unconstrained" : "other"}]
        if {$section eq "other"} { lappend setup_issues $line }
    } elseif {$section eq "unconstrained" && [string trim $line] ne ""} {
        if {![dict exists $opened_names [string trim $line]]} { lappend unconstrained [string trim $line] }
    }
}
note "unconstrained endpoints [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] { note "  $name" }
note ""
note "CHECK_SETUP"
set text [split [string trim $text] \n]
note [expr {![llength $text] ? "clean" : [join [lrange $text 0 59] \n]}]
if {[llength $text] > 60} { note "... [expr {[llength $text] - 60}] more lines" }

# CLOCK ARRIVAL
# Rising-edge latency at every register clock pin, grouped by the top and each partition.
set arrivals {}
set register_arrival {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        incr unclocked
        continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set instance [get_full_name [$pin instance]]
    dict set register_arrival $instance $arrival
    dict lappend arrivals [scope_of $instance] $arrival
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} { dict lappend arrivals flops $arrival }
}

# A partition's clock port is taken at the earliest cell input on its clk net.
set port_arrival {}
foreach partition $partitions {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
        if {![$pin is_leaf] || ![$pin is_load]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $port_arrival $partition] || $arrival < [dict get $port_arrival $partition]} {
            dict set port_arrival $partition $arrival
        }
    }
}

note ""
note "CLOCK ARRIVAL AT REGISTERS, ps"
note [format "%-8s  %6s  %8s  %8s  %8s  %10s  %9s" scope pins min mean max "clock port" insertion]
foreach scope [concat top $partitions] {
    if {![dict exists $arrivals $scope]} continue
    set values [dict get $arrivals $scope]
    set port -
    set insertion -
    if {[dict exists $port_arrival $scope]} {
        set port [format %.1f [dict get $port_arrival $scope]]
        set insertion [format %.1f [expr {[mean $values] - $port}]]
    }
    note [format "%-8s  %6d  %8.1f  %8.1f  %8.1f  %10s  %9s" $scope [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $port $insertion]
}
# The port budgets count from the mean that the constraints measure. Here it takes in the SRAMs, which sign-off
# leaves out, so both are given.
if {[dict size $register_arrival]} {
    note [format "mean of all registers %.1f ps, of the flip-flops alone %.1f ps" \
        [mean [dict values $register_arrival]] [mean [dict get $arrivals flops]]]
}
note "register clock pins with no rising clock $unclocked"

# PARTITION CROSSINGS
# A path crosses when its pins lie in more than one of the top and the eight partitions.
proc path_scopes {path_end} {
    set scopes {}
    foreach point [get_property $path_end points] {
        set scope [scope_of [get_full_name [get_property $point pin]]]
        if {$scope ni $scopes} { lappend scopes $scope }
    }
    return $scopes
}

proc clock_at {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL" || ![dict exists $::register_arrival [get_full_name $instance]]} { return - }
    return [format %.1f [dict get $::register_arrival [get_full_name $instance]]]
}

set crossing {}
set worst_violation {}
foreach {kind side} {setup max hold min} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack] 0 19]
    set count 0
    note ""
    note "WORST 20 [string toupper $kind] ENDPOINTS"
    note "slack and the launch and capture registers' clock arrival in ps"
    note [format "%9s  %-15s  %8s  %8s  %-60s  %s" slack crossing launch capture startpoint endpoint]
    foreach path_end $ends {
        set scopes [path_scopes $path_end]
        set crosses [expr {[llength $scopes] > 1}]
        incr count $crosses
        note [format "%9s  %-15s  %8s  %8s  %-60s  %s" [format %.1f [get_property $path_end slack]] \
            [expr {$crosses ? [join $scopes >] : "-"}] [clock_at [get_property $path_end startpoint]] \
            [clock_at [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    dict set crossing $kind $count

    set violations 0
    set crossing_violations 0
    set directions {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set value [get_property $path_end slack]
        if {$value >= 0} continue
        incr violations
        set scopes [path_scopes $path_end]
        set direction [join $scopes >]
        dict incr directions $direction
        if {[llength $scopes] > 1} { incr crossing_violations }
        if {![dict exists $worst_violation $kind $direction] || $value < [dict get $worst_violation $kind $direction]} {
            dict set worst_violation $kind $direction $value
        }
    }
    note "$count of the worst [llength $ends] cross a partition boundary, and $crossing_violations of the\
        $violations violating endpoints"
    foreach direction [lsort [dict keys $directions]] {
        note [format "  %-15s  %5d violating, worst %.1f ps" $direction [dict get $directions $direction] \
            [dict get $worst_violation $kind $direction]]
    }
}

# WORST PATHS
foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
    note ""
    note [string trimright [sta::redirect_string_end]]
}

# VERDICT
set reasons {}
if {$top_wires eq "zero"} { lappend reasons "incomplete, top nets timed without parasitics" }
if {[dict get $slack setup wns] < 0} { lappend reasons "setup slack below 0" }
if {[dict get $slack hold wns] < 0} { lappend reasons "hold slack below 0" }
if {[llength $unconstrained]} { lappend reasons "[llength $unconstrained] unconstrained endpoints" }
if {$unclocked > 0} { lappend reasons "$unclocked register clock pins see no rising clock" }
lappend reasons {*}$setup_issues
set figures "setup WNS [dict get $slack setup wns] ps TNS [dict get $slack setup tns] ps,\
    hold WNS [dict get $slack hold wns] ps TNS [dict get $slack hold tns] ps, [llength $unconstrained] unconstrained,\
    [dict get $crossing setup] and [dict get $crossing hold] of the worst 20 setup and hold paths cross a partition"
if {[llength $reasons]} { finish FAIL "[join $reasons {, }]; $figures" }
finish PASS $figures

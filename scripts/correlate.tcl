set level $::env(CORR_LEVEL)
set out $::env(CORR_OUT)
set ::clock_tree_built 1

# DESIGN
if {$level eq "top"} {
    source flow/top/setup.tcl
    read_db $::env(CORR_DB)
    set_top_layers
    read_top_constraints
    set adjustments {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
} else {
    source flow/common/setup.tcl
    source flow/part/config.tcl
    read_db $::env(CORR_DB)
    set_flow_cells
    set_wire_rc -clock -layer M5
    source flow/common/constraints.tcl
    set adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# PARASITICS
# The level's own wire values stand unless CORR_RC names a file of others. CORR_RC kit stands for the kit's
# values with clock wires on M5, as the flow had them in release 1.0. Parasitics are extracted (CORR_SPEF) or
# estimated (CORR_ESTIMATE placement or global_routing).
set values [expr {[info exists ::env(CORR_RC)] ? $::env(CORR_RC) : ""}]
if {$values eq "kit"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
} elseif {$values ne ""} {
    source $values
}
if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CORR_SPEF)
    }
} elseif {$::env(CORR_ESTIMATE) eq "global_routing"} {
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $out.spef
} else {
    estimate_parasitics -placement -spef_file $out.spef
}

# ENDPOINTS
report_checks -corner slow -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -digits 2 > $out.setup.txt
report_checks -corner fast -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 \
    -digits 2 > $out.hold.txt

# CLOCK ARRIVALS
lassign [::clock_arrival::measure clk] name latencies means
set handle [open $out.clock.tsv w]
dict for {pin corners} $latencies {
    puts $handle [format "%s\t%.2f\t%.2f" [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}] \
        [expr {[dict get $corners fast] * 1e12}]]
}
foreach inst [get_cells -quiet -filter "ref_name == bfe_part" *] {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $inst]/clk] vertices] 0] rise]
    puts $handle [format "%s\t%.2f\t%.2f" [get_full_name $inst]/clk [expr {[dict get $times clk slow] * 1e12}] \
        [expr {[dict get $times clk fast] * 1e12}]]
}
close $handle

# PORT REGISTERS
if {$level eq "top"} {
    set handle [open $out.ports.txt w]
    foreach pin [get_fanout -flat -from [get_ports {p*_desc_valid p*_desc_data[*]}] -endpoints_only] {
        puts $handle [regsub {/[^/]+$} [get_full_name $pin] {}]
    }
    foreach pin [get_fanin -flat -to [get_ports {p*_res_valid p*_res_data[*]}] -startpoints_only] {
        puts $handle [regsub {/[^/]+$} [get_full_name $pin] {}]
    }
    close $handle
}

# PATHS
if {[info exists ::env(CORR_PATHS)]} {
    file delete $out.paths.txt
    foreach endpoint $::env(CORR_PATHS) {
        report_checks -to [get_pins $endpoint] -corner slow -path_delay max -fields {cap slew input_pins} \
            -format full_clock_expanded -digits 1 >> $out.paths.txt
        report_checks -to [get_pins $endpoint] -corner fast -path_delay min -fields {cap slew input_pins} \
            -format full_clock_expanded -digits 1 >> $out.paths.txt
    }
}

read_db $::env(REVB_DB)
set block [ord::get_db_block]

# Scan pins and ports reached from a net, through buffers and delay cells
proc reached {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found flop $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet]]
                }
            }
        }
    }
    return $found
}

# CHAINS
# Each chain is followed from its scan_in port through SI and QN to its scan_out port.
set handle [open $::env(REVB_LENGTHS) w]
for {set c 0} {$c < 8} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    while 1 {
        set next [reached $net]
        if {[llength $next] != 2} { error "chain $c: [llength $next] ways on from [$net getName] after $length flops" }
        lassign $next kind target
        if {$kind eq "port"} break
        set net [[$target findITerm QN] getNet]
        incr length
    }
    if {$target ne "scan_out\[$c\]"} { error "chain $c ends at $target" }
    puts $handle $length
    puts "chain $c: $length flops"
}
close $handle

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set port_net [[$block findBTerm {res_data[50]}] getNet]
set register ""
foreach net [list $port_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
}

# Walk back through buffers to the register.
while {![string match *DFF* [[$driver getMaster] getName]]} {
    set driver [[[$driver findITerm A] getNet] getITerms]
    foreach iterm $driver {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            break
        }
    }
}
set register $driver

set tie ""
foreach inst [$block getInsts] {
    if {[string match *fallback_tie* [$inst getName]]} {
        set tie $inst
    }
}

foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
    }
}
foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [[$tie findITerm L] getNet]
    }
}
odb::dbInst_destroy $register
write_db $::env(FAULT_DB)

set failures 0
set judged 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc summary {} {
    if {$::failures} {
        puts "ECO_CLOCK FAIL ($::failures failed, $::judged new sequential cells)"
    } else {
        puts "ECO_CLOCK PASS ($::judged new sequential cells)"
    }
    exit [expr {$::failures ? 1 : 0}]
}

# DATABASES
# Each database is read into its own dbDatabase, so that both stay open side by side.
foreach {name variable} {base BASE_DB eco ECO_DB} {
    if {![info exists ::env($variable)]} {
        verdict 0 database "$variable is not set"
        summary
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $::env($variable)} message] || [$db getChip] eq "NULL"} {
        verdict 0 database "$::env($variable) not read ($message)"
        summary
    }
    set block($name) [[$db getChip] getBlock]
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers "port [$bterm getName]"
        }
    }
    return $drivers
}

# Returns an empty string when the pin hangs on the base clock tree, or else the reason.
proc tree_fault {iterm} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "clock pin $pin is not connected"
    }
    set net_name [$net getName]
    set base_net [$::block(base) findNet $net_name]
    if {$base_net eq "NULL"} {
        return "clock net $net_name of pin $pin is not in the base"
    }
    if {[$base_net getSigType] ne "CLOCK"} {
        return "net $net_name of pin $pin is not a clock net in the base"
    }

    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
        return "clock net $net_name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match "port *" $driver]} {
        return "clock net $net_name is driven by $driver, not by a cell"
    }
    set driver_name [$driver getName]
    set base_driver [$::block(base) findInst $driver_name]
    if {$base_driver eq "NULL"} {
        return "driver $driver_name of $net_name is not in the base"
    }

    set base_master [[$base_driver getMaster] getName]
    set eco_master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $base_master]} {
        return "driver $driver_name is $base_master in the base, not a clock buffer or inverter"
    }
    if {$eco_master ne $base_master} {
        return "driver $driver_name is $eco_master here but $base_master in the base"
    }
    set base_outputs {}
    foreach base_iterm [$base_driver getITerms] {
        if {[$base_iterm isOutputSignal] && [$base_iterm getNet] ne "NULL"} {
            lappend base_outputs [[$base_iterm getNet] getName]
        }
    }
    if {$base_outputs ne [list $net_name]} {
        return "driver $driver_name drives {$base_outputs} in the base, not $net_name"
    }
    return ""
}

# NEW SEQUENTIAL CELLS
# The sequential flag of a master is stored in the database, so no Liberty is read. It marks flops, scan
# flops, latches, clock gates and the SRAM macros alike.
foreach inst [$block(eco) getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$block(base) findInst [$inst getName]] ne "NULL"} {
        continue
    }
    incr judged
    set item [$inst getName]
    if {[catch {
        set clock_pins {}
        set reasons {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend clock_pins $iterm
                set reason [tree_fault $iterm]
                if {$reason ne ""} {
                    lappend reasons $reason
                }
            }
        }
        if {![llength $clock_pins]} {
            lappend reasons "[$master getName] has no clock pin"
        }
        if {[llength $reasons]} {
            verdict 0 $item [join $reasons "; "]
        } else {
            set iterm [lindex $clock_pins 0]
            set net [$iterm getNet]
            set driver [lindex [driver_of $net] 0]
            verdict 1 $item "[[$iterm getMTerm] getName] on [$net getName], driven by [$driver getName]\
                ([[$driver getMaster] getName]) as in the base"
        }
    } message]} {
        verdict 0 $item "not judged, $message"
    }
}

if {!$judged} {
    verdict 0 new_flops "no sequential cell of $::env(ECO_DB) is missing from $::env(BASE_DB)"
}
summary

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set flop [$block findInst {fallback$_DFF_P_}]
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]

# A copy of the leaf's own driver, so that only the net and the driver's name betray the fault.
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
set master [$leaf_driver getMaster]
set buffer [odb::dbInst_create $block $master clkbuf_revb_fallback]
set net [odb::dbNet_create $block clknet_revb_fallback]
$net setSigType CLOCK

# The buffer is left unplaced and the old leaf wire unchanged, because the check reads only connectivity.
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $net
$clock_pin disconnect
$clock_pin connect $net

puts "fallback\$_DFF_P_ moved from [$leaf getName] to [$net getName] behind [$buffer getName] ([$master getName])"
write_db $::env(FAULT_DB)

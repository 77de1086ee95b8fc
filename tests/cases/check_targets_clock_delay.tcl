read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Ten BUFx4 in front of the clock pin of pipe 3's result valid register put it about 250 ps behind the
# other port registers at SS.
set register ""
foreach inst [$block getInsts] {
    if {[string match {p3_res_valid$*} [$inst getName]]} { set register $inst }
}
if {$register eq ""} { error "no result valid register of pipe 3" }
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} { error "[$register getName] has no clock" }
lassign [$clock_pin getAvgXY] found x y

set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
    set delay [odb::dbInst_create $block $buffer faultdelay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block faultdelay_net_$index]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed the clock of [$register getName] by ten buffers"

write_db $::env(FAULT_DB)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Ten BUFx4 in front of every register outside the pipe ports move the mean arrival of the clock by about
# 120 ps at SS. The port registers keep their own arrivals, so only a check against the mean of all
# registers sees the fault.
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
foreach register [$block getInsts] {
    set name [$register getName]
    if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
    if {[regexp {^(g_pipe\\?\[\d+\\?\]\.u_port\.|p\d+_res_)} $name]} continue
    set clock_pin [$register findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { error "$name has no clock" }
    lassign [$clock_pin getAvgXY] found x y

    $clock_pin disconnect
    for {set index 0} {$index < 10} {incr index} {
        set delay [odb::dbInst_create $block $buffer faultdelay_${delayed}_$index]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block faultdelay_net_${delayed}_$index]
        $net setSigType CLOCK
        [$delay findITerm Y] connect $net
    }
    $clock_pin connect $net
    incr delayed
}
if {$delayed < 1000} { error "only $delayed registers outside the pipe ports" }
puts "delayed the clocks of $delayed registers outside the pipe ports by ten buffers each"

write_db $::env(FAULT_DB)

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every third logic cell takes its SLVT twin, which lifts the share well past the 28% limit.
set logic 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[incr logic] % 3} continue
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} continue
    set twin [$db findMaster $name]
    if {$twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} { error "[$inst getName] did not take $name" }
    incr swapped
}
if {$swapped < $logic / 4} { error "only $swapped of $logic cells swapped" }
puts "swapped $swapped of $logic logic cells to SLVT"

write_db $::env(FAULT_DB)

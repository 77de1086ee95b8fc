read_db $::env(REVB_DB)
set flop [[ord::get_db_block] findInst {fallback$_DFF_P_}]
[$flop findITerm SI] disconnect
write_db $::env(REVB_CUT_DB)
write_verilog $::env(REVB_CUT_NETLIST)

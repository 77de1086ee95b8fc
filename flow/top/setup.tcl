source flow/common/setup.tcl
source flow/top/config.tcl

set views_dir $::env(VIEWS_DIR)

# PARTITION VIEWS
foreach corner {slow fast} {
    read_liberty -corner $corner $views_dir/bfe_part_$corner.lib
}

# The flow times functional mode with scan_en free, so that scan paths get hold repair too.
proc read_top_constraints {} {
    read_sdc constraints/bfe_top_func.sdc
    unset_case_analysis [get_ports scan_en]
}

# The kit gives M8 and M9 no resistance, which stops power analysis (PSM-0021). These are the extraction
# rules' values. M2 to M7 and the wire estimates take the values fitted to the extraction of a routed top
# (flow/top/rc.tcl, derived in the plan's "Parasitic estimates").
proc set_top_layers {} {
    set_flow_cells
    source flow/top/rc.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_top_stage {name} {
    read_db $::build_dir/$name
    set_top_layers
    read_top_constraints
}

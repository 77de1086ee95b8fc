set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES
# One corner a session, with the partition's view of the same corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib]] {
        read_liberty $lib
    }
}
read_liberty $views_dir/bfe_part_$corner.lib

# DATABASE
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# CONSTRAINTS
# The views are written against the bare clock. Chip integration applies its own drivers, loads, uncertainty
# and derates, and a driving cell on clk would be counted into every arc.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_part*/res_data[44] u_part*/res_data[45] u_part*/res_data[46]}]

write_timing_model -library_name bfe_top_$corner -cell_name bfe_top $build_dir/bfe_top_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/bfe_top.lef
}

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set corner $::env(CORNER)

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES
# One corner a session. With several loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the top.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DATABASE
# The hand-off views come from the final database. The top can start earlier on views of a placed or routed
# one, whose wires are then estimated where no SPEF lies beside it.
set part_db $::env(PART_DB)
set views_dir $::env(VIEWS_DIR)
read_db $part_db
source $platform_dir/setRC.tcl
read_sdc constraints/bfe_part_views.sdc

set spef [file rootname $part_db].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

file mkdir $views_dir
write_timing_model -library_name bfe_part_$corner -cell_name bfe_part $views_dir/bfe_part_$corner.lib

# INPUT SLEW LIMIT
# The model carries no slew limit, so the top would let a broadcast net reach the partition with an edge of
# 1.5 ns (run top-13), far beyond the one its arcs were taken at. Every input but the clock gets 150 ps.
set handle [open $views_dir/bfe_part_$corner.lib]
set model [read $handle]
close $handle
set limited 0
set pattern {(pin\("([^"]+)"\) \{\n\s*direction : input;\n)}
set model [regsub -all $pattern $model "\\1      max_transition : 150;\n"]
set model [regsub -all {(pin\("clk"\) \{\n\s*direction : input;\n)      max_transition : 150;\n} $model {\1}]
set limited [regexp -all {max_transition : 150;} $model]
if {$limited < 100} { error "only $limited partition inputs got a slew limit" }
set handle [open $views_dir/bfe_part_$corner.lib w]
puts -nonewline $handle $model
close $handle
puts "views: $limited inputs limited to 150 ps"

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top routes over it on M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/bfe_part.lef
}

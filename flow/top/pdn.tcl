source flow/top/setup.tcl
open_top_stage 2_3_io.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 in the strip, as in the partitions. M7 runs over the whole die
# and meets the partitions' M6 straps. M8 and M9 form the mesh that the bumps feed.
# Sign-off draws each partition's current from the middle of its M6 straps, a line down its centre, and
# M8 and M9 are thin (0.4 ohm a square). At 10.8 um on M7 and 21.6 um on M8 and M9 that line sat 34 mV
# (4.9%) below the supply (run top-13). M7 at 2.7 um and M8 and M9 at 7.2 um, where a 16 um bump pad
# covers three straps of its rail, took the same layout to 1.1%. M7 carries almost no signal wire at the
# top (2 mm in run top-13), so its tracks are free for the straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, and its V8 arrays the wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps. The halo keeps the strip's M5 and M6 straps clear of the
# partitions' pin edge.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells bfe_part -orient R0 \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers [list $partition_supply_layer M7] -cut_pitch 0.078

pdngen

write_db $build_dir/2_floorplan.odb

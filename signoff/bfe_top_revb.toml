include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.common.toml"]
design = "designs/bfe_top_revb.json"

# SRAM MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# HARDENED PARTITION
# Revision B of the partition, with its own sign-off run (make signoff-revb).
[[macro]]
name = "bfe_part"
lef = "build/bfe_part_revb/bfe_part.lef"
gds = "build/bfe_part_revb/bfe_part.gds"
lib = { slow = "build/bfe_part_revb/bfe_part_slow.lib", typical = "build/bfe_part_revb/bfe_part_typical.lib", fast = "build/bfe_part_revb/bfe_part_fast.lib" }
report = "build/signoff/revb/report.json"

# BUILT FILES
# The top's RTL and routed database are those of the base revision; only the partition's GDS and views
# change (eco/revb/revb.mk, "TOP").
[files]
synth = "build/bfe_top/1_synth.v"
odb = "build/bfe_top/6_final.odb"
gds = "build/bfe_top_revb/bfe_top.gds"

# ECO
# No [frozen] section: the top's database is the base revision's file itself, which sign-off refuses as its
# own start ("frozen.start is the final layout itself", run top-17).

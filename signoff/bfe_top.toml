include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.common.toml"]
design = "designs/bfe_top.json"

# SRAM MACROS
# The partition's SRAM views, the kit's Liberty without its power groups (scripts/sram_views.mk)
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/lib/sram/fakeram_256x128.lib" }

# HARDENED PARTITION
[[macro]]
name = "bfe_part"
lef = "build/bfe_part/bfe_part.lef"
gds = "build/bfe_part/bfe_part.gds"
lib = { slow = "build/bfe_part/bfe_part_slow.lib", typical = "build/bfe_part/bfe_part_typical.lib", fast = "build/bfe_part/bfe_part_fast.lib" }

# BUILT FILES
[files]
synth = "build/bfe_top/1_synth.v"
odb = "build/bfe_top/6_final.odb"
gds = "build/bfe_top/bfe_top.gds"

include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.common.toml"]
design = "designs/bfe_top.json"

# SRAM MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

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

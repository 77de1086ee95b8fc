include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.common.toml"]
design = "designs/bfe_top_revb.json"

# SRAM MACROS
# The partition's SRAM views, the kit's Liberty without its power groups (scripts/sram_views.mk)
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/lib/sram/fakeram_256x128.lib" }

# HARDENED PARTITION
# Revision B of the partition, with its own sign-off run (make signoff-revb).
[[macro]]
name = "bfe_part"
lef = "build/bfe_part_revb/bfe_part.lef"
gds = "build/bfe_part_revb/bfe_part.gds"
lib = { slow = "build/bfe_part_revb/bfe_part_slow.lib", typical = "build/bfe_part_revb/bfe_part_typical.lib", fast = "build/bfe_part_revb/bfe_part_fast.lib" }
report = "build/signoff/revb/report.json"

# BUILT FILES
# The top's RTL and netlist are those of the base revision. Its database is the base top's final DEF read
# back onto the revision B partition's abstract (eco/revb/revb.mk, "TOP").
[files]
synth = "build/bfe_top/1_synth.v"
odb = "build/bfe_top_revb/6_final.odb"
gds = "build/bfe_top_revb/bfe_top.gds"

# ECO
# Revision B changes only the inside of bfe_part, whose abstract stays the same to the byte. Nothing of the
# top may change: no cell is added, removed, resized or moved, and no wire, via or fill shape on any layer.
[frozen]
start = "build/bfe_top/6_final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7",
    "V8", "V9", "Pad"]
reason = """Revision B is an ECO inside the partition (doc/plan.rst, "Revision B"). The revision B partition \
keeps the base partition's abstract, its pins, blockages and outline, so the top keeps its ports, netlist, \
placement, clock tree and every wire of the base revision, and only the partition's GDS and timing views \
change."""

include = "signoff/bfe_part.limits.toml"
design = "designs/bfe_part_revb.json"

# SRAM MACROS
# The kit's Liberty without its power groups (scripts/sram_views.mk), since power.macro_mw gives each SRAM's power
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/lib/sram/fakeram_256x128.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_part_shift.sdc"]

# PORT BUDGETS
# About half the period on each side of a spine crossing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# During shift every port gets 4 ns of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops replace the plain ones after the floorplan, and the chains join them after global placement"
stage = "layout"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = ["res_data[44]", "res_data[45]", "res_data[46]"]
reason = "result bits [46:44] are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]"]
reason = "descriptor bits [123:120] are reserved and ignored in every descriptor type"

# POWER
# Activity comes from the top's workload run, with this partition at dut.u_part0. The grid is fed over its own
# M6 pins, which is where the top's M7 straps meet it, so no sources are named.

# BUILT FILES
[files]
synth = "build/bfe_part_revb/1_synth.v"
odb = "build/bfe_part_revb/6_final.odb"
gds = "build/bfe_part_revb/bfe_part.gds"

# ECO
# Revision B is an ECO of the signed-off partition (doc/plan.rst, "Revision B"). Against that database it adds
# the fallback register, a new sink on the DA clock leaf, and removes the old next-state gates that the patch
# left without loads. The repair round adds two buffers (wire10084, wire10085) on the long net _00259_, and
# one buffer that it upsized was moved by legalisation. New cells change no start cell, so only the removed,
# moved and clock cells are listed. The other resized cells kept their places, and the fill is placed again
# around the new cells.
[frozen]
start = "build/bfe_part/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "fallback$_DFF_P_",
    "_21566_", "_21607_", "_21614_", "_21615_", "_21623_", "_21630_", "_21635_", "_21639_", "_21644_",
    "_21645_", "_23048_", "_24347_", "_24348_", "_23048__4110",
    "place3639",
]
reason = """fallback$_DFF_P_ is the new fallback register of revision B. It is clocked from the DA clock leaf \
and stands in the scan chain ahead of da_down$_DFF_P_. The gates _21566_, _21607_, _21614_, _21615_, _21623_, \
_21630_, _21635_, _21639_, _21644_, _21645_, _23048_, _24347_ and _24348_ made the old next state of da_down, \
da_forward[7:0], set_used[1:0] and u_result.fallback_q, and _23048__4110 is the tie cell that held the base \
revision's fallback flag low. The patch left all of them without loads and removed them. place3639 buffers \
valid[6], the DA phase, into the set select. The repair round upsized it from BUFx2 to BUFx4f, and \
legalisation moved it."""

# ECO SIZE
# The ECO's own bound on the change, counted against the base partition's final database
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200

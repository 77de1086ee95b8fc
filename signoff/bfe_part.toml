include = "signoff/bfe_part.limits.toml"
design = "designs/bfe_part.json"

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
synth = "build/bfe_part/1_synth.v"
odb = "build/bfe_part/6_final.odb"
gds = "build/bfe_part/bfe_part.gds"

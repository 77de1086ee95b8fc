include = "signoff/bfe_top.limits.toml"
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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops replace the plain ones after the floorplan, and the top's chains join the partitions' chains after global placement"
stage = "layout"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-flop reset synchroniser"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "the scan chains are idle in functional mode, with scan_en held at 0, so no scan input is captured"

# SCAN PORTS IN FUNCTIONAL MODE
# The tester leaves the chains idle, so these ports carry a nominal outside delay of 100 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POWER SOURCES
# Bumps on M9 at a 43.2 um pitch (two strap pitches), VDD and VSS alternating in a checkerboard, 140 in all.
# Each 16 um pad is centred on an M9 strap of its own rail and feeds it at three points 5 um apart, because M9
# is thin and a single point a bump roughly doubles the drop that the pad would give.
[power]
sources.VDD = [
    ["M9", 28.8, 16.6], ["M9", 28.8, 21.6], ["M9", 28.8, 26.6],
    ["M9", 115.2, 16.6], ["M9", 115.2, 21.6], ["M9", 115.2, 26.6],
    ["M9", 201.6, 16.6], ["M9", 201.6, 21.6], ["M9", 201.6, 26.6],
    ["M9", 288.0, 16.6], ["M9", 288.0, 21.6], ["M9", 288.0, 26.6],
    ["M9", 374.4, 16.6], ["M9", 374.4, 21.6], ["M9", 374.4, 26.6],
    ["M9", 460.8, 16.6], ["M9", 460.8, 21.6], ["M9", 460.8, 26.6],
    ["M9", 547.2, 16.6], ["M9", 547.2, 21.6], ["M9", 547.2, 26.6],
    ["M9", 633.6, 16.6], ["M9", 633.6, 21.6], ["M9", 633.6, 26.6],
    ["M9", 720.0, 16.6], ["M9", 720.0, 21.6], ["M9", 720.0, 26.6],
    ["M9", 806.4, 16.6], ["M9", 806.4, 21.6], ["M9", 806.4, 26.6],
    ["M9", 72.0, 59.8], ["M9", 72.0, 64.8], ["M9", 72.0, 69.8],
    ["M9", 158.4, 59.8], ["M9", 158.4, 64.8], ["M9", 158.4, 69.8],
    ["M9", 244.8, 59.8], ["M9", 244.8, 64.8], ["M9", 244.8, 69.8],
    ["M9", 331.2, 59.8], ["M9", 331.2, 64.8], ["M9", 331.2, 69.8],
    ["M9", 417.6, 59.8], ["M9", 417.6, 64.8], ["M9", 417.6, 69.8],
    ["M9", 504.0, 59.8], ["M9", 504.0, 64.8], ["M9", 504.0, 69.8],
    ["M9", 590.4, 59.8], ["M9", 590.4, 64.8], ["M9", 590.4, 69.8],
    ["M9", 676.8, 59.8], ["M9", 676.8, 64.8], ["M9", 676.8, 69.8],
    ["M9", 763.2, 59.8], ["M9", 763.2, 64.8], ["M9", 763.2, 69.8],
    ["M9", 849.6, 59.8], ["M9", 849.6, 64.8], ["M9", 849.6, 69.8],
    ["M9", 28.8, 103.0], ["M9", 28.8, 108.0], ["M9", 28.8, 113.0],
    ["M9", 115.2, 103.0], ["M9", 115.2, 108.0], ["M9", 115.2, 113.0],
    ["M9", 201.6, 103.0], ["M9", 201.6, 108.0], ["M9", 201.6, 113.0],
    ["M9", 288.0, 103.0], ["M9", 288.0, 108.0], ["M9", 288.0, 113.0],
    ["M9", 374.4, 103.0], ["M9", 374.4, 108.0], ["M9", 374.4, 113.0],
    ["M9", 460.8, 103.0], ["M9", 460.8, 108.0], ["M9", 460.8, 113.0],
    ["M9", 547.2, 103.0], ["M9", 547.2, 108.0], ["M9", 547.2, 113.0],
    ["M9", 633.6, 103.0], ["M9", 633.6, 108.0], ["M9", 633.6, 113.0],
    ["M9", 720.0, 103.0], ["M9", 720.0, 108.0], ["M9", 720.0, 113.0],
    ["M9", 806.4, 103.0], ["M9", 806.4, 108.0], ["M9", 806.4, 113.0],
    ["M9", 72.0, 146.2], ["M9", 72.0, 151.2], ["M9", 72.0, 156.2],
    ["M9", 158.4, 146.2], ["M9", 158.4, 151.2], ["M9", 158.4, 156.2],
    ["M9", 244.8, 146.2], ["M9", 244.8, 151.2], ["M9", 244.8, 156.2],
    ["M9", 331.2, 146.2], ["M9", 331.2, 151.2], ["M9", 331.2, 156.2],
    ["M9", 417.6, 146.2], ["M9", 417.6, 151.2], ["M9", 417.6, 156.2],
    ["M9", 504.0, 146.2], ["M9", 504.0, 151.2], ["M9", 504.0, 156.2],
    ["M9", 590.4, 146.2], ["M9", 590.4, 151.2], ["M9", 590.4, 156.2],
    ["M9", 676.8, 146.2], ["M9", 676.8, 151.2], ["M9", 676.8, 156.2],
    ["M9", 763.2, 146.2], ["M9", 763.2, 151.2], ["M9", 763.2, 156.2],
    ["M9", 849.6, 146.2], ["M9", 849.6, 151.2], ["M9", 849.6, 156.2],
    ["M9", 28.8, 189.4], ["M9", 28.8, 194.4], ["M9", 28.8, 199.4],
    ["M9", 115.2, 189.4], ["M9", 115.2, 194.4], ["M9", 115.2, 199.4],
    ["M9", 201.6, 189.4], ["M9", 201.6, 194.4], ["M9", 201.6, 199.4],
    ["M9", 288.0, 189.4], ["M9", 288.0, 194.4], ["M9", 288.0, 199.4],
    ["M9", 374.4, 189.4], ["M9", 374.4, 194.4], ["M9", 374.4, 199.4],
    ["M9", 460.8, 189.4], ["M9", 460.8, 194.4], ["M9", 460.8, 199.4],
    ["M9", 547.2, 189.4], ["M9", 547.2, 194.4], ["M9", 547.2, 199.4],
    ["M9", 633.6, 189.4], ["M9", 633.6, 194.4], ["M9", 633.6, 199.4],
    ["M9", 720.0, 189.4], ["M9", 720.0, 194.4], ["M9", 720.0, 199.4],
    ["M9", 806.4, 189.4], ["M9", 806.4, 194.4], ["M9", 806.4, 199.4],
    ["M9", 72.0, 232.6], ["M9", 72.0, 237.6], ["M9", 72.0, 242.6],
    ["M9", 158.4, 232.6], ["M9", 158.4, 237.6], ["M9", 158.4, 242.6],
    ["M9", 244.8, 232.6], ["M9", 244.8, 237.6], ["M9", 244.8, 242.6],
    ["M9", 331.2, 232.6], ["M9", 331.2, 237.6], ["M9", 331.2, 242.6],
    ["M9", 417.6, 232.6], ["M9", 417.6, 237.6], ["M9", 417.6, 242.6],
    ["M9", 504.0, 232.6], ["M9", 504.0, 237.6], ["M9", 504.0, 242.6],
    ["M9", 590.4, 232.6], ["M9", 590.4, 237.6], ["M9", 590.4, 242.6],
    ["M9", 676.8, 232.6], ["M9", 676.8, 237.6], ["M9", 676.8, 242.6],
    ["M9", 763.2, 232.6], ["M9", 763.2, 237.6], ["M9", 763.2, 242.6],
    ["M9", 849.6, 232.6], ["M9", 849.6, 237.6], ["M9", 849.6, 242.6],
    ["M9", 28.8, 275.8], ["M9", 28.8, 280.8], ["M9", 28.8, 285.8],
    ["M9", 115.2, 275.8], ["M9", 115.2, 280.8], ["M9", 115.2, 285.8],
    ["M9", 201.6, 275.8], ["M9", 201.6, 280.8], ["M9", 201.6, 285.8],
    ["M9", 288.0, 275.8], ["M9", 288.0, 280.8], ["M9", 288.0, 285.8],
    ["M9", 374.4, 275.8], ["M9", 374.4, 280.8], ["M9", 374.4, 285.8],
    ["M9", 460.8, 275.8], ["M9", 460.8, 280.8], ["M9", 460.8, 285.8],
    ["M9", 547.2, 275.8], ["M9", 547.2, 280.8], ["M9", 547.2, 285.8],
    ["M9", 633.6, 275.8], ["M9", 633.6, 280.8], ["M9", 633.6, 285.8],
    ["M9", 720.0, 275.8], ["M9", 720.0, 280.8], ["M9", 720.0, 285.8],
    ["M9", 806.4, 275.8], ["M9", 806.4, 280.8], ["M9", 806.4, 285.8],
]
sources.VSS = [
    ["M9", 68.8, 16.6], ["M9", 68.8, 21.6], ["M9", 68.8, 26.6],
    ["M9", 155.2, 16.6], ["M9", 155.2, 21.6], ["M9", 155.2, 26.6],
    ["M9", 241.6, 16.6], ["M9", 241.6, 21.6], ["M9", 241.6, 26.6],
    ["M9", 328.0, 16.6], ["M9", 328.0, 21.6], ["M9", 328.0, 26.6],
    ["M9", 414.4, 16.6], ["M9", 414.4, 21.6], ["M9", 414.4, 26.6],
    ["M9", 500.8, 16.6], ["M9", 500.8, 21.6], ["M9", 500.8, 26.6],
    ["M9", 587.2, 16.6], ["M9", 587.2, 21.6], ["M9", 587.2, 26.6],
    ["M9", 673.6, 16.6], ["M9", 673.6, 21.6], ["M9", 673.6, 26.6],
    ["M9", 760.0, 16.6], ["M9", 760.0, 21.6], ["M9", 760.0, 26.6],
    ["M9", 846.4, 16.6], ["M9", 846.4, 21.6], ["M9", 846.4, 26.6],
    ["M9", 25.6, 59.8], ["M9", 25.6, 64.8], ["M9", 25.6, 69.8],
    ["M9", 112.0, 59.8], ["M9", 112.0, 64.8], ["M9", 112.0, 69.8],
    ["M9", 198.4, 59.8], ["M9", 198.4, 64.8], ["M9", 198.4, 69.8],
    ["M9", 284.8, 59.8], ["M9", 284.8, 64.8], ["M9", 284.8, 69.8],
    ["M9", 371.2, 59.8], ["M9", 371.2, 64.8], ["M9", 371.2, 69.8],
    ["M9", 457.6, 59.8], ["M9", 457.6, 64.8], ["M9", 457.6, 69.8],
    ["M9", 544.0, 59.8], ["M9", 544.0, 64.8], ["M9", 544.0, 69.8],
    ["M9", 630.4, 59.8], ["M9", 630.4, 64.8], ["M9", 630.4, 69.8],
    ["M9", 716.8, 59.8], ["M9", 716.8, 64.8], ["M9", 716.8, 69.8],
    ["M9", 803.2, 59.8], ["M9", 803.2, 64.8], ["M9", 803.2, 69.8],
    ["M9", 68.8, 103.0], ["M9", 68.8, 108.0], ["M9", 68.8, 113.0],
    ["M9", 155.2, 103.0], ["M9", 155.2, 108.0], ["M9", 155.2, 113.0],
    ["M9", 241.6, 103.0], ["M9", 241.6, 108.0], ["M9", 241.6, 113.0],
    ["M9", 328.0, 103.0], ["M9", 328.0, 108.0], ["M9", 328.0, 113.0],
    ["M9", 414.4, 103.0], ["M9", 414.4, 108.0], ["M9", 414.4, 113.0],
    ["M9", 500.8, 103.0], ["M9", 500.8, 108.0], ["M9", 500.8, 113.0],
    ["M9", 587.2, 103.0], ["M9", 587.2, 108.0], ["M9", 587.2, 113.0],
    ["M9", 673.6, 103.0], ["M9", 673.6, 108.0], ["M9", 673.6, 113.0],
    ["M9", 760.0, 103.0], ["M9", 760.0, 108.0], ["M9", 760.0, 113.0],
    ["M9", 846.4, 103.0], ["M9", 846.4, 108.0], ["M9", 846.4, 113.0],
    ["M9", 25.6, 146.2], ["M9", 25.6, 151.2], ["M9", 25.6, 156.2],
    ["M9", 112.0, 146.2], ["M9", 112.0, 151.2], ["M9", 112.0, 156.2],
    ["M9", 198.4, 146.2], ["M9", 198.4, 151.2], ["M9", 198.4, 156.2],
    ["M9", 284.8, 146.2], ["M9", 284.8, 151.2], ["M9", 284.8, 156.2],
    ["M9", 371.2, 146.2], ["M9", 371.2, 151.2], ["M9", 371.2, 156.2],
    ["M9", 457.6, 146.2], ["M9", 457.6, 151.2], ["M9", 457.6, 156.2],
    ["M9", 544.0, 146.2], ["M9", 544.0, 151.2], ["M9", 544.0, 156.2],
    ["M9", 630.4, 146.2], ["M9", 630.4, 151.2], ["M9", 630.4, 156.2],
    ["M9", 716.8, 146.2], ["M9", 716.8, 151.2], ["M9", 716.8, 156.2],
    ["M9", 803.2, 146.2], ["M9", 803.2, 151.2], ["M9", 803.2, 156.2],
    ["M9", 68.8, 189.4], ["M9", 68.8, 194.4], ["M9", 68.8, 199.4],
    ["M9", 155.2, 189.4], ["M9", 155.2, 194.4], ["M9", 155.2, 199.4],
    ["M9", 241.6, 189.4], ["M9", 241.6, 194.4], ["M9", 241.6, 199.4],
    ["M9", 328.0, 189.4], ["M9", 328.0, 194.4], ["M9", 328.0, 199.4],
    ["M9", 414.4, 189.4], ["M9", 414.4, 194.4], ["M9", 414.4, 199.4],
    ["M9", 500.8, 189.4], ["M9", 500.8, 194.4], ["M9", 500.8, 199.4],
    ["M9", 587.2, 189.4], ["M9", 587.2, 194.4], ["M9", 587.2, 199.4],
    ["M9", 673.6, 189.4], ["M9", 673.6, 194.4], ["M9", 673.6, 199.4],
    ["M9", 760.0, 189.4], ["M9", 760.0, 194.4], ["M9", 760.0, 199.4],
    ["M9", 846.4, 189.4], ["M9", 846.4, 194.4], ["M9", 846.4, 199.4],
    ["M9", 25.6, 232.6], ["M9", 25.6, 237.6], ["M9", 25.6, 242.6],
    ["M9", 112.0, 232.6], ["M9", 112.0, 237.6], ["M9", 112.0, 242.6],
    ["M9", 198.4, 232.6], ["M9", 198.4, 237.6], ["M9", 198.4, 242.6],
    ["M9", 284.8, 232.6], ["M9", 284.8, 237.6], ["M9", 284.8, 242.6],
    ["M9", 371.2, 232.6], ["M9", 371.2, 237.6], ["M9", 371.2, 242.6],
    ["M9", 457.6, 232.6], ["M9", 457.6, 237.6], ["M9", 457.6, 242.6],
    ["M9", 544.0, 232.6], ["M9", 544.0, 237.6], ["M9", 544.0, 242.6],
    ["M9", 630.4, 232.6], ["M9", 630.4, 237.6], ["M9", 630.4, 242.6],
    ["M9", 716.8, 232.6], ["M9", 716.8, 237.6], ["M9", 716.8, 242.6],
    ["M9", 803.2, 232.6], ["M9", 803.2, 237.6], ["M9", 803.2, 242.6],
    ["M9", 68.8, 275.8], ["M9", 68.8, 280.8], ["M9", 68.8, 285.8],
    ["M9", 155.2, 275.8], ["M9", 155.2, 280.8], ["M9", 155.2, 285.8],
    ["M9", 241.6, 275.8], ["M9", 241.6, 280.8], ["M9", 241.6, 285.8],
    ["M9", 328.0, 275.8], ["M9", 328.0, 280.8], ["M9", 328.0, 285.8],
    ["M9", 414.4, 275.8], ["M9", 414.4, 280.8], ["M9", 414.4, 285.8],
    ["M9", 500.8, 275.8], ["M9", 500.8, 280.8], ["M9", 500.8, 285.8],
    ["M9", 587.2, 275.8], ["M9", 587.2, 280.8], ["M9", 587.2, 285.8],
    ["M9", 673.6, 275.8], ["M9", 673.6, 280.8], ["M9", 673.6, 285.8],
    ["M9", 760.0, 275.8], ["M9", 760.0, 280.8], ["M9", 760.0, 285.8],
    ["M9", 846.4, 275.8], ["M9", 846.4, 280.8], ["M9", 846.4, 285.8],
]

# BUILT FILES
[files]
synth = "build/bfe_top/1_synth.v"
odb = "build/bfe_top/6_final.odb"
gds = "build/bfe_top/bfe_top.gds"

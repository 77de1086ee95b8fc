# Modes, scan, crossings, port budgets and power sources of the top, shared by every revision's
# configuration (signoff/bfe_top.toml and signoff/bfe_top_revb.toml).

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
# Bumps on M9 at a 43.2 um pitch, VDD and VSS alternating in a checkerboard, 140 in all. Each 16 um pad is
# centred on the M9 strap of its rail nearest to its place in the array, and feeds every strap of its rail
# that lies wholly under it (three at the 7.2 um strap pitch) at three points 6 um apart, because M9 is thin.
# 140 bumps, written by scripts/bump_sources.tcl from the floorplan
[power]
sources.VDD = [
    ["M9", 21.600, 15.600], ["M9", 21.600, 21.600], ["M9", 21.600, 27.600], ["M9", 28.800, 15.600], ["M9", 28.800, 21.600], ["M9", 28.800, 27.600], ["M9", 36.000, 15.600], ["M9", 36.000, 21.600], ["M9", 36.000, 27.600],
    ["M9", 108.000, 15.600], ["M9", 108.000, 21.600], ["M9", 108.000, 27.600], ["M9", 115.200, 15.600], ["M9", 115.200, 21.600], ["M9", 115.200, 27.600], ["M9", 122.400, 15.600], ["M9", 122.400, 21.600], ["M9", 122.400, 27.600],
    ["M9", 194.400, 15.600], ["M9", 194.400, 21.600], ["M9", 194.400, 27.600], ["M9", 201.600, 15.600], ["M9", 201.600, 21.600], ["M9", 201.600, 27.600], ["M9", 208.800, 15.600], ["M9", 208.800, 21.600], ["M9", 208.800, 27.600],
    ["M9", 280.800, 15.600], ["M9", 280.800, 21.600], ["M9", 280.800, 27.600], ["M9", 288.000, 15.600], ["M9", 288.000, 21.600], ["M9", 288.000, 27.600], ["M9", 295.200, 15.600], ["M9", 295.200, 21.600], ["M9", 295.200, 27.600],
    ["M9", 367.200, 15.600], ["M9", 367.200, 21.600], ["M9", 367.200, 27.600], ["M9", 374.400, 15.600], ["M9", 374.400, 21.600], ["M9", 374.400, 27.600], ["M9", 381.600, 15.600], ["M9", 381.600, 21.600], ["M9", 381.600, 27.600],
    ["M9", 453.600, 15.600], ["M9", 453.600, 21.600], ["M9", 453.600, 27.600], ["M9", 460.800, 15.600], ["M9", 460.800, 21.600], ["M9", 460.800, 27.600], ["M9", 468.000, 15.600], ["M9", 468.000, 21.600], ["M9", 468.000, 27.600],
    ["M9", 540.000, 15.600], ["M9", 540.000, 21.600], ["M9", 540.000, 27.600], ["M9", 547.200, 15.600], ["M9", 547.200, 21.600], ["M9", 547.200, 27.600], ["M9", 554.400, 15.600], ["M9", 554.400, 21.600], ["M9", 554.400, 27.600],
    ["M9", 626.400, 15.600], ["M9", 626.400, 21.600], ["M9", 626.400, 27.600], ["M9", 633.600, 15.600], ["M9", 633.600, 21.600], ["M9", 633.600, 27.600], ["M9", 640.800, 15.600], ["M9", 640.800, 21.600], ["M9", 640.800, 27.600],
    ["M9", 712.800, 15.600], ["M9", 712.800, 21.600], ["M9", 712.800, 27.600], ["M9", 720.000, 15.600], ["M9", 720.000, 21.600], ["M9", 720.000, 27.600], ["M9", 727.200, 15.600], ["M9", 727.200, 21.600], ["M9", 727.200, 27.600],
    ["M9", 799.200, 15.600], ["M9", 799.200, 21.600], ["M9", 799.200, 27.600], ["M9", 806.400, 15.600], ["M9", 806.400, 21.600], ["M9", 806.400, 27.600], ["M9", 813.600, 15.600], ["M9", 813.600, 21.600], ["M9", 813.600, 27.600],
    ["M9", 64.800, 58.800], ["M9", 64.800, 64.800], ["M9", 64.800, 70.800], ["M9", 72.000, 58.800], ["M9", 72.000, 64.800], ["M9", 72.000, 70.800], ["M9", 79.200, 58.800], ["M9", 79.200, 64.800], ["M9", 79.200, 70.800],
    ["M9", 151.200, 58.800], ["M9", 151.200, 64.800], ["M9", 151.200, 70.800], ["M9", 158.400, 58.800], ["M9", 158.400, 64.800], ["M9", 158.400, 70.800], ["M9", 165.600, 58.800], ["M9", 165.600, 64.800], ["M9", 165.600, 70.800],
    ["M9", 237.600, 58.800], ["M9", 237.600, 64.800], ["M9", 237.600, 70.800], ["M9", 244.800, 58.800], ["M9", 244.800, 64.800], ["M9", 244.800, 70.800], ["M9", 252.000, 58.800], ["M9", 252.000, 64.800], ["M9", 252.000, 70.800],
    ["M9", 324.000, 58.800], ["M9", 324.000, 64.800], ["M9", 324.000, 70.800], ["M9", 331.200, 58.800], ["M9", 331.200, 64.800], ["M9", 331.200, 70.800], ["M9", 338.400, 58.800], ["M9", 338.400, 64.800], ["M9", 338.400, 70.800],
    ["M9", 410.400, 58.800], ["M9", 410.400, 64.800], ["M9", 410.400, 70.800], ["M9", 417.600, 58.800], ["M9", 417.600, 64.800], ["M9", 417.600, 70.800], ["M9", 424.800, 58.800], ["M9", 424.800, 64.800], ["M9", 424.800, 70.800],
    ["M9", 496.800, 58.800], ["M9", 496.800, 64.800], ["M9", 496.800, 70.800], ["M9", 504.000, 58.800], ["M9", 504.000, 64.800], ["M9", 504.000, 70.800], ["M9", 511.200, 58.800], ["M9", 511.200, 64.800], ["M9", 511.200, 70.800],
    ["M9", 583.200, 58.800], ["M9", 583.200, 64.800], ["M9", 583.200, 70.800], ["M9", 590.400, 58.800], ["M9", 590.400, 64.800], ["M9", 590.400, 70.800], ["M9", 597.600, 58.800], ["M9", 597.600, 64.800], ["M9", 597.600, 70.800],
    ["M9", 669.600, 58.800], ["M9", 669.600, 64.800], ["M9", 669.600, 70.800], ["M9", 676.800, 58.800], ["M9", 676.800, 64.800], ["M9", 676.800, 70.800], ["M9", 684.000, 58.800], ["M9", 684.000, 64.800], ["M9", 684.000, 70.800],
    ["M9", 756.000, 58.800], ["M9", 756.000, 64.800], ["M9", 756.000, 70.800], ["M9", 763.200, 58.800], ["M9", 763.200, 64.800], ["M9", 763.200, 70.800], ["M9", 770.400, 58.800], ["M9", 770.400, 64.800], ["M9", 770.400, 70.800],
    ["M9", 842.400, 58.800], ["M9", 842.400, 64.800], ["M9", 842.400, 70.800], ["M9", 849.600, 58.800], ["M9", 849.600, 64.800], ["M9", 849.600, 70.800], ["M9", 856.800, 58.800], ["M9", 856.800, 64.800], ["M9", 856.800, 70.800],
    ["M9", 21.600, 102.000], ["M9", 21.600, 108.000], ["M9", 21.600, 114.000], ["M9", 28.800, 102.000], ["M9", 28.800, 108.000], ["M9", 28.800, 114.000], ["M9", 36.000, 102.000], ["M9", 36.000, 108.000], ["M9", 36.000, 114.000],
    ["M9", 108.000, 102.000], ["M9", 108.000, 108.000], ["M9", 108.000, 114.000], ["M9", 115.200, 102.000], ["M9", 115.200, 108.000], ["M9", 115.200, 114.000], ["M9", 122.400, 102.000], ["M9", 122.400, 108.000], ["M9", 122.400, 114.000],
    ["M9", 194.400, 102.000], ["M9", 194.400, 108.000], ["M9", 194.400, 114.000], ["M9", 201.600, 102.000], ["M9", 201.600, 108.000], ["M9", 201.600, 114.000], ["M9", 208.800, 102.000], ["M9", 208.800, 108.000], ["M9", 208.800, 114.000],
    ["M9", 280.800, 102.000], ["M9", 280.800, 108.000], ["M9", 280.800, 114.000], ["M9", 288.000, 102.000], ["M9", 288.000, 108.000], ["M9", 288.000, 114.000], ["M9", 295.200, 102.000], ["M9", 295.200, 108.000], ["M9", 295.200, 114.000],
    ["M9", 367.200, 102.000], ["M9", 367.200, 108.000], ["M9", 367.200, 114.000], ["M9", 374.400, 102.000], ["M9", 374.400, 108.000], ["M9", 374.400, 114.000], ["M9", 381.600, 102.000], ["M9", 381.600, 108.000], ["M9", 381.600, 114.000],
    ["M9", 453.600, 102.000], ["M9", 453.600, 108.000], ["M9", 453.600, 114.000], ["M9", 460.800, 102.000], ["M9", 460.800, 108.000], ["M9", 460.800, 114.000], ["M9", 468.000, 102.000], ["M9", 468.000, 108.000], ["M9", 468.000, 114.000],
    ["M9", 540.000, 102.000], ["M9", 540.000, 108.000], ["M9", 540.000, 114.000], ["M9", 547.200, 102.000], ["M9", 547.200, 108.000], ["M9", 547.200, 114.000], ["M9", 554.400, 102.000], ["M9", 554.400, 108.000], ["M9", 554.400, 114.000],
    ["M9", 626.400, 102.000], ["M9", 626.400, 108.000], ["M9", 626.400, 114.000], ["M9", 633.600, 102.000], ["M9", 633.600, 108.000], ["M9", 633.600, 114.000], ["M9", 640.800, 102.000], ["M9", 640.800, 108.000], ["M9", 640.800, 114.000],
    ["M9", 712.800, 102.000], ["M9", 712.800, 108.000], ["M9", 712.800, 114.000], ["M9", 720.000, 102.000], ["M9", 720.000, 108.000], ["M9", 720.000, 114.000], ["M9", 727.200, 102.000], ["M9", 727.200, 108.000], ["M9", 727.200, 114.000],
    ["M9", 799.200, 102.000], ["M9", 799.200, 108.000], ["M9", 799.200, 114.000], ["M9", 806.400, 102.000], ["M9", 806.400, 108.000], ["M9", 806.400, 114.000], ["M9", 813.600, 102.000], ["M9", 813.600, 108.000], ["M9", 813.600, 114.000],
    ["M9", 64.800, 145.200], ["M9", 64.800, 151.200], ["M9", 64.800, 157.200], ["M9", 72.000, 145.200], ["M9", 72.000, 151.200], ["M9", 72.000, 157.200], ["M9", 79.200, 145.200], ["M9", 79.200, 151.200], ["M9", 79.200, 157.200],
    ["M9", 151.200, 145.200], ["M9", 151.200, 151.200], ["M9", 151.200, 157.200], ["M9", 158.400, 145.200], ["M9", 158.400, 151.200], ["M9", 158.400, 157.200], ["M9", 165.600, 145.200], ["M9", 165.600, 151.200], ["M9", 165.600, 157.200],
    ["M9", 237.600, 145.200], ["M9", 237.600, 151.200], ["M9", 237.600, 157.200], ["M9", 244.800, 145.200], ["M9", 244.800, 151.200], ["M9", 244.800, 157.200], ["M9", 252.000, 145.200], ["M9", 252.000, 151.200], ["M9", 252.000, 157.200],
    ["M9", 324.000, 145.200], ["M9", 324.000, 151.200], ["M9", 324.000, 157.200], ["M9", 331.200, 145.200], ["M9", 331.200, 151.200], ["M9", 331.200, 157.200], ["M9", 338.400, 145.200], ["M9", 338.400, 151.200], ["M9", 338.400, 157.200],
    ["M9", 410.400, 145.200], ["M9", 410.400, 151.200], ["M9", 410.400, 157.200], ["M9", 417.600, 145.200], ["M9", 417.600, 151.200], ["M9", 417.600, 157.200], ["M9", 424.800, 145.200], ["M9", 424.800, 151.200], ["M9", 424.800, 157.200],
    ["M9", 496.800, 145.200], ["M9", 496.800, 151.200], ["M9", 496.800, 157.200], ["M9", 504.000, 145.200], ["M9", 504.000, 151.200], ["M9", 504.000, 157.200], ["M9", 511.200, 145.200], ["M9", 511.200, 151.200], ["M9", 511.200, 157.200],
    ["M9", 583.200, 145.200], ["M9", 583.200, 151.200], ["M9", 583.200, 157.200], ["M9", 590.400, 145.200], ["M9", 590.400, 151.200], ["M9", 590.400, 157.200], ["M9", 597.600, 145.200], ["M9", 597.600, 151.200], ["M9", 597.600, 157.200],
    ["M9", 669.600, 145.200], ["M9", 669.600, 151.200], ["M9", 669.600, 157.200], ["M9", 676.800, 145.200], ["M9", 676.800, 151.200], ["M9", 676.800, 157.200], ["M9", 684.000, 145.200], ["M9", 684.000, 151.200], ["M9", 684.000, 157.200],
    ["M9", 756.000, 145.200], ["M9", 756.000, 151.200], ["M9", 756.000, 157.200], ["M9", 763.200, 145.200], ["M9", 763.200, 151.200], ["M9", 763.200, 157.200], ["M9", 770.400, 145.200], ["M9", 770.400, 151.200], ["M9", 770.400, 157.200],
    ["M9", 842.400, 145.200], ["M9", 842.400, 151.200], ["M9", 842.400, 157.200], ["M9", 849.600, 145.200], ["M9", 849.600, 151.200], ["M9", 849.600, 157.200], ["M9", 856.800, 145.200], ["M9", 856.800, 151.200], ["M9", 856.800, 157.200],
    ["M9", 21.600, 188.400], ["M9", 21.600, 194.400], ["M9", 21.600, 200.400], ["M9", 28.800, 188.400], ["M9", 28.800, 194.400], ["M9", 28.800, 200.400], ["M9", 36.000, 188.400], ["M9", 36.000, 194.400], ["M9", 36.000, 200.400],
    ["M9", 108.000, 188.400], ["M9", 108.000, 194.400], ["M9", 108.000, 200.400], ["M9", 115.200, 188.400], ["M9", 115.200, 194.400], ["M9", 115.200, 200.400], ["M9", 122.400, 188.400], ["M9", 122.400, 194.400], ["M9", 122.400, 200.400],
    ["M9", 194.400, 188.400], ["M9", 194.400, 194.400], ["M9", 194.400, 200.400], ["M9", 201.600, 188.400], ["M9", 201.600, 194.400], ["M9", 201.600, 200.400], ["M9", 208.800, 188.400], ["M9", 208.800, 194.400], ["M9", 208.800, 200.400],
    ["M9", 280.800, 188.400], ["M9", 280.800, 194.400], ["M9", 280.800, 200.400], ["M9", 288.000, 188.400], ["M9", 288.000, 194.400], ["M9", 288.000, 200.400], ["M9", 295.200, 188.400], ["M9", 295.200, 194.400], ["M9", 295.200, 200.400],
    ["M9", 367.200, 188.400], ["M9", 367.200, 194.400], ["M9", 367.200, 200.400], ["M9", 374.400, 188.400], ["M9", 374.400, 194.400], ["M9", 374.400, 200.400], ["M9", 381.600, 188.400], ["M9", 381.600, 194.400], ["M9", 381.600, 200.400],
    ["M9", 453.600, 188.400], ["M9", 453.600, 194.400], ["M9", 453.600, 200.400], ["M9", 460.800, 188.400], ["M9", 460.800, 194.400], ["M9", 460.800, 200.400], ["M9", 468.000, 188.400], ["M9", 468.000, 194.400], ["M9", 468.000, 200.400],
    ["M9", 540.000, 188.400], ["M9", 540.000, 194.400], ["M9", 540.000, 200.400], ["M9", 547.200, 188.400], ["M9", 547.200, 194.400], ["M9", 547.200, 200.400], ["M9", 554.400, 188.400], ["M9", 554.400, 194.400], ["M9", 554.400, 200.400],
    ["M9", 626.400, 188.400], ["M9", 626.400, 194.400], ["M9", 626.400, 200.400], ["M9", 633.600, 188.400], ["M9", 633.600, 194.400], ["M9", 633.600, 200.400], ["M9", 640.800, 188.400], ["M9", 640.800, 194.400], ["M9", 640.800, 200.400],
    ["M9", 712.800, 188.400], ["M9", 712.800, 194.400], ["M9", 712.800, 200.400], ["M9", 720.000, 188.400], ["M9", 720.000, 194.400], ["M9", 720.000, 200.400], ["M9", 727.200, 188.400], ["M9", 727.200, 194.400], ["M9", 727.200, 200.400],
    ["M9", 799.200, 188.400], ["M9", 799.200, 194.400], ["M9", 799.200, 200.400], ["M9", 806.400, 188.400], ["M9", 806.400, 194.400], ["M9", 806.400, 200.400], ["M9", 813.600, 188.400], ["M9", 813.600, 194.400], ["M9", 813.600, 200.400],
    ["M9", 64.800, 231.600], ["M9", 64.800, 237.600], ["M9", 64.800, 243.600], ["M9", 72.000, 231.600], ["M9", 72.000, 237.600], ["M9", 72.000, 243.600], ["M9", 79.200, 231.600], ["M9", 79.200, 237.600], ["M9", 79.200, 243.600],
    ["M9", 151.200, 231.600], ["M9", 151.200, 237.600], ["M9", 151.200, 243.600], ["M9", 158.400, 231.600], ["M9", 158.400, 237.600], ["M9", 158.400, 243.600], ["M9", 165.600, 231.600], ["M9", 165.600, 237.600], ["M9", 165.600, 243.600],
    ["M9", 237.600, 231.600], ["M9", 237.600, 237.600], ["M9", 237.600, 243.600], ["M9", 244.800, 231.600], ["M9", 244.800, 237.600], ["M9", 244.800, 243.600], ["M9", 252.000, 231.600], ["M9", 252.000, 237.600], ["M9", 252.000, 243.600],
    ["M9", 324.000, 231.600], ["M9", 324.000, 237.600], ["M9", 324.000, 243.600], ["M9", 331.200, 231.600], ["M9", 331.200, 237.600], ["M9", 331.200, 243.600], ["M9", 338.400, 231.600], ["M9", 338.400, 237.600], ["M9", 338.400, 243.600],
    ["M9", 410.400, 231.600], ["M9", 410.400, 237.600], ["M9", 410.400, 243.600], ["M9", 417.600, 231.600], ["M9", 417.600, 237.600], ["M9", 417.600, 243.600], ["M9", 424.800, 231.600], ["M9", 424.800, 237.600], ["M9", 424.800, 243.600],
    ["M9", 496.800, 231.600], ["M9", 496.800, 237.600], ["M9", 496.800, 243.600], ["M9", 504.000, 231.600], ["M9", 504.000, 237.600], ["M9", 504.000, 243.600], ["M9", 511.200, 231.600], ["M9", 511.200, 237.600], ["M9", 511.200, 243.600],
    ["M9", 583.200, 231.600], ["M9", 583.200, 237.600], ["M9", 583.200, 243.600], ["M9", 590.400, 231.600], ["M9", 590.400, 237.600], ["M9", 590.400, 243.600], ["M9", 597.600, 231.600], ["M9", 597.600, 237.600], ["M9", 597.600, 243.600],
    ["M9", 669.600, 231.600], ["M9", 669.600, 237.600], ["M9", 669.600, 243.600], ["M9", 676.800, 231.600], ["M9", 676.800, 237.600], ["M9", 676.800, 243.600], ["M9", 684.000, 231.600], ["M9", 684.000, 237.600], ["M9", 684.000, 243.600],
    ["M9", 756.000, 231.600], ["M9", 756.000, 237.600], ["M9", 756.000, 243.600], ["M9", 763.200, 231.600], ["M9", 763.200, 237.600], ["M9", 763.200, 243.600], ["M9", 770.400, 231.600], ["M9", 770.400, 237.600], ["M9", 770.400, 243.600],
    ["M9", 842.400, 231.600], ["M9", 842.400, 237.600], ["M9", 842.400, 243.600], ["M9", 849.600, 231.600], ["M9", 849.600, 237.600], ["M9", 849.600, 243.600], ["M9", 856.800, 231.600], ["M9", 856.800, 237.600], ["M9", 856.800, 243.600],
    ["M9", 21.600, 274.800], ["M9", 21.600, 280.800], ["M9", 21.600, 286.800], ["M9", 28.800, 274.800], ["M9", 28.800, 280.800], ["M9", 28.800, 286.800], ["M9", 36.000, 274.800], ["M9", 36.000, 280.800], ["M9", 36.000, 286.800],
    ["M9", 108.000, 274.800], ["M9", 108.000, 280.800], ["M9", 108.000, 286.800], ["M9", 115.200, 274.800], ["M9", 115.200, 280.800], ["M9", 115.200, 286.800], ["M9", 122.400, 274.800], ["M9", 122.400, 280.800], ["M9", 122.400, 286.800],
    ["M9", 194.400, 274.800], ["M9", 194.400, 280.800], ["M9", 194.400, 286.800], ["M9", 201.600, 274.800], ["M9", 201.600, 280.800], ["M9", 201.600, 286.800], ["M9", 208.800, 274.800], ["M9", 208.800, 280.800], ["M9", 208.800, 286.800],
    ["M9", 280.800, 274.800], ["M9", 280.800, 280.800], ["M9", 280.800, 286.800], ["M9", 288.000, 274.800], ["M9", 288.000, 280.800], ["M9", 288.000, 286.800], ["M9", 295.200, 274.800], ["M9", 295.200, 280.800], ["M9", 295.200, 286.800],
    ["M9", 367.200, 274.800], ["M9", 367.200, 280.800], ["M9", 367.200, 286.800], ["M9", 374.400, 274.800], ["M9", 374.400, 280.800], ["M9", 374.400, 286.800], ["M9", 381.600, 274.800], ["M9", 381.600, 280.800], ["M9", 381.600, 286.800],
    ["M9", 453.600, 274.800], ["M9", 453.600, 280.800], ["M9", 453.600, 286.800], ["M9", 460.800, 274.800], ["M9", 460.800, 280.800], ["M9", 460.800, 286.800], ["M9", 468.000, 274.800], ["M9", 468.000, 280.800], ["M9", 468.000, 286.800],
    ["M9", 540.000, 274.800], ["M9", 540.000, 280.800], ["M9", 540.000, 286.800], ["M9", 547.200, 274.800], ["M9", 547.200, 280.800], ["M9", 547.200, 286.800], ["M9", 554.400, 274.800], ["M9", 554.400, 280.800], ["M9", 554.400, 286.800],
    ["M9", 626.400, 274.800], ["M9", 626.400, 280.800], ["M9", 626.400, 286.800], ["M9", 633.600, 274.800], ["M9", 633.600, 280.800], ["M9", 633.600, 286.800], ["M9", 640.800, 274.800], ["M9", 640.800, 280.800], ["M9", 640.800, 286.800],
    ["M9", 712.800, 274.800], ["M9", 712.800, 280.800], ["M9", 712.800, 286.800], ["M9", 720.000, 274.800], ["M9", 720.000, 280.800], ["M9", 720.000, 286.800], ["M9", 727.200, 274.800], ["M9", 727.200, 280.800], ["M9", 727.200, 286.800],
    ["M9", 799.200, 274.800], ["M9", 799.200, 280.800], ["M9", 799.200, 286.800], ["M9", 806.400, 274.800], ["M9", 806.400, 280.800], ["M9", 806.400, 286.800], ["M9", 813.600, 274.800], ["M9", 813.600, 280.800], ["M9", 813.600, 286.800],
]
sources.VSS = [
    ["M9", 61.600, 15.600], ["M9", 61.600, 21.600], ["M9", 61.600, 27.600], ["M9", 68.800, 15.600], ["M9", 68.800, 21.600], ["M9", 68.800, 27.600], ["M9", 76.000, 15.600], ["M9", 76.000, 21.600], ["M9", 76.000, 27.600],
    ["M9", 148.000, 15.600], ["M9", 148.000, 21.600], ["M9", 148.000, 27.600], ["M9", 155.200, 15.600], ["M9", 155.200, 21.600], ["M9", 155.200, 27.600], ["M9", 162.400, 15.600], ["M9", 162.400, 21.600], ["M9", 162.400, 27.600],
    ["M9", 234.400, 15.600], ["M9", 234.400, 21.600], ["M9", 234.400, 27.600], ["M9", 241.600, 15.600], ["M9", 241.600, 21.600], ["M9", 241.600, 27.600], ["M9", 248.800, 15.600], ["M9", 248.800, 21.600], ["M9", 248.800, 27.600],
    ["M9", 320.800, 15.600], ["M9", 320.800, 21.600], ["M9", 320.800, 27.600], ["M9", 328.000, 15.600], ["M9", 328.000, 21.600], ["M9", 328.000, 27.600], ["M9", 335.200, 15.600], ["M9", 335.200, 21.600], ["M9", 335.200, 27.600],
    ["M9", 407.200, 15.600], ["M9", 407.200, 21.600], ["M9", 407.200, 27.600], ["M9", 414.400, 15.600], ["M9", 414.400, 21.600], ["M9", 414.400, 27.600], ["M9", 421.600, 15.600], ["M9", 421.600, 21.600], ["M9", 421.600, 27.600],
    ["M9", 493.600, 15.600], ["M9", 493.600, 21.600], ["M9", 493.600, 27.600], ["M9", 500.800, 15.600], ["M9", 500.800, 21.600], ["M9", 500.800, 27.600], ["M9", 508.000, 15.600], ["M9", 508.000, 21.600], ["M9", 508.000, 27.600],
    ["M9", 580.000, 15.600], ["M9", 580.000, 21.600], ["M9", 580.000, 27.600], ["M9", 587.200, 15.600], ["M9", 587.200, 21.600], ["M9", 587.200, 27.600], ["M9", 594.400, 15.600], ["M9", 594.400, 21.600], ["M9", 594.400, 27.600],
    ["M9", 666.400, 15.600], ["M9", 666.400, 21.600], ["M9", 666.400, 27.600], ["M9", 673.600, 15.600], ["M9", 673.600, 21.600], ["M9", 673.600, 27.600], ["M9", 680.800, 15.600], ["M9", 680.800, 21.600], ["M9", 680.800, 27.600],
    ["M9", 752.800, 15.600], ["M9", 752.800, 21.600], ["M9", 752.800, 27.600], ["M9", 760.000, 15.600], ["M9", 760.000, 21.600], ["M9", 760.000, 27.600], ["M9", 767.200, 15.600], ["M9", 767.200, 21.600], ["M9", 767.200, 27.600],
    ["M9", 839.200, 15.600], ["M9", 839.200, 21.600], ["M9", 839.200, 27.600], ["M9", 846.400, 15.600], ["M9", 846.400, 21.600], ["M9", 846.400, 27.600], ["M9", 853.600, 15.600], ["M9", 853.600, 21.600], ["M9", 853.600, 27.600],
    ["M9", 18.400, 58.800], ["M9", 18.400, 64.800], ["M9", 18.400, 70.800], ["M9", 25.600, 58.800], ["M9", 25.600, 64.800], ["M9", 25.600, 70.800], ["M9", 32.800, 58.800], ["M9", 32.800, 64.800], ["M9", 32.800, 70.800],
    ["M9", 104.800, 58.800], ["M9", 104.800, 64.800], ["M9", 104.800, 70.800], ["M9", 112.000, 58.800], ["M9", 112.000, 64.800], ["M9", 112.000, 70.800], ["M9", 119.200, 58.800], ["M9", 119.200, 64.800], ["M9", 119.200, 70.800],
    ["M9", 191.200, 58.800], ["M9", 191.200, 64.800], ["M9", 191.200, 70.800], ["M9", 198.400, 58.800], ["M9", 198.400, 64.800], ["M9", 198.400, 70.800], ["M9", 205.600, 58.800], ["M9", 205.600, 64.800], ["M9", 205.600, 70.800],
    ["M9", 277.600, 58.800], ["M9", 277.600, 64.800], ["M9", 277.600, 70.800], ["M9", 284.800, 58.800], ["M9", 284.800, 64.800], ["M9", 284.800, 70.800], ["M9", 292.000, 58.800], ["M9", 292.000, 64.800], ["M9", 292.000, 70.800],
    ["M9", 364.000, 58.800], ["M9", 364.000, 64.800], ["M9", 364.000, 70.800], ["M9", 371.200, 58.800], ["M9", 371.200, 64.800], ["M9", 371.200, 70.800], ["M9", 378.400, 58.800], ["M9", 378.400, 64.800], ["M9", 378.400, 70.800],
    ["M9", 450.400, 58.800], ["M9", 450.400, 64.800], ["M9", 450.400, 70.800], ["M9", 457.600, 58.800], ["M9", 457.600, 64.800], ["M9", 457.600, 70.800], ["M9", 464.800, 58.800], ["M9", 464.800, 64.800], ["M9", 464.800, 70.800],
    ["M9", 536.800, 58.800], ["M9", 536.800, 64.800], ["M9", 536.800, 70.800], ["M9", 544.000, 58.800], ["M9", 544.000, 64.800], ["M9", 544.000, 70.800], ["M9", 551.200, 58.800], ["M9", 551.200, 64.800], ["M9", 551.200, 70.800],
    ["M9", 623.200, 58.800], ["M9", 623.200, 64.800], ["M9", 623.200, 70.800], ["M9", 630.400, 58.800], ["M9", 630.400, 64.800], ["M9", 630.400, 70.800], ["M9", 637.600, 58.800], ["M9", 637.600, 64.800], ["M9", 637.600, 70.800],
    ["M9", 709.600, 58.800], ["M9", 709.600, 64.800], ["M9", 709.600, 70.800], ["M9", 716.800, 58.800], ["M9", 716.800, 64.800], ["M9", 716.800, 70.800], ["M9", 724.000, 58.800], ["M9", 724.000, 64.800], ["M9", 724.000, 70.800],
    ["M9", 796.000, 58.800], ["M9", 796.000, 64.800], ["M9", 796.000, 70.800], ["M9", 803.200, 58.800], ["M9", 803.200, 64.800], ["M9", 803.200, 70.800], ["M9", 810.400, 58.800], ["M9", 810.400, 64.800], ["M9", 810.400, 70.800],
    ["M9", 61.600, 102.000], ["M9", 61.600, 108.000], ["M9", 61.600, 114.000], ["M9", 68.800, 102.000], ["M9", 68.800, 108.000], ["M9", 68.800, 114.000], ["M9", 76.000, 102.000], ["M9", 76.000, 108.000], ["M9", 76.000, 114.000],
    ["M9", 148.000, 102.000], ["M9", 148.000, 108.000], ["M9", 148.000, 114.000], ["M9", 155.200, 102.000], ["M9", 155.200, 108.000], ["M9", 155.200, 114.000], ["M9", 162.400, 102.000], ["M9", 162.400, 108.000], ["M9", 162.400, 114.000],
    ["M9", 234.400, 102.000], ["M9", 234.400, 108.000], ["M9", 234.400, 114.000], ["M9", 241.600, 102.000], ["M9", 241.600, 108.000], ["M9", 241.600, 114.000], ["M9", 248.800, 102.000], ["M9", 248.800, 108.000], ["M9", 248.800, 114.000],
    ["M9", 320.800, 102.000], ["M9", 320.800, 108.000], ["M9", 320.800, 114.000], ["M9", 328.000, 102.000], ["M9", 328.000, 108.000], ["M9", 328.000, 114.000], ["M9", 335.200, 102.000], ["M9", 335.200, 108.000], ["M9", 335.200, 114.000],
    ["M9", 407.200, 102.000], ["M9", 407.200, 108.000], ["M9", 407.200, 114.000], ["M9", 414.400, 102.000], ["M9", 414.400, 108.000], ["M9", 414.400, 114.000], ["M9", 421.600, 102.000], ["M9", 421.600, 108.000], ["M9", 421.600, 114.000],
    ["M9", 493.600, 102.000], ["M9", 493.600, 108.000], ["M9", 493.600, 114.000], ["M9", 500.800, 102.000], ["M9", 500.800, 108.000], ["M9", 500.800, 114.000], ["M9", 508.000, 102.000], ["M9", 508.000, 108.000], ["M9", 508.000, 114.000],
    ["M9", 580.000, 102.000], ["M9", 580.000, 108.000], ["M9", 580.000, 114.000], ["M9", 587.200, 102.000], ["M9", 587.200, 108.000], ["M9", 587.200, 114.000], ["M9", 594.400, 102.000], ["M9", 594.400, 108.000], ["M9", 594.400, 114.000],
    ["M9", 666.400, 102.000], ["M9", 666.400, 108.000], ["M9", 666.400, 114.000], ["M9", 673.600, 102.000], ["M9", 673.600, 108.000], ["M9", 673.600, 114.000], ["M9", 680.800, 102.000], ["M9", 680.800, 108.000], ["M9", 680.800, 114.000],
    ["M9", 752.800, 102.000], ["M9", 752.800, 108.000], ["M9", 752.800, 114.000], ["M9", 760.000, 102.000], ["M9", 760.000, 108.000], ["M9", 760.000, 114.000], ["M9", 767.200, 102.000], ["M9", 767.200, 108.000], ["M9", 767.200, 114.000],
    ["M9", 839.200, 102.000], ["M9", 839.200, 108.000], ["M9", 839.200, 114.000], ["M9", 846.400, 102.000], ["M9", 846.400, 108.000], ["M9", 846.400, 114.000], ["M9", 853.600, 102.000], ["M9", 853.600, 108.000], ["M9", 853.600, 114.000],
    ["M9", 18.400, 145.200], ["M9", 18.400, 151.200], ["M9", 18.400, 157.200], ["M9", 25.600, 145.200], ["M9", 25.600, 151.200], ["M9", 25.600, 157.200], ["M9", 32.800, 145.200], ["M9", 32.800, 151.200], ["M9", 32.800, 157.200],
    ["M9", 104.800, 145.200], ["M9", 104.800, 151.200], ["M9", 104.800, 157.200], ["M9", 112.000, 145.200], ["M9", 112.000, 151.200], ["M9", 112.000, 157.200], ["M9", 119.200, 145.200], ["M9", 119.200, 151.200], ["M9", 119.200, 157.200],
    ["M9", 191.200, 145.200], ["M9", 191.200, 151.200], ["M9", 191.200, 157.200], ["M9", 198.400, 145.200], ["M9", 198.400, 151.200], ["M9", 198.400, 157.200], ["M9", 205.600, 145.200], ["M9", 205.600, 151.200], ["M9", 205.600, 157.200],
    ["M9", 277.600, 145.200], ["M9", 277.600, 151.200], ["M9", 277.600, 157.200], ["M9", 284.800, 145.200], ["M9", 284.800, 151.200], ["M9", 284.800, 157.200], ["M9", 292.000, 145.200], ["M9", 292.000, 151.200], ["M9", 292.000, 157.200],
    ["M9", 364.000, 145.200], ["M9", 364.000, 151.200], ["M9", 364.000, 157.200], ["M9", 371.200, 145.200], ["M9", 371.200, 151.200], ["M9", 371.200, 157.200], ["M9", 378.400, 145.200], ["M9", 378.400, 151.200], ["M9", 378.400, 157.200],
    ["M9", 450.400, 145.200], ["M9", 450.400, 151.200], ["M9", 450.400, 157.200], ["M9", 457.600, 145.200], ["M9", 457.600, 151.200], ["M9", 457.600, 157.200], ["M9", 464.800, 145.200], ["M9", 464.800, 151.200], ["M9", 464.800, 157.200],
    ["M9", 536.800, 145.200], ["M9", 536.800, 151.200], ["M9", 536.800, 157.200], ["M9", 544.000, 145.200], ["M9", 544.000, 151.200], ["M9", 544.000, 157.200], ["M9", 551.200, 145.200], ["M9", 551.200, 151.200], ["M9", 551.200, 157.200],
    ["M9", 623.200, 145.200], ["M9", 623.200, 151.200], ["M9", 623.200, 157.200], ["M9", 630.400, 145.200], ["M9", 630.400, 151.200], ["M9", 630.400, 157.200], ["M9", 637.600, 145.200], ["M9", 637.600, 151.200], ["M9", 637.600, 157.200],
    ["M9", 709.600, 145.200], ["M9", 709.600, 151.200], ["M9", 709.600, 157.200], ["M9", 716.800, 145.200], ["M9", 716.800, 151.200], ["M9", 716.800, 157.200], ["M9", 724.000, 145.200], ["M9", 724.000, 151.200], ["M9", 724.000, 157.200],
    ["M9", 796.000, 145.200], ["M9", 796.000, 151.200], ["M9", 796.000, 157.200], ["M9", 803.200, 145.200], ["M9", 803.200, 151.200], ["M9", 803.200, 157.200], ["M9", 810.400, 145.200], ["M9", 810.400, 151.200], ["M9", 810.400, 157.200],
    ["M9", 61.600, 188.400], ["M9", 61.600, 194.400], ["M9", 61.600, 200.400], ["M9", 68.800, 188.400], ["M9", 68.800, 194.400], ["M9", 68.800, 200.400], ["M9", 76.000, 188.400], ["M9", 76.000, 194.400], ["M9", 76.000, 200.400],
    ["M9", 148.000, 188.400], ["M9", 148.000, 194.400], ["M9", 148.000, 200.400], ["M9", 155.200, 188.400], ["M9", 155.200, 194.400], ["M9", 155.200, 200.400], ["M9", 162.400, 188.400], ["M9", 162.400, 194.400], ["M9", 162.400, 200.400],
    ["M9", 234.400, 188.400], ["M9", 234.400, 194.400], ["M9", 234.400, 200.400], ["M9", 241.600, 188.400], ["M9", 241.600, 194.400], ["M9", 241.600, 200.400], ["M9", 248.800, 188.400], ["M9", 248.800, 194.400], ["M9", 248.800, 200.400],
    ["M9", 320.800, 188.400], ["M9", 320.800, 194.400], ["M9", 320.800, 200.400], ["M9", 328.000, 188.400], ["M9", 328.000, 194.400], ["M9", 328.000, 200.400], ["M9", 335.200, 188.400], ["M9", 335.200, 194.400], ["M9", 335.200, 200.400],
    ["M9", 407.200, 188.400], ["M9", 407.200, 194.400], ["M9", 407.200, 200.400], ["M9", 414.400, 188.400], ["M9", 414.400, 194.400], ["M9", 414.400, 200.400], ["M9", 421.600, 188.400], ["M9", 421.600, 194.400], ["M9", 421.600, 200.400],
    ["M9", 493.600, 188.400], ["M9", 493.600, 194.400], ["M9", 493.600, 200.400], ["M9", 500.800, 188.400], ["M9", 500.800, 194.400], ["M9", 500.800, 200.400], ["M9", 508.000, 188.400], ["M9", 508.000, 194.400], ["M9", 508.000, 200.400],
    ["M9", 580.000, 188.400], ["M9", 580.000, 194.400], ["M9", 580.000, 200.400], ["M9", 587.200, 188.400], ["M9", 587.200, 194.400], ["M9", 587.200, 200.400], ["M9", 594.400, 188.400], ["M9", 594.400, 194.400], ["M9", 594.400, 200.400],
    ["M9", 666.400, 188.400], ["M9", 666.400, 194.400], ["M9", 666.400, 200.400], ["M9", 673.600, 188.400], ["M9", 673.600, 194.400], ["M9", 673.600, 200.400], ["M9", 680.800, 188.400], ["M9", 680.800, 194.400], ["M9", 680.800, 200.400],
    ["M9", 752.800, 188.400], ["M9", 752.800, 194.400], ["M9", 752.800, 200.400], ["M9", 760.000, 188.400], ["M9", 760.000, 194.400], ["M9", 760.000, 200.400], ["M9", 767.200, 188.400], ["M9", 767.200, 194.400], ["M9", 767.200, 200.400],
    ["M9", 839.200, 188.400], ["M9", 839.200, 194.400], ["M9", 839.200, 200.400], ["M9", 846.400, 188.400], ["M9", 846.400, 194.400], ["M9", 846.400, 200.400], ["M9", 853.600, 188.400], ["M9", 853.600, 194.400], ["M9", 853.600, 200.400],
    ["M9", 18.400, 231.600], ["M9", 18.400, 237.600], ["M9", 18.400, 243.600], ["M9", 25.600, 231.600], ["M9", 25.600, 237.600], ["M9", 25.600, 243.600], ["M9", 32.800, 231.600], ["M9", 32.800, 237.600], ["M9", 32.800, 243.600],
    ["M9", 104.800, 231.600], ["M9", 104.800, 237.600], ["M9", 104.800, 243.600], ["M9", 112.000, 231.600], ["M9", 112.000, 237.600], ["M9", 112.000, 243.600], ["M9", 119.200, 231.600], ["M9", 119.200, 237.600], ["M9", 119.200, 243.600],
    ["M9", 191.200, 231.600], ["M9", 191.200, 237.600], ["M9", 191.200, 243.600], ["M9", 198.400, 231.600], ["M9", 198.400, 237.600], ["M9", 198.400, 243.600], ["M9", 205.600, 231.600], ["M9", 205.600, 237.600], ["M9", 205.600, 243.600],
    ["M9", 277.600, 231.600], ["M9", 277.600, 237.600], ["M9", 277.600, 243.600], ["M9", 284.800, 231.600], ["M9", 284.800, 237.600], ["M9", 284.800, 243.600], ["M9", 292.000, 231.600], ["M9", 292.000, 237.600], ["M9", 292.000, 243.600],
    ["M9", 364.000, 231.600], ["M9", 364.000, 237.600], ["M9", 364.000, 243.600], ["M9", 371.200, 231.600], ["M9", 371.200, 237.600], ["M9", 371.200, 243.600], ["M9", 378.400, 231.600], ["M9", 378.400, 237.600], ["M9", 378.400, 243.600],
    ["M9", 450.400, 231.600], ["M9", 450.400, 237.600], ["M9", 450.400, 243.600], ["M9", 457.600, 231.600], ["M9", 457.600, 237.600], ["M9", 457.600, 243.600], ["M9", 464.800, 231.600], ["M9", 464.800, 237.600], ["M9", 464.800, 243.600],
    ["M9", 536.800, 231.600], ["M9", 536.800, 237.600], ["M9", 536.800, 243.600], ["M9", 544.000, 231.600], ["M9", 544.000, 237.600], ["M9", 544.000, 243.600], ["M9", 551.200, 231.600], ["M9", 551.200, 237.600], ["M9", 551.200, 243.600],
    ["M9", 623.200, 231.600], ["M9", 623.200, 237.600], ["M9", 623.200, 243.600], ["M9", 630.400, 231.600], ["M9", 630.400, 237.600], ["M9", 630.400, 243.600], ["M9", 637.600, 231.600], ["M9", 637.600, 237.600], ["M9", 637.600, 243.600],
    ["M9", 709.600, 231.600], ["M9", 709.600, 237.600], ["M9", 709.600, 243.600], ["M9", 716.800, 231.600], ["M9", 716.800, 237.600], ["M9", 716.800, 243.600], ["M9", 724.000, 231.600], ["M9", 724.000, 237.600], ["M9", 724.000, 243.600],
    ["M9", 796.000, 231.600], ["M9", 796.000, 237.600], ["M9", 796.000, 243.600], ["M9", 803.200, 231.600], ["M9", 803.200, 237.600], ["M9", 803.200, 243.600], ["M9", 810.400, 231.600], ["M9", 810.400, 237.600], ["M9", 810.400, 243.600],
    ["M9", 61.600, 274.800], ["M9", 61.600, 280.800], ["M9", 61.600, 286.800], ["M9", 68.800, 274.800], ["M9", 68.800, 280.800], ["M9", 68.800, 286.800], ["M9", 76.000, 274.800], ["M9", 76.000, 280.800], ["M9", 76.000, 286.800],
    ["M9", 148.000, 274.800], ["M9", 148.000, 280.800], ["M9", 148.000, 286.800], ["M9", 155.200, 274.800], ["M9", 155.200, 280.800], ["M9", 155.200, 286.800], ["M9", 162.400, 274.800], ["M9", 162.400, 280.800], ["M9", 162.400, 286.800],
    ["M9", 234.400, 274.800], ["M9", 234.400, 280.800], ["M9", 234.400, 286.800], ["M9", 241.600, 274.800], ["M9", 241.600, 280.800], ["M9", 241.600, 286.800], ["M9", 248.800, 274.800], ["M9", 248.800, 280.800], ["M9", 248.800, 286.800],
    ["M9", 320.800, 274.800], ["M9", 320.800, 280.800], ["M9", 320.800, 286.800], ["M9", 328.000, 274.800], ["M9", 328.000, 280.800], ["M9", 328.000, 286.800], ["M9", 335.200, 274.800], ["M9", 335.200, 280.800], ["M9", 335.200, 286.800],
    ["M9", 407.200, 274.800], ["M9", 407.200, 280.800], ["M9", 407.200, 286.800], ["M9", 414.400, 274.800], ["M9", 414.400, 280.800], ["M9", 414.400, 286.800], ["M9", 421.600, 274.800], ["M9", 421.600, 280.800], ["M9", 421.600, 286.800],
    ["M9", 493.600, 274.800], ["M9", 493.600, 280.800], ["M9", 493.600, 286.800], ["M9", 500.800, 274.800], ["M9", 500.800, 280.800], ["M9", 500.800, 286.800], ["M9", 508.000, 274.800], ["M9", 508.000, 280.800], ["M9", 508.000, 286.800],
    ["M9", 580.000, 274.800], ["M9", 580.000, 280.800], ["M9", 580.000, 286.800], ["M9", 587.200, 274.800], ["M9", 587.200, 280.800], ["M9", 587.200, 286.800], ["M9", 594.400, 274.800], ["M9", 594.400, 280.800], ["M9", 594.400, 286.800],
    ["M9", 666.400, 274.800], ["M9", 666.400, 280.800], ["M9", 666.400, 286.800], ["M9", 673.600, 274.800], ["M9", 673.600, 280.800], ["M9", 673.600, 286.800], ["M9", 680.800, 274.800], ["M9", 680.800, 280.800], ["M9", 680.800, 286.800],
    ["M9", 752.800, 274.800], ["M9", 752.800, 280.800], ["M9", 752.800, 286.800], ["M9", 760.000, 274.800], ["M9", 760.000, 280.800], ["M9", 760.000, 286.800], ["M9", 767.200, 274.800], ["M9", 767.200, 280.800], ["M9", 767.200, 286.800],
    ["M9", 839.200, 274.800], ["M9", 839.200, 280.800], ["M9", 839.200, 286.800], ["M9", 846.400, 274.800], ["M9", 846.400, 280.800], ["M9", 846.400, 286.800], ["M9", 853.600, 274.800], ["M9", 853.600, 280.800], ["M9", 853.600, 286.800],
]

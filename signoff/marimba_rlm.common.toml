# Release 1.1's sign-off settings that its ECO configurations share: modes,
# corners, macros, port budgets, scan and power. Each configuration that
# includes this file names its own design, files, crossings and rebuilt
# views.
include = "signoff/marimba_rlm.limits.toml"

[vars]
window = "search"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# PORTS IN SHIFT
# The functional ports keep their budgets in shift, where smp_clk and fab_clk
# run as in functional operation.
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["shift"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["smp_rf_on"]
modes = ["shift"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["fab_in_data*", "fab_in_valid", "fab_out_ready"]
modes = ["shift"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["fab_out_data*", "fab_out_valid", "fab_in_ready"]
modes = ["shift"]
output_ns = [0.0, 1.3]

# SCAN PORTS
# Chain 8 shifts on smp_clk and chain 9 on fab_clk in both modes. Chains 0 to
# 7 run on core_clk in func and on scan_clk in shift.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
# The DFE abuts the east edge. The north edge starts the modem's repeaters.
[[timing.port]]
name = ["smp_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CONSTANT OUTPUTS
# AI and AQ stay within 256 x 2 x 128 x 128 = 2^23 in magnitude, so each square
# of their top bits is at most 2^26 and the peak metric at most 2^28. Bits 61
# and 62 of report word 1 are therefore 0, as they are in every other word.
[[allow]]
what = "constant_output"
names = ["fab_out_data[61]", "fab_out_data[62]"]
reason = "the peak metric in bits 63:32 of report word 1 never exceeds 2^28, and no other report word uses bits 62:61"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and stitched by location after global placement"

# POWER
# The workload run prints two windows: one search, in which the ring macros
# are clocked every cycle, and the FFT and link quality of the four symbols,
# in which the FFT banks are clocked too. The search window is signed off;
# the symbol window runs with -D window=symbols.
[power]
mode = "func"
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# Feed points under the modem's bumps, 50 um apart for each rail. Generated
# by scripts/bump_sources.tcl from the power grid database.
sources.VDD = [
  ["M9", 25.76, 17.00], ["M9", 25.76, 25.00], ["M9", 25.76, 33.00], ["M9", 17.12, 17.00], ["M9", 17.12, 25.00], ["M9", 17.12, 33.00],
  ["M9", 77.60, 17.00], ["M9", 77.60, 25.00], ["M9", 77.60, 33.00], ["M9", 68.96, 17.00], ["M9", 68.96, 25.00], ["M9", 68.96, 33.00],
  ["M9", 129.44, 17.00], ["M9", 129.44, 25.00], ["M9", 129.44, 33.00], ["M9", 120.80, 17.00], ["M9", 120.80, 25.00], ["M9", 120.80, 33.00],
  ["M9", 181.28, 17.00], ["M9", 181.28, 25.00], ["M9", 181.28, 33.00], ["M9", 172.64, 17.00], ["M9", 172.64, 25.00], ["M9", 172.64, 33.00],
  ["M9", 224.48, 17.00], ["M9", 224.48, 25.00], ["M9", 224.48, 33.00],
  ["M9", 25.76, 67.00], ["M9", 25.76, 75.00], ["M9", 25.76, 83.00], ["M9", 17.12, 67.00], ["M9", 17.12, 75.00], ["M9", 17.12, 83.00],
  ["M9", 77.60, 67.00], ["M9", 77.60, 75.00], ["M9", 77.60, 83.00], ["M9", 68.96, 67.00], ["M9", 68.96, 75.00], ["M9", 68.96, 83.00],
  ["M9", 129.44, 67.00], ["M9", 129.44, 75.00], ["M9", 129.44, 83.00], ["M9", 120.80, 67.00], ["M9", 120.80, 75.00], ["M9", 120.80, 83.00],
  ["M9", 181.28, 67.00], ["M9", 181.28, 75.00], ["M9", 181.28, 83.00], ["M9", 172.64, 67.00], ["M9", 172.64, 75.00], ["M9", 172.64, 83.00],
  ["M9", 224.48, 67.00], ["M9", 224.48, 75.00], ["M9", 224.48, 83.00],
  ["M9", 25.76, 117.00], ["M9", 25.76, 125.00], ["M9", 25.76, 133.00], ["M9", 17.12, 117.00], ["M9", 17.12, 125.00], ["M9", 17.12, 133.00],
  ["M9", 77.60, 117.00], ["M9", 77.60, 125.00], ["M9", 77.60, 133.00], ["M9", 68.96, 117.00], ["M9", 68.96, 125.00], ["M9", 68.96, 133.00],
  ["M9", 129.44, 117.00], ["M9", 129.44, 125.00], ["M9", 129.44, 133.00], ["M9", 120.80, 117.00], ["M9", 120.80, 125.00], ["M9", 120.80, 133.00],
  ["M9", 181.28, 117.00], ["M9", 181.28, 125.00], ["M9", 181.28, 133.00], ["M9", 172.64, 117.00], ["M9", 172.64, 125.00], ["M9", 172.64, 133.00],
  ["M9", 224.48, 117.00], ["M9", 224.48, 125.00], ["M9", 224.48, 133.00],
]
sources.VSS = [
  ["M9", 56.00, 42.00], ["M9", 56.00, 50.00], ["M9", 56.00, 58.00], ["M9", 47.36, 42.00], ["M9", 47.36, 50.00], ["M9", 47.36, 58.00],
  ["M9", 107.84, 42.00], ["M9", 107.84, 50.00], ["M9", 107.84, 58.00], ["M9", 99.20, 42.00], ["M9", 99.20, 50.00], ["M9", 99.20, 58.00],
  ["M9", 151.04, 42.00], ["M9", 151.04, 50.00], ["M9", 151.04, 58.00], ["M9", 142.40, 42.00], ["M9", 142.40, 50.00], ["M9", 142.40, 58.00],
  ["M9", 202.88, 42.00], ["M9", 202.88, 50.00], ["M9", 202.88, 58.00], ["M9", 194.24, 42.00], ["M9", 194.24, 50.00], ["M9", 194.24, 58.00],
  ["M9", 56.00, 92.00], ["M9", 56.00, 100.00], ["M9", 56.00, 108.00], ["M9", 47.36, 92.00], ["M9", 47.36, 100.00], ["M9", 47.36, 108.00],
  ["M9", 107.84, 92.00], ["M9", 107.84, 100.00], ["M9", 107.84, 108.00], ["M9", 99.20, 92.00], ["M9", 99.20, 100.00], ["M9", 99.20, 108.00],
  ["M9", 151.04, 92.00], ["M9", 151.04, 100.00], ["M9", 151.04, 108.00], ["M9", 142.40, 92.00], ["M9", 142.40, 100.00], ["M9", 142.40, 108.00],
  ["M9", 202.88, 92.00], ["M9", 202.88, 100.00], ["M9", 202.88, 108.00], ["M9", 194.24, 92.00], ["M9", 194.24, 100.00], ["M9", 194.24, 108.00],
  ["M9", 56.00, 142.00], ["M9", 56.00, 150.00], ["M9", 56.00, 151.34], ["M9", 47.36, 142.00], ["M9", 47.36, 150.00], ["M9", 47.36, 151.34],
  ["M9", 107.84, 142.00], ["M9", 107.84, 150.00], ["M9", 107.84, 151.34], ["M9", 99.20, 142.00], ["M9", 99.20, 150.00], ["M9", 99.20, 151.34],
  ["M9", 151.04, 142.00], ["M9", 151.04, 150.00], ["M9", 151.04, 151.34], ["M9", 142.40, 142.00], ["M9", 142.40, 150.00], ["M9", 142.40, 151.34],
  ["M9", 202.88, 142.00], ["M9", 202.88, 150.00], ["M9", 202.88, 151.34], ["M9", 194.24, 142.00], ["M9", 194.24, 150.00], ["M9", 194.24, 151.34],
]

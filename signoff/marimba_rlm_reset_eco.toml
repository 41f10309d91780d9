include = "signoff/marimba_rlm.limits.toml"
design = "build/eco_design.json"

# The design and the bench are the patched copies that make eco-sources
# writes. The layout ECO adds [files] and [frozen].

# PULSE RUNS
# The bench holds twelve runs at most, so the core_rst_n pulse runs of the ECO
# stand in a second bench list of the same testbench.
[[extra_bench]]
top = "marimba_rlm_tb"
files = ["build/eco_tb/*.sv"]
plusargs = [
  "+test=reset_pulse_packet",
  "+test=reset_pulse_report",
  "+test=reset_pulse_band",
  "+test=reset_pulse_queue",
  "+test=reset_pulse_lengths",
]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and stitched by location after global placement"

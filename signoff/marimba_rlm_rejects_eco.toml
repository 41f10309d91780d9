# REJECTED-PACKET COUNT ECO
# The metal-only ECO on release 1.3's routed database. The variant runs=extra
# takes its design file from the second include, whose bench list is the
# pulse runs and the new count's runs, so that gatesim runs them on both
# netlists (make eco-gatesim-runs). The default variant reads the patched
# copies' design file.
include = ["signoff/marimba_rlm.common.toml", "signoff/marimba_rlm_rejects_eco.runs_$runs.toml"]

[vars]
runs = "eco"

[files]
synth = "build/eco_synth/marimba_rlm.v"
odb = "build/eco_rejects/marimba_rlm.odb"
gds = "build/eco_rejects/marimba_rlm.gds"

# CROSSINGS
# The crossing from core_rst_n into core_open comes ahead of the general reset
# entry. Its reason's condition on D is proved on the final netlist by make
# core-open. The synchronizer's two stages are the RTL's reset_sync.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clock_control.core_open_reg"]
reason = "core_rst_n clears core_open at once; outside shift the flop's input is 0 while core_reset_async is high, which core_rst_n sets at once and the core's two-stage reset synchronizer holds for two core_clk edges after the release, so the release never meets a changing input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain that uses it"

# core_open is a register of the core domain on the set pins of the sample
# and fabric sides' core reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["u_clock_control.core_open_reg"]
reason = "core_open asserts the sample and fabric sides' core reset at once and is released through each side's two-stage reset synchronizer"

# rst is held for at least eight core_clk cycles once entered (7.1 ns), which
# is more than two fab_clk periods of 2.5 ns.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.rst_reg"]
reason = "a level held for at least eight core cycles, sampled by the fabric side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_sample_fifo.publish_gray[*]_reg", "u_sample_fifo.read_gray[*]_reg",
  "u_packet_fifo.publish_gray[*]_reg", "u_packet_fifo.read_gray[*]_reg",
  "u_report_fifo.publish_gray[*]_reg", "u_report_fifo.read_gray[*]_reg",
]
reason = "Gray pointers of the three async FIFOs, one step at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.request_reg", "u_capture_smp.smp_rf_on_reg", "u_report_tx.drained_reg"]
reason = "levels that are held for many cycles: the RF-on request, its echo from the sample side and the report FIFO drained flag"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory[*][*]_reg", "u_packet_fifo.memory[*][*]_reg", "u_report_fifo.memory[*][*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# BENCH RUNS
# The bench holds twelve runs at most, so the core_rst_n pulse runs and the
# runs of the new count stand in a second list of the same testbench.
[[extra_bench]]
top = "marimba_rlm_tb"
files = ["build/eco_tb/*.sv"]
plusargs = [
  "+test=reset_pulse_packet",
  "+test=reset_pulse_report",
  "+test=reset_pulse_band",
  "+test=reset_pulse_queue",
  "+test=reset_pulse_lengths",
  "+test=rejects_saturate",
  "+test=rejects_resets",
  "+test=rejects_report_write",
]

# FROZEN
# Release 1.3's routed database, which make signoff rebuilds. The ECO only
# rewires two spares of group 37 and eight gate pins, so ports, pins, outline,
# placement, every base layer and the clock tree stay. The new wires of the
# seven nets whose pins change lie on M1 to M3 with their vias, and every
# other mask is held.
[frozen]
start = "build/eco/marimba_rlm.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on release 1.3's routed database: two spare cells of group 37 and eight gate pins are rewired, and only the seven nets whose pins change are routed again, on M1 to M3"

# HAND-OFF VIEWS
# make eco-handoff builds them from the ECO database. The change moves no
# port's timing, so they are compared with release 1.3's committed views.
[[rebuilt]]
committed = "views/marimba_rlm.lef"
built = "build/eco_rejects/handoff/marimba_rlm.lef"

[[rebuilt]]
committed = "views/marimba_rlm_*.lib"
built = "build/eco_rejects/handoff/marimba_rlm_*.lib"

# TARGETS ON THE FROZEN FIGURES
# The patch (eco/rejects.tcl) adds, removes, moves and resizes no cell, and
# changes the pins of seven nets: net9767, net9710 and _000005_, the two new
# clear nets and two tie nets of group 37. Every other wire is held, so no
# other net may be routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

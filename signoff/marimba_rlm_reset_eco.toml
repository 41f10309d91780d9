# SHORT CORE RESET PULSE ECO
# The functional ECO on release 1.1's routed database: the patched RTL and
# bench that make eco-sources writes, the patched RTL's synthesis, and the
# database that make eco-reset writes from release 1.1's.
include = "signoff/marimba_rlm.common.toml"
# The variant runs=pulse reads the design file whose bench list is the five
# pulse runs (make eco-gatesim-pulse); the released file keeps the twelve.
design = "build/eco_design_$runs.json"

[vars]
runs = "released"

[files]
synth = "build/eco_synth/marimba_rlm.v"
odb = "build/eco_reset/marimba_rlm.odb"
gds = "build/eco_reset/marimba_rlm.gds"

# FROZEN
# Release 1.1's routed database, which make signoff rebuilds. Pins, outline,
# clock tree and placement stay; the netlist changes by the patch. The
# exceptions are the cells that the patch removes and the clock tree's
# sinks that it adds and removes, each named with its reason below.
[frozen]
start = "build/eco/marimba_rlm.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The clock tree gains core_open_reg on the core_clk leaf of rst_reg and
# loses the sample side's plain synchronizer of ~core_rst_n, whose two flops
# the patched RTL drops. Placement loses those two flops and the seven gates
# and buffers that only served them or the fabric side's old synchronizer
# input (eco/reset.tcl, SWEEP). No start cell moves.
except = [
  "u_clock_control.core_open_reg",
  "u_clock_control.core_reset_smp_sync.meta_reg", "u_clock_control.core_reset_smp_sync.q_reg",
  "_150899_", "_151054_", "hold14123", "load_slew16169", "place10468", "place10470", "wire16168",
]
reason = "a functional ECO on the routed database: the patched RTL adds core_open_reg and drops the sample side's plain core reset synchronizer with the gates that only served it or the fabric side's old synchronizer input; new cells go into fill sites and only nets whose pins changed are routed again"

# CROSSINGS
# Release 1.1's, after the patch's own. The first entry takes the crossing
# from core_rst_n into core_open ahead of the general reset entry. Its
# reason's condition on D (0 while the core's reset synchronizer holds the
# reset, outside shift) is proved on the ECO netlist by make eco-core-open;
# the synchronizer's two stages are the RTL's reset_sync.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clock_control.core_open_reg"]
reason = "core_rst_n clears core_open at once; outside shift the flop's input is 0 while core_reset_async is high, which core_rst_n sets at once and the core's two-stage reset synchronizer holds for two core_clk edges after the release, so the release never meets a changing input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain that uses it"

# core_open is a register of the core domain that replaces core_rst_n on the
# set pins of the sample and fabric sides' core reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["u_clock_control.core_open_reg"]
reason = "core_open asserts the sample and fabric sides' core reset at once and is released through each side's two-stage reset synchronizer, as core_rst_n was"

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

# HAND-OFF VIEWS
# make eco-handoff builds them from the ECO database, and make
# eco-handoff-views copies them to views/reset_eco.
[[rebuilt]]
committed = "views/reset_eco/marimba_rlm.lef"
built = "build/eco_reset/handoff/marimba_rlm.lef"

[[rebuilt]]
committed = "views/reset_eco/marimba_rlm_*.lib"
built = "build/eco_reset/handoff/marimba_rlm_*.lib"

# TARGETS ON THE FROZEN FIGURES
# Derived from the patch (eco/reset.tcl) before routing: it adds 11 cells
# and removes 9, and changes the pins of 30 nets. No start cell may move or
# change size. The router may rip up a neighbour for each net that it
# routes again, so the rerouted nets may reach twice the 30.
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

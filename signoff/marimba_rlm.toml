# The variants runs=pulse, runs=aborts and runs=pairs take their design
# files from the second include, whose bench lists are the first, second and
# third extra bench table, so that gatesim runs them on both netlists (make
# gatesim-pulse). The default variant reads design.json.
include = ["signoff/marimba_rlm.common.toml", "signoff/marimba_rlm.runs_$runs.toml"]

[vars]
runs = "released"

[files]
synth = "build/synth/marimba_rlm.v"
odb = "build/eco/marimba_rlm.odb"
gds = "build/eco/marimba_rlm.gds"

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

# core_open is a register of the core domain on the set pins of the hold
# stages of the sample and fabric sides' close synchronizers (close_sync).
# The hold stages reach only a further two-flop synchronizer, whose output
# closes the port, and the acknowledge flop, which the core synchronizes.
[[crossing]]
scheme = "reset"
from = ["u_clock_control.core_open_reg"]
reason = "core_open sets the two hold stages of each side's close synchronizer at once and is released through them; their output feeds only a two-flop synchronizer of the same clock, which closes the port at a clock edge, and an acknowledge flop of the same clock, and resets no other flop"

# rst is held for at least eight core_clk cycles once entered (7.1 ns), which
# is more than two fab_clk periods of 2.5 ns.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.rst_reg"]
reason = "a level held for at least eight core cycles, sampled by the fabric side's two-stage synchronizer"

# The write side's pointer reset lasts at least two smp_clk periods (32.6 ns),
# which is more than two core_clk periods.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.smp_reset_stage[1]_reg"]
reason = "the sample FIFO's write pointer reset, a level held for at least two smp_clk periods, sampled by the core's two-stage synchronizer that ends the read side's reset"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_sample_fifo.publish_gray[*]_reg", "u_sample_fifo.read_gray[*]_reg",
  "u_packet_fifo.publish_gray[*]_reg", "u_packet_fifo.read_gray[*]_reg",
  "u_report_fifo.publish_gray[*]_reg", "u_report_fifo.read_gray[*]_reg",
]
reason = "Gray pointers of the three async FIFOs; each steps once at a clock edge where its push or pop, decided by flops of its own clock, is high, and is cleared to 0 only while the far side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.request_reg", "u_capture_smp.rf_on_echo_reg", "u_report_tx.drained_reg"]
reason = "levels that are held for many cycles: the RF-on request, its echo from the sample side and the report FIFO drained flag"

# Each side's close acknowledge stays high while core_open is low, which
# lasts until the core has entered reset on it and held rst eight cycles.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.smp_close.closed_reg", "u_clock_control.fab_close.closed_reg"]
reason = "the ports' close acknowledges, levels held until the core has entered and left reset, sampled by the core's two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory[*][*]_reg", "u_packet_fifo.memory[*][*]_reg", "u_report_fifo.memory[*][*]_reg"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# PULSE RUNS
# The bench holds twelve runs at most, so the core_rst_n pulse runs and the
# rejected-packet count runs stand in a second bench list of the same
# testbench. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "marimba_rlm_tb"
files = ["tb/*.sv"]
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

# Aborts by a sample reset, and starts and samples at the edges of one
[[extra_bench]]
top = "marimba_rlm_tb"
files = ["tb/*.sv"]
plusargs = [
  "+test=abort_restart",
  "+test=abort_retriggered",
  "+test=abort_miss",
  "+test=abort_queued",
  "+test=abort_queued_late",
  "+test=abort_short_reset",
  "+test=abort_start_in_reset",
  "+test=abort_first_sample",
  "+test=pulse_near_stop",
  "+test=reset_restart",
  "+test=reset_restart_slow",
  "+test=reset_in_capture",
]

# Pairs of core_rst_n pulses, the second a reset just after the ports reopen from the first
[[extra_bench]]
top = "marimba_rlm_tb"
files = ["tb/*.sv"]
plusargs = [
  "+test=reset_pair",
]

# HAND-OFF VIEWS
# make handoff builds them from the ECO stage's database, and make
# handoff-views copies them to views/.
[[rebuilt]]
committed = "views/marimba_rlm.lef"
built = "build/handoff/marimba_rlm.lef"

[[rebuilt]]
committed = "views/marimba_rlm_*.lib"
built = "build/handoff/marimba_rlm_*.lib"

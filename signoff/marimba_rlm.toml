include = "signoff/marimba_rlm.common.toml"
design = "design.json"

[files]
synth = "build/synth/marimba_rlm.v"
odb = "build/eco/marimba_rlm.odb"
gds = "build/eco/marimba_rlm.gds"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fab_rst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain that uses it"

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

# HAND-OFF VIEWS
# make handoff builds them from the ECO stage's database, and make
# handoff-views copies them to views/.
[[rebuilt]]
committed = "views/marimba_rlm.lef"
built = "build/handoff/marimba_rlm.lef"

[[rebuilt]]
committed = "views/marimba_rlm_*.lib"
built = "build/handoff/marimba_rlm_*.lib"

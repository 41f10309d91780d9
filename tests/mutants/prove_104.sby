[tasks]
prove
cover
any_bin_time

[options]
prove: mode prove
cover: mode cover
cover: depth 30
any_bin_time: mode prove

[engines]
prove: abc pdr
cover: smtbmc yices
any_bin_time: abc pdr

[script]
prove: read_slang --top link_quality link_quality.sv sync_sequence.sv gold_sequence.sv sinr_log.sv check_104.sv
cover: read_slang --top link_quality link_quality.sv sync_sequence.sv gold_sequence.sv sinr_log.sv check_104.sv
any_bin_time: read_slang -D ANY_BIN_TIME --top link_quality link_quality.sv sync_sequence.sv gold_sequence.sv sinr_log.sv check_104.sv
chformal -remove t:$check a:src=*link_quality.sv* %i
prep -top link_quality
memory_map
opt -full

[files]
rtl/link_quality.sv
rtl/sync_sequence.sv
rtl/gold_sequence.sv
rtl/sinr_log.sv
tests/mutants/check_104.sv

[tasks]
prove
cover
any_write

[options]
prove: mode prove
cover: mode cover
cover: depth 30
any_write: mode prove

[engines]
prove: abc pdr
cover: smtbmc yices
any_write: abc pdr

[script]
prove: read_slang --top mutant_22_check report_encoder.sv async_fifo.sv bit_sync.sv check_22.sv
cover: read_slang --top mutant_22_check report_encoder.sv async_fifo.sv bit_sync.sv check_22.sv
any_write: read_slang -D ANY_WRITE --top mutant_22_check report_encoder.sv async_fifo.sv bit_sync.sv check_22.sv
prep -top mutant_22_check
memory_map
opt -full

[files]
rtl/report_encoder.sv
rtl/async_fifo.sv
rtl/bit_sync.sv
tests/mutants/check_22.sv

[tasks]
prove
cover
early_use

[options]
prove: mode prove
cover: mode cover
cover: depth 20
early_use: mode prove

[engines]
prove: abc pdr
cover: smtbmc yices
early_use: abc pdr

[script]
prove: read_slang --top fft_unit fft_unit.sv fft_bank.sv fft_butterfly.sv twiddle_table.sv regfile_stub.sv check_98.sv
cover: read_slang --top fft_unit fft_unit.sv fft_bank.sv fft_butterfly.sv twiddle_table.sv regfile_stub.sv check_98.sv
early_use: read_slang -D EARLY_USE --top fft_unit fft_unit.sv fft_bank.sv fft_butterfly.sv twiddle_table.sv regfile_stub.sv check_98.sv
chformal -remove t:$check a:src=*fft_unit.sv* %i
prep -top fft_unit
memory_map
opt -full

[files]
rtl/fft_unit.sv
rtl/fft_bank.sv
rtl/fft_butterfly.sv
rtl/twiddle_table.sv
tests/mutants/regfile_stub.sv
tests/mutants/check_98.sv

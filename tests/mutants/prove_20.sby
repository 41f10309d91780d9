[tasks]
prove
cover
late_tap

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 300
late_tap: mode bmc
late_tap: depth 300

[engines]
prove: smtbmc yices
cover: smtbmc yices
late_tap: abc bmc3

[script]
prove: read_slang --top search_engine search_engine.sv search_sequencer.sv sample_fetch.sv ring_buffer.sv tap_store.sv tap_path.sv load_sequencer.sv rotation_table.sv carry_save_tree.sv correlator_lane.sv post_processor.sv macro_stub.sv check_20.sv
cover: read_slang --top search_engine search_engine.sv search_sequencer.sv sample_fetch.sv ring_buffer.sv tap_store.sv tap_path.sv load_sequencer.sv rotation_table.sv carry_save_tree.sv correlator_lane.sv post_processor.sv macro_stub.sv check_20.sv
late_tap: read_slang -D LATE_TAP --top search_engine search_engine.sv search_sequencer.sv sample_fetch.sv ring_buffer.sv tap_store.sv tap_path.sv load_sequencer.sv rotation_table.sv carry_save_tree.sv correlator_lane.sv post_processor.sv macro_stub.sv check_20.sv
chformal -assert2assume t:$check a:src=*tap_path.sv* %i
chformal -remove t:$check a:src=*search_sequencer.sv* %i
chformal -remove t:$check a:src=*ring_buffer.sv* %i
prep -top search_engine
flatten
delete -output o:*
setattr -unset keep
memory_map
opt -full

[files]
rtl/search_engine.sv
rtl/search_sequencer.sv
rtl/sample_fetch.sv
rtl/ring_buffer.sv
rtl/tap_store.sv
rtl/tap_path.sv
rtl/load_sequencer.sv
rtl/rotation_table.sv
rtl/carry_save_tree.sv
rtl/correlator_lane.sv
rtl/post_processor.sv
tests/mutants/macro_stub.sv
tests/mutants/check_20.sv

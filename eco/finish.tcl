source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
set out $::env(ECO_OUT)
read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# ANTENNAS
# The technology LEF states no antenna rules, so the check must stay empty.
check_antennas -report_file $out/antennas.rpt

write_db $out/marimba_rlm.odb
write_def $out/marimba_rlm.def
write_verilog $out/marimba_rlm.v

# REPORTS
# Written after the database and DEF, because extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/marimba_rlm.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/marimba_rlm.spef
}
utl::teeFileBegin $out/summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
utl::teeFileEnd
set regions [clock_regions $block]
write_clock_report $regions $out/clock.rpt
puts [exec cat $out/clock.rpt]

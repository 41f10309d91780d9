source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries slow $repair_vts
read_db $::env(BUILD_DIR)/spares/marimba_rlm.odb
set out $::env(BUILD_DIR)/place
file mkdir $out
set block [ord::get_db_block]

# CONSTRAINTS
# Any warning while the SDC is read means a constraint matched nothing or
# was dropped, and the stage stops there.
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "place: $::env(FUNC_SDC) does not read cleanly: $message"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design

# scan_en is held by case analysis in this mode, and repair leaves a
# constant net alone. Its fanout of every scan flop is buffered with the
# case lifted for the moment.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/marimba_rlm.odb

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $out/summary.rpt
report_design_area
report_worst_slack -max
report_tns
utl::teeFileEnd
report_checks -path_delay max -group_path_count 5 -format end > $out/setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out/setup.rpt

# A global route gives the congestion estimate. It runs after the database
# is written, so the next stage starts from placement only.
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

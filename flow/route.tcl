source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(BUILD_DIR)/cts/marimba_rlm.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set out $::env(BUILD_DIR)/route
file mkdir $out
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals use M2 to M7 with pins on M1. Clock nets above the leaf level,
# which are the trunk and the upper levels of each regional tree, stay on
# M6 and M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

# TIMING REPAIR ON ROUTED PARASITICS
# Global-route parasitics read hold about 5 ps better and setup about 13 ps
# worse than the extracted wires, which sign-off matches (runs/010). The hold
# margin of 16 ps aims at about 8 ps at sign-off, which keeps the 4 to 6 ps
# that flat timing at the modem top can cost a block.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 16
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set stage route
source $::env(FLOW_DIR)/finish_route.tcl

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
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# FILL
# Filler and decap cells go in before detailed routing, because decaps added
# afterwards can sit closer to routed wires than the spacing rules allow.
# Each Vt flavour has its own implant layer and needs fillers of its own.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)[^_]*_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# The technology LEF states no antenna rules and the kit has no diode, so
# there is nothing to repair. The check still runs and must stay empty.
check_antennas -report_file $out/antennas.rpt

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/marimba_rlm.odb
write_def $out/marimba_rlm.def
write_verilog $out/marimba_rlm.v

# REPORTS
# Parasitics come from the routed wires. The database and DEF are written
# first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/marimba_rlm.spef
# One extraction serves both corners, but each corner reads it on its own:
# read once, the fast corner's hold came out a few picoseconds off.
foreach corner {slow fast} {
  read_spef -corner $corner $out/marimba_rlm.spef
}
utl::teeFileBegin $out/summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
utl::teeFileEnd
set regions [clock_regions $block]
lassign [write_clock_report $regions $out/clock.rpt] insertion skew share
puts [exec cat $out/clock.rpt]

if {$violations > 0} {
  error "route: $violations routing violations remain, see $out/drc.rpt"
}

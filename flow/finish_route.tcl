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
report_check_types -max_slew -max_capacitance -violators
report_design_area
utl::teeFileEnd
set regions [clock_regions $block]
lassign [write_clock_report $regions $out/clock.rpt] insertion skew share
puts [exec cat $out/clock.rpt]

if {$violations > 0} {
  error "$stage: $violations routing violations remain, see $out/drc.rpt"
}

# Clock report and cell mix of the final database, at SS with the ECO
# stage's extracted parasitics. Exits with an error when a target is missed.
source flow/settings.tcl
set build $::env(BUILD_DIR)
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/eco/marimba_rlm.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/eco/marimba_rlm.spef"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/eco"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350.0}]
set max_skew 80.0
set min_gated 0.85
set max_slvt 0.25
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach file [list $input $spef] {
  if {![file exists $file]} {
    error "check_final: $file is missing"
  }
}
read_libraries {slow} $repair_vts
read_db $input
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Arrivals are read by property, which needs a timed graph.
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# CLOCK REPORT
# Every flop and SRAM clock pin on core_clk must fall in one region, so the
# figures cover them all, enable flops included. OpenSTA counts the SRAMs
# among the registers.
set regions [clock_regions $block]
if {[llength $regions] < 7} {
  fail "[llength $regions] clock regions found, expected the seven gates and their free buffers"
}
lassign [write_clock_report $regions $out/clock_final.rpt] insertion skew share
puts [exec cat $out/clock_final.rpt]
set covered 0
foreach region $regions {
  incr covered [llength [clock_leaves [lindex $region 2]]]
}
set sinks 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
  incr sinks
}
puts "clock pins in regions $covered, core_clk register clock pins $sinks"
if {$covered != $sinks} {
  fail "the regions hold $covered clock pins, core_clk drives $sinks"
}
if {$insertion > $max_insertion} {
  fail [format "insertion %.1f ps above %.1f ps" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  fail [format "skew %.1f ps above %.1f ps" $skew $max_skew]
}
if {$share < $min_gated} {
  fail [format "gated share %.1f%% below %.1f%%" [expr {100 * $share}] [expr {100 * $min_gated}]]
}

# CELL MIX
# Fill, decap and tap cells are not counted, and spares are counted apart.
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "cells %d, SLVT %d (%.1f%%), spares %d apart" $cells $slvt [expr {100 * $slvt_share}] $spares]
if {$slvt_share > $max_slvt} {
  fail [format "SLVT share %.1f%% above %.1f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt}]]
}

if {$failures} {
  error "check_final: $failures targets missed"
}
puts "check_final: every target met"

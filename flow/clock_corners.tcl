source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "clock_corners: $file is missing"
  }
}

# TIMING SETUP
# One corner per session, so each pin's arrival property is that corner's.
read_libraries [list $corner] $repair_vts
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# REGIONAL GATES
set gates {}
foreach region [clock_regions $block] {
  if {[string match cg_* [lindex $region 0]]} {
    lappend gates $region
  }
}
set gates [lsort -index 0 $gates]
set names [lmap gate $gates {lindex $gate 0}]
if {$names ne {cg_cap cg_cfg cg_corr cg_fft cg_lq cg_ring cg_tap}} {
  error "clock_corners: regional gates found are {$names}, expected the seven of the plan"
}
set gated {}
foreach gate $gates {
  foreach leaf [clock_leaves [lindex $gate 2]] {
    dict set gated [get_full_name [pin_of $leaf]] 1
  }
}

# CORE_CLK SINKS
# OpenSTA counts the SRAMs among the registers. A pin without a core_clk
# arrival stops the report rather than drop out of the figures.
set flops 0
set srams 0
set gated_flops 0
set gated_pins 0
set low 1e9
set high -1e9
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_corners: $name has no core_clk arrival ($value)"
  }
  set behind_gate [dict exists $gated $name]
  incr gated_pins $behind_gate
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    incr srams
  } else {
    incr flops
    incr gated_flops $behind_gate
  }
  if {$value < $low} {
    set low $value
    set earliest $name
  }
  if {$value > $high} {
    set high $value
    set latest $name
  }
}
if {$flops == 0} {
  error "clock_corners: no core_clk flop found"
}
if {$gated_pins != [dict size $gated]} {
  error "clock_corners: [dict size $gated] pins below the gates, $gated_pins of them core_clk sinks"
}

# REPORT
set code [dict get $corner_codes $corner]
set channel [open $::env(REPORT_OUT) w]
puts $channel "$code corner, latest rising arrival at each clock pin, with the late derate of the constraints"
puts $channel ""
puts $channel [format "%-8s %7s %7s %7s %7s %6s %6s" gate clk_ps min_ps max_ps skew_ps leaves flops]
foreach row [region_figures $gates] {
  lassign $row name head min mean max pins registers latest_leaf
  puts $channel [format "%-8s %7.1f %7.1f %7.1f %7.1f %6d %6d" \
    $name $head $min $max [expr {$max - $min}] $pins $registers]
}
puts $channel ""
puts $channel [format "core_clk sinks: %d flops and %d SRAM clock pins" $flops $srams]
puts $channel [format "insertion %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
puts $channel "earliest $earliest"
puts $channel "latest $latest"
puts $channel [format "gated flops %d of %d (%.1f%%)" $gated_flops $flops [expr {100.0 * $gated_flops / $flops}]]
close $channel
puts [exec cat $::env(REPORT_OUT)]

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(BUILD_DIR)/route/marimba_rlm.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/clock_report.tcl

set out $::env(BUILD_DIR)/eco
file mkdir $out
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/route/marimba_rlm.spef
}

# Each net's pins and their cells' places, to find the nets that the repairs
# touch and reroute only those.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIRS
# Synthesis left one tie-high cell for 272 pins across the die (clock gate
# and synchronizer set pins and the FFT banks' write masks), whose slew is
# 6.4 ns. Every load gets a tie cell of its own beside it, and the slew
# misses on long data nets are repaired as well.
report_check_types -max_slew -max_capacitance -violators
set before [net_signatures $block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# The deck bars M6 and M7 wires whose width is an even multiple of the
# minimum (M6.W.3, M7.W.3), which the trunk's double width is. A rule with
# such a width gets three times the minimum, and its nets are routed again.
set redrawn 0
foreach rule [$block getNonDefaultRules] {
  set widened 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set multiple [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    if {abs($multiple - round($multiple)) < 1e-6 && int(round($multiple)) % 2 == 0} {
      puts "eco: rule [$rule getName] widens [$layer getName] from [$layer_rule getWidth] to [expr {3 * [$layer getWidth]}]"
      $layer_rule setWidth [expr {3 * [$layer getWidth]}]
      set widened 1
    }
  }
  if {$widened} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redrawn
      }
    }
  }
}
puts "eco: $redrawn nets under a widened rule"
remove_fillers
global_route -start_incremental
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]
# The incremental router gives no parasitics until it ends, so the slew
# repair works on placement estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# A leaf clock net whose flops spread over more than 60 um has a slow edge at
# its far end (70 ps at TT on one 95 um net of cg_lq). Its far half moves to
# a second buffer of the same size, driven from the same net.
set dbu [$block getDbUnitsPerMicron]
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 60 * $dbu} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  lassign [$inst getLocation] x y
  set middle [lindex $ordered [expr {[llength $ordered] / 2}] 1]
  set own [expr {$axis == 0 ? $x : $y}]
  if {$own < $middle} {
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
  } else {
    set far [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
  }
  set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set far_x 0
  set far_y 0
  foreach entry $far {
    lassign [[[lindex $entry 0] getInst] getLocation] fx fy
    incr far_x $fx
    incr far_y $fy
  }
  $buffer setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "eco: [$inst getName] spans %.1f x %.1f um, %d of %d sinks moved to [$buffer getName]" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $far] [llength $sinks]]
  incr splits
}
puts "eco: $splits leaf clock nets split"
global_connect

# Only new and resized cells are legalized. The others stay locked,
# because a moved load puts its whole net back to the router.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name] &&
      [dict get $existing $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed routed nets changed"

# The router stops on this flop's SE pin in an ECO (DRT-1231), although the
# route stage reached it, so the pin's net is routed again from the guides.
set stuck_cell {u_window_controller.filter_base\[5\]_reg}
set net [[[$block findInst $stuck_cell] findITerm SE] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [$net getName] on $stuck_cell/SE routed again"
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# FILL AND DETAILED ROUTE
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

detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $out/antennas.rpt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/marimba_rlm.odb
write_def $out/marimba_rlm.def
write_verilog $out/marimba_rlm.v

# REPORTS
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
lassign [write_clock_report $regions $out/clock.rpt] insertion skew share
puts [exec cat $out/clock.rpt]

if {$violations > 0} {
  error "eco: $violations routing violations remain, see $out/drc.rpt"
}

source flow/settings.tcl
source $::env(FLOW_DIR)/buffer_loads.tcl
set_thread_count $::env(THREADS)
read_libraries slow $repair_vts
read_db $::env(BUILD_DIR)/pdn/marimba_rlm.odb
set out $::env(BUILD_DIR)/global_place
file mkdir $out
set block [ord::get_db_block]

# CONSTRAINTS
# Any warning while the SDC is read means a constraint matched nothing or
# was dropped, and the stage stops there.
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "global_place: $::env(FUNC_SDC) does not read cleanly: $message"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# MACROS AND SUPPLIES
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "global_place: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global_place: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "global_place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "global_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports skips inputs
# held by case analysis, so any input left without one gets it by hand.
# Clock ports are left to the clock tree stage.
set_dont_use $dont_use
buffer_ports -buffer_cell [lindex $port_buffer 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set base [regsub -all {\W} [$bterm getName] _]
  insert_buffer -buffer_cell [lindex $port_buffer 0] -net [$net getName] \
    -buffer_name input_${base}_buffer -net_name input_${base}_net
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

if {$::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole die (272 loads on
# the high one), so every load gets its own beside it.
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]

# SCAN ENABLE TREE
# scan_en reaches all 9,964 scan flops. Left to repair_design it kept one
# branch of 577 SE pins across the die, whose wire later stopped the router,
# so it is built here by location instead: at most 32 pins to a leaf buffer
# and 16 buffers to each buffer above it.
proc split_by_place {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_by_place [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_en_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_en_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set items {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
}
set db [ord::get_db]
set level 0
foreach {limit master_name} {32 BUFx4_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L} {
  if {[llength $items] <= $limit} {
    break
  }
  set master [$db findMaster $master_name]
  set next {}
  set index 0
  foreach group [split_by_place $items [expr {([llength $items] + $limit - 1) / $limit}]] {
    set buffer [buffer_loads $block $master scan_en_tree_${level}_$index [lmap item $group {lindex $item 2}] ""]
    lassign [$buffer getLocation] x y
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "global_place: scan_en tree level $level, $index buffers of $master_name for [llength $items] loads"
  set items $next
  incr level
}
if {[llength $items] > 16} {
  error "global_place: scan_en tree still has [llength $items] loads at its root"
}
foreach item $items {
  [lindex $item 2] connect $scan_en_net
}
global_connect

# Scan inputs are tied until the chains are stitched, so the endpoint check
# waits for them.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "global_place: check_setup found unclocked or unconstrained endpoints"
}

write_db $out/marimba_rlm.odb

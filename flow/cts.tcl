source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(BUILD_DIR)/place/marimba_rlm.odb
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/buffer_loads.tcl

set out $::env(BUILD_DIR)/cts
file mkdir $out
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK STRUCTURE BY QUERY
set root_net [[$block findBTerm core_clk] getNet]
set gate_names {cg_corr cg_ring cg_tap cg_fft cg_lq cg_cfg cg_cap}
set gates [dict create]
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set found ""
  foreach name $gate_names {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp [format {(^|[./])%s([./]|$)} $name] [$inst getName]]} {
      set found $name
    }
  }
  if {$found eq ""} {
    lappend free_sinks $iterm
  } elseif {[dict exists $gates $found]} {
    error "cts: two clock gates match $found"
  } else {
    dict set gates $found $inst
  }
}
foreach name $gate_names {
  if {![dict exists $gates $name]} {
    error "cts: no clock gate $name on core_clk"
  }
}

# Each enable comes from a flop on the free clock, through nothing but the
# inverter that turns its QN into Q. The flop and any such inverter stand
# beside the gate.
set enables [dict create]
dict for {name gate} $gates {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set cells [linsert $cells 0 $inst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set flop [lindex $cells 0]
  if {[$flop findITerm CLK] eq "NULL" || [[$flop findITerm CLK] getNet] ne $root_net} {
    error "cts: $name ENA comes from [$flop getName], not from a flop on core_clk"
  }
  dict set enables $name $cells
}

# SRAM CLOCKS OFF THE GATED NETS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops, so they are unhooked until the flop trees exist.
set srams {}
dict for {name gate} $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams [list $name $iterm]
    }
  }
}
foreach entry $srams {
  [lindex $entry 1] disconnect
}

# PLACEMENT HELPERS
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc box_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets behind a nested gate must be listed too, or they get no tree.
proc tree_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# GATES AT THEIR REGIONS
# Every gate stands at the centroid of what it clocks, with its enable flop
# to its west, and is legalized before the trunk is drawn to it.
dict for {name gate} $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach entry $srams {
    if {[lindex $entry 0] eq $name} {
      lappend sinks [lindex $entry 1]
    }
  }
  lassign [centroid $sinks] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach cell [lreverse [dict get $enables $name]] {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}
detailed_placement

# TRUNK
# Large buffers on M6 and M7 under a wide, double-spacing rule.
# Every clock buffer here and below is SLVT, which takes about 60 ps off the
# insertion at SS against LVT for a few hundred cells of the SLVT share.
# The root buffer sits at the pin and the hub buffers at the middle of the
# gates. A gate nearer the root than the hub hangs on the root, every other
# gate on the hub, with no buffer in between unless padding is added later.
# Repeaters stand at most 200 um apart.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set step [expr {200 * $dbu}]
set trunk_nets {}
set trunk_count 0

proc trunk_buffer {input x y {name ""}} {
  global block trunk_master trunk_nets trunk_count
  if {$name eq ""} {
    set name clk_trunk_$trunk_count
  }
  incr trunk_count
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

# Repeaters between two trunk points, none when they are within one step.
proc trunk_chain {input from to} {
  global step
  lassign $from x0 y0
  lassign $to x1 y1
  set stages [expr {int(ceil([distance $from $to] / double($step)))}]
  set net $input
  for {set i 1} {$i < $stages} {incr i} {
    set net [trunk_buffer $net [expr {$x0 + ($x1 - $x0) * $i / double($stages)}] \
      [expr {$y0 + ($y1 - $y0) * $i / double($stages)}]]
  }
  return $net
}

foreach iterm [concat $free_sinks [lmap gate [dict values $gates] {$gate findITerm CLK}]] {
  $iterm disconnect
}

set taps [dict create]
dict for {name gate} $gates {
  dict set taps $name [center_of $gate]
}

# Free flops join the gate nearest to them. Each such group gets a buffer
# of its own on that gate's branch, which stands level with the ICG stage.
set free_groups [dict create]
foreach iterm $free_sinks {
  set here [center_of [$iterm getInst]]
  set nearest ""
  dict for {name tap} $taps {
    if {$nearest eq "" || [distance $here $tap] < [distance $here [dict get $taps $nearest]]} {
      set nearest $name
    }
  }
  dict lappend free_groups $nearest $iterm
}

# A group of fewer than 16 flops, such as an enable flop alone beside its
# gate, joins the nearest larger group, so that no branch needs a long pad.
set small_groups [dict filter $free_groups script {name sinks} {expr {[llength $sinks] < 16}}]
set large_groups [dict filter $free_groups script {name sinks} {expr {[llength $sinks] >= 16}}]
if {[dict size $large_groups]} {
  dict for {name sinks} $small_groups {
    foreach iterm $sinks {
      set here [center_of [$iterm getInst]]
      set nearest ""
      dict for {other members} $large_groups {
        if {$nearest eq "" || [distance $here [dict get $taps $other]] <
            [distance $here [dict get $taps $nearest]]} {
          set nearest $other
        }
      }
      dict lappend free_groups $nearest $iterm
    }
    dict unset free_groups $name
  }
}

set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set root [list [$pin_box xMin] [expr {[$core yMin] + $dbu}]]
set hub_x 0.0
set hub_y 0.0
dict for {name tap} $taps {
  set hub_x [expr {$hub_x + [lindex $tap 0] / double([dict size $taps])}]
  set hub_y [expr {$hub_y + [lindex $tap 1] / double([dict size $taps])}]
}
set hub [list $hub_x $hub_y]

set root_out [trunk_buffer $root_net {*}$root]
set hub_in [trunk_chain $root_out $root $hub]

# A BUFx24 driving more than three long branches is slow to switch, so the
# hub is split into parallel buffers of three taps each, taken in angle order.
set hub_taps {}
dict for {name tap} $taps {
  if {[distance $root $tap] >= [distance $hub $tap]} {
    lappend hub_taps [list [expr {atan2([lindex $tap 1] - $hub_y, [lindex $tap 0] - $hub_x)}] $name]
  }
}
set hub_nets [dict create]
set group 0
foreach entry [lsort -real -index 0 $hub_taps] {
  if {$group % 3 == 0} {
    set hub_out [trunk_buffer $hub_in {*}$hub]
  }
  dict set hub_nets [lindex $entry 1] $hub_out
  incr group
}

set free_buffers [dict create]
dict for {name tap} $taps {
  if {[dict exists $hub_nets $name]} {
    set tap_net [trunk_chain [dict get $hub_nets $name] $hub $tap]
  } else {
    set tap_net [trunk_chain $root_out $root $tap]
  }
  [[dict get $gates $name] findITerm CLK] connect $tap_net
  if {[dict exists $free_groups $name]} {
    set sinks [dict get $free_groups $name]
    set free_net [trunk_buffer $tap_net {*}[centroid $sinks] clk_free_$name]
    foreach iterm $sinks {
      $iterm connect $free_net
    }
    dict set free_buffers $name [[$free_net getFirstOutput] getInst]
  }
}
puts "cts: trunk of $trunk_count buffers"

# The deck bars M6 and M7 widths that are even multiples of the minimum
# (M6.W.3, M7.W.3), so the trunk is three times as wide, at double spacing.
create_ndr -name trunk_3w2s -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr trunk_3w2s -net [$net getName]
}
global_connect

# REGIONAL TREES
# One tree below each gate and each free buffer, and the smp_clk and
# fab_clk trees from their edge pins.
set_dont_use $dont_use
set regions {}
set tree_nets {}
dict for {name gate} $gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend regions [list $name [$gate findITerm CLK] $net]
  lappend tree_nets {*}[tree_nets_below $net]
}
dict for {name buffer} $free_buffers {
  set net [[$buffer findITerm Y] getNet]
  lappend regions [list free_$name [$buffer findITerm A] $net]
  lappend tree_nets [$net getName]
}
foreach port {smp_clk fab_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
# The root of cg_corr's tree drives 16 branches over its 3,666 flops, and as
# a BUFx12 it gave a 74 ps edge and took 10 ps from the worst setup path of
# run 008 through launch and capture skew. Every tree's root is a BUFx24.
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -distance_between_buffers 150 \
  -apply_ndr none \
  -dont_use_dummy_load

# The tree builder puts a tree's root buffer at the middle of its sinks,
# which for a region split by macros can lie far from the head that drives
# it. A gate keeps its place beside its enable flop and the root buffer
# moves to it. A free buffer hangs on the trunk and moves to its root.
foreach region $regions {
  set head [[lindex $region 1] getInst]
  set loads {}
  foreach iterm [[lindex $region 2] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root_buffer [lindex $loads 0]
  if {[dict exists $gates [lindex $region 0]]} {
    lassign [$head getLocation] x y
    $root_buffer setLocation [expr {$x + [[$head getMaster] getWidth]}] $y
  } else {
    lassign [$root_buffer getLocation] x y
    $head setLocation [expr {$x - [[$head getMaster] getWidth]}] $y
  }
}
detailed_placement

# SRAM CLOCKS ON THE FLOP TREE
# An SRAM clock pin loads 25 fF, as much as thirty flops, so each SRAM gets
# a leaf buffer of its own beside its clock pins. It is driven from the same
# net as the leaf buffer nearest those pins, one level above the flops.
set sram_master [$db findMaster BUFx24_ASAP7_75t_SL]
set sram_nets [dict create]
foreach entry $srams {
  lassign $entry name iterm
  set sram [$iterm getInst]
  if {![dict exists $sram_nets [$sram getName]]} {
    set pin_box [$iterm getBBox]
    set pin [list [$pin_box xMin] [$pin_box yMin]]
    set region [lsearch -inline -index 0 $regions $name]
    set nearest ""
    set nearest_distance 1e18
    foreach leaf [clock_leaves [lindex $region 2]] {
      set driver [[$leaf getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set d [distance [center_of [$driver getInst]] $pin]
      if {$d < $nearest_distance} {
        set nearest [$driver getInst]
        set nearest_distance $d
      }
    }
    if {$nearest eq ""} {
      error "cts: no leaf buffer in region $name for [$sram getName]"
    }
    set box [$sram getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - [$sram_master getWidth] - 2 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $sram_master clk_sram_[dict size $sram_nets]]
    $buffer setLocation $x [lindex $pin 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    dict set sram_nets [$sram getName] $net
  }
  $iterm connect [dict get $sram_nets [$sram getName]]
}

# LEAF SPAN
# The builder's cluster diameter is not a hard bound, and one leaf net of
# cg_lq came out 95 um long with a 70 ps edge at its far end (TT). A leaf
# net whose sinks spread over more than 50 um is cut along its longer side
# into runs of at most 50 um. The buffer keeps the run nearest to it, and
# every other run gets a buffer of the same size on the same input net.
set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= 50 * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set runs {}
    set run {}
    foreach entry [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]] {
      if {[llength $run] > 0 && [lindex $entry 1] - [lindex $run 0 1] > 50 * $dbu} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
    }
    lappend runs $run
    set own [lindex [$inst getLocation] $axis]
    set kept 0
    set kept_distance 1e18
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set low [lindex $runs $index 0 1]
      set high [lindex $runs $index end 1]
      set distance [expr {$own < $low ? $low - $own : ($own > $high ? $own - $high : 0)}]
      if {$distance < $kept_distance} {
        set kept $index
        set kept_distance $distance
      }
    }
    for {set index 0} {$index < [llength $runs]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set far [lindex $runs $index]
      buffer_loads $block [$inst getMaster] [$inst getName]_span${pass}_$index [lmap entry $far {lindex $entry 0}] \
        [[$inst findITerm A] getNet] CLOCK
    }
    puts [format "cts: [$inst getName] spans %.1f x %.1f um, its %d sinks cut into %d runs" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $sinks] [llength $runs]]
    incr found
  }
  incr splits $found
  if {$found == 0} {
    break
  }
}
puts "cts: $splits leaf clock nets split"

# FLOPS ON INNER BUFFERS
# The builder can leave a flop on a buffer that also drives other buffers,
# where it is clocked a level early (run 017's ring register at 262 ps, 29 ps
# before every other ring leaf). Each such flop moves to the leaf buffer of
# its own region nearest to it.
set moved 0
foreach region $regions {
  set leaves [clock_leaves [lindex $region 2]]
  set leaf_drivers {}
  foreach leaf $leaves {
    set driver [[$leaf getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      lappend leaf_drivers [$driver getInst]
    }
  }
  set leaf_drivers [lsort -unique $leaf_drivers]
  if {![llength $leaf_drivers]} {
    continue
  }
  foreach leaf $leaves {
    set driver [[$leaf getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set inner 0
    foreach iterm [[$leaf getNet] getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    if {!$inner || [string match clk_sram_* [[$driver getInst] getName]]} {
      continue
    }
    set here [center_of [$leaf getInst]]
    set nearest [lindex $leaf_drivers 0]
    foreach buffer $leaf_drivers {
      if {[distance [center_of $buffer] $here] < [distance [center_of $nearest] $here]} {
        set nearest $buffer
      }
    }
    $leaf disconnect
    $leaf connect [[$nearest findITerm Y] getNet]
    puts "cts: [[$leaf getInst] getName] moved from [[$driver getInst] getName] to [$nearest getName]"
    incr moved
  }
}
puts "cts: $moved flops moved off inner buffers"
global_connect
detailed_placement

# ROOTS AMONG THEIR BRANCHES
# The builder spread cg_corr's 16 top branches over 100 um around a middle
# 20 um west of the gate, and with the root beside the gate the far branches
# arrived 50 ps after the near ones, through one long net. A gated region
# whose branches arrive more than 20 ps apart gets its root at the middle of
# them, with the gate and enable cells beside it, and the trunk reaches the
# gate by a longer last wire. Every other region spreads by 2 ps or less.
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
foreach region $regions {
  lassign $region name head net
  if {![dict exists $gates $name]} {
    continue
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set root [$iterm getInst]
    }
  }
  set branches {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend branches $iterm
    }
  }
  set arrivals [lmap iterm $branches {arrival $iterm}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$spread <= 20.0} {
    continue
  }
  lassign [box_middle $branches] x y
  $root setLocation $x $y
  foreach cell [concat [list [$head getInst]] [lreverse [dict get $enables $name]]] {
    set x [expr {$x - [[$cell getMaster] getWidth]}]
    $cell setLocation $x $y
  }
  puts [format "cts: %s root moved among %d branches %.1f ps apart" $name [llength $branches] $spread]
}
detailed_placement

# PADDING ABOVE THE EARLY REGIONS
# Balance is judged on global-route parasitics, because the placement
# estimate takes every clock wire as M5 and the trunk runs on M6 and M7.
# A region whose leaves arrive more than 12 ps (half a pad buffer) before
# those of the latest region gets delay buffers above its gate, one at a time.
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
set pad_master [$db findMaster BUFx2_ASAP7_75t_SL]
set pads 0
set target ""
for {set round 0} {$round < 12} {incr round} {
  set rows [region_figures $regions]
  puts "cts: padding round $round"
  foreach row $rows {
    puts [format "  %-8s head %6.1f min %6.1f mean %6.1f max %6.1f" {*}[lrange $row 0 4]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  }
  set early {}
  foreach row $rows {
    if {[lindex $row 3] < $target - 12.0} {
      lappend early [lindex $row 0]
    }
  }
  if {![llength $early]} {
    break
  }
  global_route -start_incremental
  foreach name $early {
    set head_iterm [lindex [lsearch -inline -index 0 $regions $name] 1]
    set input [$head_iterm getNet]
    set pad [odb::dbInst_create $block $pad_master clk_pad_$pads]
    $pad setLocation {*}[[$head_iterm getInst] getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_pad_${pads}_net]
    $net setSigType CLOCK
    $head_iterm disconnect
    $head_iterm connect $net
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    incr pads
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "cts: $pads padding buffers"
detailed_placement

# TIMING REPAIR ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $out/marimba_rlm.odb

# REPORTS
global_route -allow_congestion
estimate_parasitics -global_routing
lassign [write_clock_report $regions $out/clock.rpt] insertion skew share
puts [exec cat $out/clock.rpt]
utl::teeFileBegin $out/summary.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

# A miss is reported, not fatal, so that routing and sign-off still run.
if {$insertion > 350.0 || $skew > 80.0 || $share < 0.85} {
  puts [format "WARNING: clock targets missed, insertion %.1f ps, skew %.1f ps, gated %.1f%%" \
    $insertion $skew [expr {100 * $share}]]
}

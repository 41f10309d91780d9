set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE AND STARTING UTILIZATION
# Starting utilization counts the synthesized cells and macros of the
# floorplan database, before taps and any cell that placement adds.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan/marimba_rlm.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set floorplan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set floorplan_die [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set width [um [$core dx]]
set height [um [$core dy]]
set logic 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    set logic [expr {$logic + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $logic / ($width * $height)}]
if {abs($width / $height - 1.5) > 0.02} {
  fail [format "core %.2f x %.2f um is not a 1.5:1 rectangle" $width $height]
} else {
  pass [format "core %.2f x %.2f um" $width $height]
}
if {$utilization < 53.0 || $utilization > 54.0} {
  fail [format "starting utilization %.1f%% is not 54%% (53.0 to 54.0 after snapping)" $utilization]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $floorplan_core ||
    [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] ne $floorplan_die} {
  fail "placed outline differs from the floorplan"
}

# MACROS
# Each macro stands flush with a core edge or another macro on its back,
# faces its pins into a channel of at least 14 um, and is fixed.
set channel [expr {14 * $dbu}]
set halo [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set before $failures
set expected {fakeram_256x128 4 fakeram7_256x32 1 fakeregfile_64x64 4}
foreach {master count} $expected {
  set found [llength [lsearch -all [lmap m $macros {[$m getMaster] getName}] $master]]
  if {$found != $count} {
    fail "$found $master macros, expected $count"
  }
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# Free space from a macro edge to the nearest macro or core edge that
# overlaps it vertically.
proc space {inst side} {
  global macros core
  set box [$inst getBBox]
  set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$obox xMax])}]
    }
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$obox xMin] - [$box xMax])}]
    }
  }
  return $gap
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient], expected R0 or MY"
  }
  set side [pin_side $inst]
  set back [expr {$side eq "west" ? "east" : "west"}]
  if {[space $inst $side] < $channel} {
    fail [format "%s faces its pins %s into %.2f um, less than 14 um" $name $side [um [space $inst $side]]]
  }
  if {[space $inst $back] != 0 && [space $inst $back] < $channel} {
    fail [format "%s leaves %.2f um behind it, neither abutted nor a channel" $name [um [space $inst $back]]]
  }
  switch $master {
    fakeram_256x128 {
      if {[$box yMin] != [$core yMin]} {
        fail "$name is not flush with the south edge"
      }
    }
    fakeregfile_64x64 {
      if {[$core yMax] - [$box yMax] > 0.048 * $dbu} {
        fail "$name is not flush with the north edge"
      }
    }
    fakeram7_256x32 {
      if {$side ne "west"} {
        fail "$name faces $side, not the lanes"
      }
    }
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros placed as planned"
}

# KEEP-OUTS
# No row reaches into the 2 um halo around a macro, so legalization keeps
# every cell out of it. Cells themselves are judged once they are legalized:
# global placement still spreads them over macros and halos.
proc in_halo {box} {
  global macros halo
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set rows 0
foreach row [$block getRows] {
  incr rows [in_halo [$row getBBox]]
}
if {$rows} {
  fail "$rows rows reach into a macro keep-out"
} else {
  pass "no row reaches into a macro keep-out"
}

if {$::env(CHECK_LEGALIZED)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr intruders [in_halo [$inst getBBox]]
    }
  }
  if {$intruders} {
    fail "$intruders cells inside a macro keep-out"
  } else {
    pass "no cell inside a macro keep-out"
  }
} else {
  puts "note: cells not legalized yet, so only the rows are held to the keep-outs"
}

# PINS
# Every signal port stands where the pin map puts it: its edge, its layer,
# its position in the group's order, and fixed.
source $flow/pin_map.tcl
set before $failures
set die [$block getDieArea]
set mapped {}
foreach {edge layer first ports} $pin_map {
  set position [expr {round($first * $dbu)}]
  foreach name [pin_map_ports $ports] {
    lappend mapped $name
    set bterm [$block findBTerm $name]
    set wanted [format "%s %s at %.3f um" $edge $layer [um $position]]
    set position [expr {$position + round($pin_pitch * $dbu)}]
    if {$bterm eq "NULL"} {
      fail "the pin map names $name, which is no port"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      fail "port $name has [llength $bpins] pins, expected one with one shape"
      continue
    }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    switch $edge {
      north { set placed [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
      south { set placed [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
      east  { set placed [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
    set seen [format "%.3f um" [um $along]]
    if {!$placed || [[$box getTechLayer] getName] ne $layer || $along != $position - round($pin_pitch * $dbu)} {
      fail "port $name stands [[$box getTechLayer] getName] at $seen, expected $wanted"
    }
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      fail "port $name is [$bpin getPlacementStatus], not fixed"
    }
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[$bterm getName] ni $mapped} {
    fail "port [$bterm getName] is not in the pin map"
  }
}
if {$failures == $before} {
  pass "$pins ports fixed where the pin map puts them"
}

# ROUTING LAYERS
# Signal routing stops at M7 in every stage, and only the power grid uses M8 and M9.
proc script_text {path} {
  set channel [open $path]
  set text [regsub -all -line {^\s*#.*$} [read $channel] ""]
  close $channel
  return $text
}

set before $failures
foreach script {place.tcl cts.tcl route.tcl} {
  set text [script_text $flow/$script]
  set settings [regexp -all -inline {set_routing_layers[^\n]*} $text]
  if {![llength $settings]} {
    fail "$script sets no routing layers"
  }
  foreach line $settings {
    if {![regexp {\-signal M2-M7} $line] || ![regexp {\-clock M6-M7} $line]} {
      fail "$script: $line"
    }
  }
  if {[regexp {M8|M9} $text]} {
    fail "$script names M8 or M9"
  }
}
if {$failures == $before} {
  pass "signal routing stops at M7 in every stage"
}

# SCAN CHAINS
# Chain i runs from scan_in[i] to scan_out[i] through scan flops, possibly
# through buffers and inverters. Every chain stays in one clock domain and
# does not end on a flop whose data comes from another domain.
# From a net, through buffers and inverters only, the next scan input or
# the chain's own scan_out port.
proc next_link {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return ""
}

proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set domains [dict create]
set chained 0
for {set i 0} {$i < 10} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$i\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set end ""
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set link [next_link $net "scan_out\[$i\]"]
    if {$link eq "port" || $link eq ""} {
      set end $link
      break
    }
    lappend flops $link
    set net [[$link findITerm QN] getNet]
  }
  if {$end ne "port" || ![llength $flops]} {
    fail "chain $i does not reach scan_out\[$i\] from scan_in\[$i\]"
    continue
  }
  set sources [lsort -unique [lmap flop $flops {clock_source $flop}]]
  if {[llength $sources] != 1} {
    fail "chain $i crosses clocks: $sources"
  }
  dict incr domains [lindex $sources 0]
  incr chained [llength $flops]
  set last [lindex $flops end]
  set d_driver [[[$last findITerm D] getNet] getFirstOutput]
  if {$d_driver ne "NULL" && [[$d_driver getInst] findITerm CLK] ne "NULL" &&
      [clock_source [$d_driver getInst]] ne [lindex $sources 0]} {
    fail "chain $i ends on [$last getName], which samples another clock domain"
  }
}
set wanted {core_clk 8 smp_clk 1 fab_clk 1}
foreach {clock count} $wanted {
  if {![dict exists $domains $clock] || [dict get $domains $clock] != $count} {
    fail "[expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}] chains on $clock, expected $count"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {!$scan_flops} {
  fail "the design has no scan flops"
} elseif {$chained != $scan_flops} {
  fail "$chained flops on chains, $scan_flops scan flops in the design"
} else {
  pass "$chained scan flops on [dict size $domains] clock domains"
}

# SPARES
# Every spare_<group>_ group holds the plan's mix and its ties, fixed where
# the spare stage put it. Every input is tied low, at most eight loads a tie, every output is
# open, and no spare is a scan flop or on a clock net. Every row lies within
# 40 um of a group's center, and a quarter tile with 50 or more cells of the
# control logic has a group of its own, whose sites lie within 20 um of one.
# The spare stage gives a quarter its group from 40 such cells, so that
# legalization cannot move a quarter across the check's threshold. These
# rules hold for the groups as the spare stage placed them. A spare with a
# pin on a net of the design is in use: its pins are left to the change that
# used it, its group is no longer full, and every site must then still lie
# within 40 um of an unused spare of each kind.
set before $failures
set in_use 0
set used_cells [dict create]
set unused_kinds [dict create]
set group_mix {DFFHQNx1 2 INVx1 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO21x1 1 OA21x2 1 AO22x1 1 XNOR2x1 2 XOR2x1 1 TIELOx1 5}
set tie_fanout 8
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  fail "no spare cells"
}

set centers {}
dict for {group cells} $groups {
  set found [dict create]
  set sum_x 0
  set sum_y 0
  set full 1
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set used 0
    if {![string match TIELO* $master]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && ![string match spare_*_tie_*_net [$net getName]] &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set used 1
        }
      }
    }
    set kind [regsub {_ASAP7_75t_.*$} $master ""]
    if {$used} {
      incr in_use
      set full 0
      dict lappend used_cells $group "[$inst getName] ($kind)"
    } elseif {$kind ne "TIELOx1"} {
      dict lappend unused_kinds $group $kind
    }
    dict incr found $kind
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {!$used && ![string match DFF* $master] && ![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    if {[string match SDF* $master] || [$inst findITerm SI] ne "NULL"} {
      fail "[$inst getName] is a scan flop"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
        continue
      }
      if {$used} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* $master]} {
          if {$net eq "NULL"} {
            fail "[$inst getName] ties nothing"
            continue
          }
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$loads > $tie_fanout || [llength [$net getBTerms]]} {
            fail "[$inst getName] ties $loads loads, more than $tie_fanout"
          }
          foreach load [$net getITerms] {
            if {![string match spare_${group}_* [[$load getInst] getName]]} {
              fail "[$inst getName] ties [[$load getInst] getName], outside its group"
            }
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
          ![string match spare_${group}_tie_* [[$driver getInst] getName]]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied low by a spare tie of its group"
      } elseif {[$net getSigType] eq "CLOCK"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on a clock net"
      }
    }
  }
  foreach {cell count} $group_mix {
    set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
    if {$have != $count} {
      fail "spare group $group has $have $cell, the plan gives $count"
    }
  }
  if {[llength $cells] != 23} {
    fail "spare group $group has [llength $cells] cells, the plan gives 23"
  }
  lappend centers [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $group $full]
}

# Every spare still stands where the spare stage put it.
set spare_db [odb::dbDatabase_create]
odb::read_db $spare_db $build/spares/marimba_rlm.odb
set moved 0
set placed 0
foreach inst [[[$spare_db getChip] getBlock] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr placed
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL"} {
    fail "[$inst getName] of the spare stage is gone"
  } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    incr moved
  }
}
if {$moved} {
  fail "$moved of $placed spares stand elsewhere than the spare stage put them"
}
odb::dbDatabase_destroy $spare_db

proc nearest_group {x y {centers ""}} {
  if {$centers eq ""} {
    set centers $::centers
  }
  set best ""
  foreach center $centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set tile_width [expr {double([$core dx]) / 6}]
set tile_height [expr {double([$core dy]) / 4}]
set control_pattern {^u_(packet_|report_|window_controller|clock_control|config_regs)|^u_search_engine\.sequencer|^u_symbol_engine\.quality}
set control [dict create]
foreach inst [$block getInsts] {
  if {[regexp $control_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    set i [expr {min(11, int(2 * ($x - [$core xMin]) / $tile_width))}]
    set j [expr {min(7, int(2 * ($y - [$core yMin]) / $tile_height))}]
    dict incr control "$i $j"
  }
}
set dense {}
dict for {quarter count} $control {
  if {$count < 50} {
    continue
  }
  lassign $quarter i j
  set x_lo [expr {[$core xMin] + $i * $tile_width / 2}]
  set y_lo [expr {[$core yMin] + $j * $tile_height / 2}]
  set x_hi [expr {$x_lo + $tile_width / 2}]
  set y_hi [expr {$y_lo + $tile_height / 2}]
  set own 0
  foreach center $centers {
    lassign $center x y
    if {$x >= $x_lo && $x < $x_hi && $y >= $y_lo && $y < $y_hi} {
      set own 1
    }
  }
  if {!$own} {
    fail [format "quarter %d %d at %.1f %.1f um holds %d control cells and no spare group of its own" \
      $i $j [um $x_lo] [um $y_lo] $count]
  }
  lappend dense [list $x_lo $y_lo $x_hi $y_hi]
}

set worst 0
set worst_dense 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
    set distance [nearest_group $x $y]
    set worst [expr {max($worst, $distance)}]
    foreach area $dense {
      lassign $area x_lo y_lo x_hi y_hi
      if {$x >= $x_lo && $x < $x_hi && $y >= $y_lo && $y < $y_hi} {
        set worst_dense [expr {max($worst_dense, $distance)}]
      }
    }
  }
}
if {$worst > 40 * $dbu} {
  fail [format "a row site lies %.1f um from the nearest spare group, more than 40 um" [um $worst]]
}
if {$worst_dense > 20 * $dbu} {
  fail [format "a site of a control quarter lies %.1f um from the nearest spare group, more than 20 um" [um $worst_dense]]
}

# SPARES IN USE
# AO21x1 and OA21x2 serve as AND2x2 with their third input left on its tie.
# Only a kind that some group has run out of needs its distances measured
# again: for the others every group still serves.
set full_groups [lmap center $centers {if {![lindex $center 3]} continue; lindex $center 2}]
if {$in_use} {
  dict for {group cells} $used_cells {
    puts "spares in use in group $group: [join $cells {, }]"
  }
  puts "full groups: [llength $full_groups] of [llength $centers] ([join [lsort -integer $full_groups] { }])"
  set serves {AND2x2 {AND2x2 AO21x1 OA21x2}}
  foreach kind {DFFHQNx1 INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1 XNOR2x1 XOR2x1} {
    set takers [expr {[dict exists $serves $kind] ? [dict get $serves $kind] : [list $kind]}]
    set serving {}
    foreach center $centers {
      set group [lindex $center 2]
      set left [expr {[dict exists $unused_kinds $group] ? [dict get $unused_kinds $group] : {}}]
      if {[llength [lmap taker $takers {if {$taker ni $left} continue; set taker}]]} {
        lappend serving $center
      }
    }
    if {[llength $serving] == [llength $centers]} {
      continue
    }
    if {![llength $serving]} {
      fail "no unused spare serves as $kind"
      continue
    }
    set kind_worst 0
    set quarter_worst [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
        set distance [nearest_group $x $y $serving]
        set kind_worst [expr {max($kind_worst, $distance)}]
        foreach area $dense {
          lassign $area x_lo y_lo x_hi y_hi
          if {$x >= $x_lo && $x < $x_hi && $y >= $y_lo && $y < $y_hi} {
            dict set quarter_worst $area [expr {max($distance, [expr {[dict exists $quarter_worst $area] ? [dict get $quarter_worst $area] : 0}])}]
          }
        }
      }
    }
    if {$kind_worst > 40 * $dbu} {
      fail [format "a row site lies %.1f um from the nearest unused spare serving as %s, more than 40 um" [um $kind_worst] $kind]
    } else {
      pass [format "every site within %.1f um of an unused spare serving as %s (%d groups)" [um $kind_worst] $kind [llength $serving]]
    }
    dict for {area distance} $quarter_worst {
      if {$distance > 20 * $dbu} {
        lassign $area x_lo y_lo
        puts [format "control quarter at %.1f %.1f um: its farthest site lies %.1f um from an unused spare serving as %s" \
          [um $x_lo] [um $y_lo] [um $distance] $kind]
      }
    }
  }
  # A control quarter whose own group is in use has lost its nearest full
  # group. Its farthest site's distance to a full group is listed.
  set full_centers [lmap center $centers {if {![lindex $center 3]} continue; set center}]
  foreach area $dense {
    lassign $area x_lo y_lo x_hi y_hi
    foreach center $centers {
      lassign $center x y group full
      if {$full || $x < $x_lo || $x >= $x_hi || $y < $y_lo || $y >= $y_hi} {
        continue
      }
      set far 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$row_y < $y_lo || $row_y >= $y_hi} {
          continue
        }
        for {set site_x [expr {int($x_lo)}]} {$site_x < $x_hi} {incr site_x $dbu} {
          set far [expr {max($far, [nearest_group $site_x $row_y $full_centers])}]
        }
      }
      puts [format "control quarter at %.1f %.1f um lost its own full group %s; its farthest site lies %.1f um from a full group" \
        [um $x_lo] [um $y_lo] $group [um $far]]
    }
  }
}
if {$failures == $before} {
  pass [format "%d spare groups of 23 cells, %d full, %d spares in use, every site within %.1f um of a group, control quarters (%d) within %.1f um" \
    [dict size $groups] [llength $full_groups] $in_use [um $worst] [llength $dense] [um $worst_dense]]
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"

source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries slow $repair_vts
read_db $::env(BUILD_DIR)/global_place/marimba_rlm.odb
set out $::env(BUILD_DIR)/spares
file mkdir $out
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP MIX
# One group serves a late fix of a few gates: a counter's clear, one more
# term in an enable, an inverted polarity, one more flop of delay, a mux on
# a configuration bit or a small compare.
set group_mix {
  DFFHQNx1 2
  INVx1    3
  BUFx2    1
  NAND2x1  2
  NOR2x1   2
  AND2x2   1
  OR2x2    1
  AO21x1   1
  OA21x2   1
  AO22x1   1
  XNOR2x1  2
  XOR2x1   1
}
set spare_vt L
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set tie_fanout 8

# GROUP SITES
# A coarse grid of 6 x 4 tiles over the core gets a group at each tile's
# center. Each quarter tile that holds at least 40 named cells (registers,
# since gates are numbered) of the control logic at global placement gets a
# group of its own, and a tile whose four quarters all have one needs no
# center group.
set columns 6
set rows_of_tiles 4
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows_of_tiles}]
set control_pattern {^u_(packet_|report_|window_controller|clock_control|config_regs)|^u_search_engine\.sequencer|^u_symbol_engine\.quality}
set dense_count 40

set control [dict create]
foreach inst [$block getInsts] {
  if {![regexp $control_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set i [expr {min(2 * $columns - 1, int(2 * ($x - [$core xMin]) / $tile_width))}]
  set j [expr {min(2 * $rows_of_tiles - 1, int(2 * ($y - [$core yMin]) / $tile_height))}]
  dict incr control "$i $j"
}

set targets {}
for {set j 0} {$j < $rows_of_tiles} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set dense_quarters 0
    foreach {di dj} {0 0 1 0 0 1 1 1} {
      set quarter [list [expr {2 * $i + $di}] [expr {2 * $j + $dj}]]
      if {[dict exists $control $quarter] && [dict get $control $quarter] >= $dense_count} {
        incr dense_quarters
        lappend targets [list quarter \
          [expr {[$core xMin] + ([lindex $quarter 0] + 0.5) * $tile_width / 2}] \
          [expr {[$core yMin] + ([lindex $quarter 1] + 0.5) * $tile_height / 2}]]
      }
    }
    if {$dense_quarters < 4} {
      lappend targets [list tile \
        [expr {[$core xMin] + ($i + 0.5) * $tile_width}] \
        [expr {[$core yMin] + ($j + 0.5) * $tile_height}]]
    }
  }
}

# FREE ROW SEGMENTS
# Spares go on legal sites that no fixed cell holds (taps, end caps), and
# are fixed there, so that the legalizer places the design around them.
# Cells of the design are not yet legalized and do not count.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_gaps {row_index} {
  global row_list occupied
  lassign [lindex $row_list $row_index] y x_lo x_hi
  set taken {}
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 1] > $x_lo && [lindex $span 0] < $x_hi} {
        lappend taken $span
      }
    }
  }
  set gaps {}
  set start $x_lo
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $start} {
      lappend gaps [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$x_hi > $start} {
    lappend gaps [list $start $x_hi]
  }
  return $gaps
}

# Finds the free sites nearest to the target for a cell of the given width
# and marks them taken. Rows within 10 um of the target are searched.
proc place_near {inst target_x target_y} {
  global row_list occupied dbu
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost ""
  set index 0
  foreach row $row_list {
    lassign $row y x_lo x_hi site orient
    set dy [expr {abs($y + $height / 2 - $target_y)}]
    if {$dy > 10 * $dbu} {
      incr index
      continue
    }
    foreach gap [free_gaps $index] {
      lassign $gap lo hi
      set first [expr {$x_lo + (($lo - $x_lo + $site - 1) / $site) * $site}]
      set last [expr {$x_lo + (($hi - $width - $x_lo) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x_lo + round(($target_x - $width / 2.0 - $x_lo) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y $orient]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site within 10 um of ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) for [$inst getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend occupied $y [list $x [expr {$x + $width}]]
}

# GROUPS
# Every name starts with spare_. Inputs are tied low through tie cells of
# the group, at most eight loads each, and outputs stay open. Gates and
# ties are dont_touch. The flops are not, because the tree builder stops on
# a dont_touch register; their clock pins are tied, so that no clock net
# reaches them.
set group 0
set spare_count 0
set untouched {}
foreach target $targets {
  lassign $target kind target_x target_y
  set cells {}
  foreach {name count} $group_mix {
    set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
    for {set k 0} {$k < $count} {incr k} {
      set cell_name [string tolower [regsub {x[0-9p]+$} $name ""]]
      set inst [odb::dbInst_create $block $master spare_${group}_${cell_name}_$k]
      place_near $inst $target_x $target_y
      lappend cells $inst
    }
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie_index]
    place_near $tie $target_x $target_y
    set net [odb::dbNet_create $block spare_${group}_tie_${tie_index}_net]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend untouched $tie $net
    incr tie_index
  }
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      lappend untouched $inst
    }
  }

  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  puts [format "spares: group %d (%s) at %.1f %.1f um, %d cells and %d ties" $group $kind \
    [expr {$sum_x / [llength $cells] / double($dbu)}] [expr {$sum_y / [llength $cells] / double($dbu)}] \
    [llength $cells] $tie_index]
  incr spare_count [expr {[llength $cells] + $tie_index}]
  incr group
}

# Supplies are connected first, because global_connect skips a cell that is
# already dont_touch.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spares: $group groups, $spare_count cells"

write_db $out/marimba_rlm.odb

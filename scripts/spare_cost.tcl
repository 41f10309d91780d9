# Cell utilization around each spare group's center, and the worst setup
# and hold slack of the flop D pins and macro inputs within 10 um of it, on
# a database with spares or on one without, with placement parasitics and
# propagated clocks once the tree is built. The group centers come from
# COST_SPARES_DB and are applied to COST_DB.
source flow/settings.tcl
set corner $::env(COST_CORNER)
set radius 10.0

set spare_db [odb::dbDatabase_create]
odb::read_db $spare_db $::env(COST_SPARES_DB)
set spare_block [[$spare_db getChip] getBlock]
set dbu [$spare_block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$spare_block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
  }
}
if {![dict size $groups]} {
  error "spare_cost: $::env(COST_SPARES_DB) holds no spares"
}
set centers {}
dict for {group points} $groups {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  lappend centers [list $group [expr {double($sum_x) / [llength $points] / $dbu}] \
    [expr {double($sum_y) / [llength $points] / $dbu}]]
}
odb::dbDatabase_destroy $spare_db

read_libraries [list $corner] $repair_vts
read_db $::env(COST_DB)
set block [ord::get_db_block]

# Clocks are propagated once the tree exists, and ideal before.
set tree [expr {[$block findInst clk_trunk_0] ne "NULL"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Cell area over row area within 5 um of each center, spares included.
set window 5.0
set row_area [dict create]
set cell_area [dict create]
foreach center $centers {
  dict set row_area [lindex $center 0] 0.0
  dict set cell_area [lindex $center 0] 0.0
}
proc overlap {box center_x center_y} {
  global dbu window
  set dx [expr {min([$box xMax] / double($dbu), $center_x + $window) - max([$box xMin] / double($dbu), $center_x - $window)}]
  set dy [expr {min([$box yMax] / double($dbu), $center_y + $window) - max([$box yMin] / double($dbu), $center_y - $window)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach center $centers {
    lassign $center group center_x center_y
    dict set row_area $group [expr {[dict get $row_area $group] + [overlap $box $center_x $center_y]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach center $centers {
    lassign $center group center_x center_y
    if {abs([$box xMin] / double($dbu) - $center_x) < $window + 2 && abs([$box yMin] / double($dbu) - $center_y) < $window + 1} {
      dict set cell_area $group [expr {[dict get $cell_area $group] + [overlap $box $center_x $center_y]}]
    }
  }
}

set near [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach center $centers {
    lassign $center group center_x center_y
    if {abs($x - $center_x) + abs($y - $center_y) <= $radius} {
      dict lappend near $group $inst
    }
  }
}

set all_setup ""
set all_hold ""
set densities {}
foreach center [lsort -integer -index 0 $centers] {
  lassign $center group center_x center_y
  set setup ""
  set hold ""
  set count 0
  if {[dict exists $near $group]} {
    foreach inst [dict get $near $group] {
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match -nocase *clk* $pin_name] ||
            ([[$inst getMaster] isSequential] && $pin_name ne "D")} {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {[string is double -strict $max] && abs($max) < 1e20} {
          set setup [expr {$setup eq "" ? $max : min($setup, $max)}]
          incr count
        }
        if {[string is double -strict $min] && abs($min) < 1e20} {
          set hold [expr {$hold eq "" ? $min : min($hold, $min)}]
        }
      }
    }
  }
  set rows [dict get $row_area $group]
  set density [expr {$rows > 0 ? 100.0 * [dict get $cell_area $group] / $rows : 0.0}]
  lappend densities $density
  puts [format "group %2d at %6.1f %6.1f um: utilization %5.1f%%, %4d endpoints, setup %s ps, hold %s ps" \
    $group $center_x $center_y $density $count \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  if {$setup ne ""} {
    set all_setup [expr {$all_setup eq "" ? $setup : min($all_setup, $setup)}]
  }
  if {$hold ne ""} {
    set all_hold [expr {$all_hold eq "" ? $hold : min($all_hold, $hold)}]
  }
}
puts [format "spare_cost %s %s: worst setup %.1f ps, worst hold %.1f ps near the groups, utilization around them %.1f%% on average and %.1f%% at most; whole design setup %.1f ps, hold %.1f ps" \
  $::env(COST_DB) [dict get $corner_codes $corner] $all_setup $all_hold \
  [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}] [tcl::mathfunc::max {*}$densities] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

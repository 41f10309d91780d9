read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# The group to remove stands in the quarter tile with the most control cells.
set tile_width [expr {double([$core dx]) / 6}]
set tile_height [expr {double([$core dy]) / 4}]
set control_pattern {^u_(packet_|report_|window_controller|clock_control|config_regs)|^u_search_engine\.sequencer|^u_symbol_engine\.quality}
set control [dict create]
foreach inst [$block getInsts] {
  if {[regexp $control_pattern [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict incr control "[expr {min(11, int(2 * ($x - [$core xMin]) / $tile_width))}]\
      [expr {min(7, int(2 * ($y - [$core yMin]) / $tile_height))}]"
  }
}
set quarter [lindex [lsort -stride 2 -index 1 -integer -decreasing $control] 0]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set removed ""
dict for {group cells} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set i [expr {int(2 * ($sum_x / [llength $cells] - [$core xMin]) / $tile_width)}]
  set j [expr {int(2 * ($sum_y / [llength $cells] - [$core yMin]) / $tile_height)}]
  if {"$i $j" eq $quarter} {
    set removed $group
    foreach net [$block getNets] {
      if {[string match spare_${group}_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst $cells {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
if {$removed eq ""} {
  error "remove_spare_group: no spare group in quarter $quarter"
}
foreach net [$block getNets] {
  if {[string match spare_${removed}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "remove_spare_group: group $removed removed from quarter $quarter"
write_db $::env(SPOILED_DB)

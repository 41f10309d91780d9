set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
source $::env(FLOW_DIR)/pin_map.tcl

# PLACE BY MAP
# Every pin is fixed here (FIRM, which DEF writes as FIXED), at the
# floorplan, so that no later stage can move it. A signal port that the map
# leaves out stops the stage.
set mapped {}
foreach {edge layer first ports} $pin_map {
  set position $first
  foreach name [pin_map_ports $ports] {
    set depth [expr {$name eq "core_clk" ? 0.192 : 0.084}]
    switch $edge {
      north { set location [list $position [expr {$die_height - $depth / 2}]] }
      south { set location [list $position [expr {$depth / 2}]] }
      east  { set location [list [expr {$die_width - $depth / 2}] $position] }
    }
    set size [expr {$edge eq "east" ? [list $depth 0.024] : [list 0.024 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    lappend mapped $name
    set position [expr {$position + $pin_pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $mapped} {
    error "pins: port [$bterm getName] is not in the pin map"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "pins: [llength $mapped] ports placed by the pin map and fixed"

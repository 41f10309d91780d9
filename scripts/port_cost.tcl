source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries slow $repair_vts
read_db $::env(PORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clocks are ideal until the tree is built.
if {$::env(PORT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$::env(PORT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# PORT GROUPS
# Worst setup slack through the group's ports at SS, and the half perimeter
# of the nets from the ports to their first cells.
set groups {
  fab_in   {fab_in_data* fab_in_valid fab_out_ready}
  fab_out  {fab_out_data* fab_out_valid fab_in_ready}
  smp_in   {smp_data* smp_valid}
  smp_out  {smp_rf_on}
}
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set output [open $::env(PORT_OUT) w]
puts $output [format "%-8s %6s %12s %12s" group ports "setup (ps)" "port nets (um)"]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set worst 1e9
  set length 0
  foreach port $ports {
    set worst [expr {min($worst, [get_property $port slack_max])}]
    set bterm [$block findBTerm [get_full_name $port]]
    set length [expr {$length + [net_hpwl [$bterm getNet]]}]
  }
  puts $output [format "%-8s %6d %12.1f %12.1f" $group [llength $ports] $worst [expr {double($length) / $dbu}]]
}

# CONGESTION BY EDGE
# Global route on the stage's placement, then the overflowing cells of the
# routing grid within 20 um of the north and of the east edge.
global_route -allow_congestion -congestion_report_file $::env(PORT_OUT).congestion
set die [$block getDieArea]
set strip [expr {20 * $dbu}]
set north 0
set east 0
set total 0
if {[file exists $::env(PORT_OUT).congestion]} {
  set input [open $::env(PORT_OUT).congestion]
  foreach line [split [read $input] \n] {
    if {![regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\),?\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    incr total
    if {$y2 * $dbu >= [$die yMax] - $strip} { incr north }
    if {$x2 * $dbu >= [$die xMax] - $strip} { incr east }
  }
  close $input
}
puts $output [format "overflow cells: %d in all, %d within 20 um of the north edge, %d of the east edge" \
  $total $north $east]
close $output
puts "port_cost: wrote $::env(PORT_OUT)"

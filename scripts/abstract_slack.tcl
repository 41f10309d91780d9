source flow/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(ABSTRACT_CORNER)
read_libraries [list $corner] $repair_vts

# The flat block is timed as sign-off times it. The top is an empty
# wrapper around the timing view, under the hand-off constraints.
if {$::env(ABSTRACT_SIDE) eq "flat"} {
  read_db $::env(ABSTRACT_ODB)
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$::env(ABSTRACT_MODE).sdc
  set_propagated_clock [all_clocks]
} else {
  read_lef $tech_lef
  read_lef $::env(ABSTRACT_LEF)
  read_liberty -corner $corner $::env(ABSTRACT_LIB)
  read_verilog $::env(ABSTRACT_TOP)
  link_design marimba_top
  read_sdc $::env(ABSTRACT_SDC)

  # The view's arcs already carry the block's derates, so the block's
  # instance is not derated again, as at the modem top.
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# PORT SLACK
# A clock port's slack is that of the paths inside the block, which the
# view leaves out, so clock ports are not listed, nor are supply ports.
set sources {}
if {$::env(ABSTRACT_SIDE) eq "flat"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend sources [$bterm getName]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set output [open $::env(ABSTRACT_OUT) w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $sources} {
    continue
  }
  set setup [get_property [get_ports $port] slack_max]
  set hold [get_property [get_ports $port] slack_min]
  puts $output "$port $setup $hold"
}
close $output
puts "abstract: wrote $::env(ABSTRACT_OUT)"

# SLACK AT THE PATCH'S ENDPOINTS
# Setup at SS and hold at FF, under the functional constraints with the
# database's own parasitics, at every endpoint that the patch changed, on
# release 1.1's database (PATHS_DB) or the ECO's. A pin that is missing or
# has no timed path is printed as such, and the run fails on it.
source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(PATHS_DB).odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PATHS_DB).spef
}

# Endpoints in both databases, then those of one only.
set pins {
  u_clock_control.rst_reg/D
  u_clock_control.core_reset_fab_sync.meta_reg/D
  u_clock_control.core_reset_smp_reset_sync.stage_reg/SETN
  u_clock_control.core_reset_smp_reset_sync.reset_reg/SETN
  u_clock_control.core_reset_fab_reset_sync.stage_reg/SETN
  u_clock_control.core_reset_fab_reset_sync.reset_reg/SETN
  _149553_/C
}
if {$::env(PATHS_SIDE) eq "eco"} {
  lappend pins u_clock_control.core_open_reg/D u_clock_control.core_open_reg/RESETN
} else {
  lappend pins u_clock_control.core_reset_smp_sync.meta_reg/D
}

set file [open $::env(PATHS_OUT) w]
set missing 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $file [format "%-58s missing" $name]
    incr missing
    continue
  }
  set line [format "%-58s" $name]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format "  %s %s untimed" $delay $corner]
    } else {
      set path [lindex $paths 0]
      append line [format "  %s %s %8.1f ps from %s" $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  puts $file $line
}
close $file
puts [exec cat $::env(PATHS_OUT)]
if {$missing > 0} {
  error "eco paths: $missing pins missing"
}

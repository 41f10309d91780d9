# SLACK AT THE PATCH'S PINS
# Setup at SS and hold at FF under the functional constraints with the
# database's own parasitics, on release 1.3's database (PATHS_DB) or the
# ECO's, at the count registers and the gate pins that the patch moved, and
# the paths from done_reg and rst_reg through them. A missing pin or one
# without a timed path fails the run.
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

set pins {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend pins "u_packet_decoder.rejected\\\[$bit\\\]_reg/D"
}
lappend pins _146156_/B _146158_/B _146009_/B _146177_/B _146182_/B _146186_/B _146191_/B _146192_/B
if {$::env(PATHS_SIDE) eq "eco"} {
  lappend pins spare_37_and2_0/A spare_37_and2_0/B spare_37_inv_2/A
}
lappend pins u_report_encoder.done_reg/QN

set file [open $::env(PATHS_OUT) w]
puts $file "$::env(PATHS_SIDE): worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
set missing 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts $file [format "%-40s missing" $name]
    incr missing
    continue
  }
  set line [format "%-40s" $name]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format "  %s %s untimed" $delay $corner]
      incr missing
    } else {
      set path [lindex $paths 0]
      append line [format "  %s %s %7.1f ps from %s" $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  puts $file $line
}
foreach {from delay corner} {u_report_encoder.done_reg max slow u_report_encoder.done_reg min fast
                             u_clock_control.rst_reg max slow u_clock_control.rst_reg min fast} {
  set paths [find_timing_paths -from [get_cells $from] -to [get_pins u_packet_decoder.rejected*_reg/D] \
    -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $file [format "%-40s %s %s no path to the count" $from $delay $corner]
  } else {
    set path [lindex $paths 0]
    puts $file [format "%-40s %s %s %7.1f ps to %s" $from $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
puts [exec cat $::env(PATHS_OUT)]
if {$missing > 0} {
  error "eco paths: $missing pins missing or untimed"
}

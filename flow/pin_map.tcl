# PIN MAP
# One row a group: edge, layer, position of the first pin along the edge in
# um, and the ports in order from west to east on the north edge and from
# south to north on the east edge. A bus written NAME[A:B] runs from bit A
# to bit B. Pins of a group stand one pin pitch apart, on every other
# track of their layer.
set pin_pitch 0.096
set pin_map {
  south M5   2.988 {core_clk}
  north M5 100.476 {core_rst_n scan_en scan_in[0:9] scan_out[0:9]}
  north M5 113.916 {fab_in_data[0:63] fab_in_valid fab_in_ready fab_clk fab_rst_n
                    fab_out_data[0:63] fab_out_valid fab_out_ready}
  east  M4  79.644 {smp_clk smp_valid smp_rst_n smp_rf_on smp_data[0:63]}
}

proc pin_map_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

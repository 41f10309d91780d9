source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(FLOORPLAN_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

# OUTLINE
# Fixed at RTL freeze from the frozen netlist (cells and macros at 54% of a
# 1.5:1 core, snapped to the site and the row pair), so that cells added by
# later stages cannot move it.
set core_width 223.344
set core_height 149.04
set margin 2.16
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Origins snap down to the M4 pitch, so the macros' M4 pins sit on tracks.
proc place_at {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set ring [macros_of $block fakeram_256x128]
set taps [macros_of $block fakeram7_256x32]
set banks [macros_of $block fakeregfile_64x64]
if {[llength $ring] != 4 || [llength $taps] != 1 || [llength $banks] != 4} {
  error "floorplan: expected 4 ring, 1 tap store and 4 FFT macros, found\
    [llength $ring], [llength $taps], [llength $banks]"
}

# Each channel takes the pin escape of the macros that face it, with room
# for five hold buffers an input, and stays at least 14 um wide because
# narrower row segments beside a macro get no tap.
set channel 14.0
lassign [size_of [lindex $ring 0]] ring_width ring_height

# Ring pairs stand back to back on the south edge, so one channel serves
# two pin edges. Bank 0 and 2 face west, bank 1 and 3 face east.
set x [expr {floor(($core_ux - $channel - 2 * $ring_width) / 0.054) * 0.054}]
place_at [lindex $ring 2] $x $core_ly R0
place_at [lindex $ring 3] [expr {$x + $ring_width}] $core_ly MY
set x [expr {$x - $channel - 2 * $ring_width}]
place_at [lindex $ring 0] $x $core_ly R0
place_at [lindex $ring 1] [expr {$x + $ring_width}] $core_ly MY
set ring_west $x

# Tap store faces the lanes across the fetch channel, at the ring's mid height
lassign [size_of [lindex $taps 0]] tap_width tap_height
place_at [lindex $taps 0] [expr {$ring_west - $channel - $tap_width}] \
  [expr {$core_ly + ($ring_height - $tap_height) / 2}] R0

# FFT banks in two back-to-back pairs on the north edge, centered over the ring
lassign [size_of [lindex $banks 0]] bank_width bank_height
set fft_width [expr {4 * $bank_width + $channel}]
set ring_center [expr {($ring_west + $core_ux) / 2}]
set x [expr {round(($ring_center - $fft_width / 2) / 0.054) * 0.054}]
set y [expr {$core_uy - $bank_height}]
place_at [lindex $banks 0] $x $y R0
place_at [lindex $banks 1] [expr {$x + $bank_width}] $y MY
set x [expr {$x + 2 * $bank_width + $channel}]
place_at [lindex $banks 2] $x $y R0
place_at [lindex $banks 3] [expr {$x + $bank_width}] $y MY

# ROWS AND TAPS
# Rows stop 2 um short of every macro to leave its pins an escape on M2 and M3.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# PINS
source $::env(FLOW_DIR)/pins.tcl

write_db $out/marimba_rlm.odb

# Prints the [power] feed points of signoff/marimba_rlm.toml from the power
# grid database: openroad -exit -no_init scripts/bump_sources.tcl
#
# The modem's bumps stand 50 um apart for each rail, VDD at 25 + 50k um and
# VSS halfway between, in both directions. A bump's 16 um pad joins every M9
# strap of its net beneath it, so each strap under a pad gets three points
# along the pad's height.
read_db $::env(BUILD_DIR)/pdn/marimba_rlm.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_pad 8.0

# STRAPS
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps($name)]} {
    error "bump_sources: no M9 straps on $name"
  }
}

# BUMPS
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
foreach {name first} {VDD 25.0 VSS 50.0} {
  set lines {}
  for {set bump_y $first} {$bump_y <= $height} {set bump_y [expr {$bump_y + 50.0}]} {
    for {set bump_x $first} {$bump_x <= $width} {set bump_x [expr {$bump_x + 50.0}]} {
      set points {}
      foreach strap $straps($name) {
        lassign $strap x y_min y_max
        if {abs($x - $bump_x) > $half_pad} {
          continue
        }
        foreach dy [list -$half_pad 0.0 $half_pad] {
          set y [expr {min(max($bump_y + $dy, $y_min + 0.5), $y_max - 0.5)}]
          lappend points [format {["M9", %.2f, %.2f]} $x $y]
        }
      }
      if {![llength $points]} {
        error "bump_sources: no $name strap lies under the bump at $bump_x $bump_y"
      }
      lappend lines [join $points ", "]
    }
  }
  puts "sources.$name = \[\n  [join $lines ",\n  "],\n\]"
}

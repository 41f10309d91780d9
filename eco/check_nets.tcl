# DESIGN RULES AROUND THE NEW WIRES
# The scratch session holds the other nets as special wires, against which
# the router does not check every rule (corner spacing among them). The
# router's checker runs on the copied database around the changed nets, and
# each violation that involves one of them becomes a keep-out box on its
# layer for the next routing attempt.
read_db $::env(ECO_OUT)/routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set file [open $::env(ECO_OUT)/changed_nets.txt]
foreach line [split [string trim [read $file]] \n] {
  lappend names [lindex $line 0]
}
close $file

set box {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set bbox [$iterm getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
lassign $box x1 y1 x2 y2
set margin [expr {2 * $dbu}]
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $::env(ECO_OUT)/check_drc.rpt -marker_name eco

set found 0
set keepout [open $::env(ECO_OUT)/keepout.txt a]
set file [open $::env(ECO_OUT)/check_drc.rpt]
set type ""
set sources {}
foreach line [split [read $file] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {srcs: (.*)$} $line -> list]} {
    set sources [lmap source $list {regsub {^net:} $source ""}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
    set ours [lmap source $sources {if {$source ni $names} continue; set source}]
    if {[llength $ours]} {
      incr found
      puts "check_nets: $type on $layer at $bx1 $by1 involves [join $sources { and }]"
      set pad 0.05
      puts $keepout [format "%s %d %d %d %d" $layer [expr {round(($bx1 - $pad) * $dbu)}] [expr {round(($by1 - $pad) * $dbu)}] \
        [expr {round(($bx2 + $pad) * $dbu)}] [expr {round(($by2 + $pad) * $dbu)}]]
    }
  }
}
close $file
close $keepout
puts "check_nets: $found violations on the changed nets"
if {$found} {
  exit 2
}

# SHORT CORE RESET PULSE: FUNCTIONAL ECO ON RELEASE 1.1'S ROUTED DATABASE
# The patched clock_control (eco/rtl.diff) changes four things in the
# netlist, written out below gate by gate from the patched synthesis:
#   1. rst holds itself while any of core_reset_delay[6:0] is set;
#   2. a new flop, core_open, which core_rst_n clears at once and which
#      reopens the sample and fabric ports once the core has let a pulse pass
#      or has left its reset; it drives the set pins of the smp and fab
#      reset synchronizers in place of core_rst_n;
#   3. the fabric side's core reset synchronizer takes rst in place of
#      ~core_rst_n;
#   4. the sample side's plain synchronizer of ~core_rst_n goes, and the
#      sample push reads the reset synchronizer's output in its place.
# The patch is the smallest set of gates with these functions; equiv proves
# the result equal to the patched synthesis. Every other cell keeps its
# place: new cells go into sites that hold only fill, as near their pins as
# such sites allow, and only nets whose pins changed are routed again.
source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(ECO_START)/marimba_rlm.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/clock_report.tcl

set out $::env(ECO_OUT)
file mkdir $out
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START)/marimba_rlm.spef
}
utl::teeFileBegin $out/before.rpt
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd

# Each net's pins and their cells' places and masters.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

# HELPERS
# Every name is looked up and a missing one stops the run, so the patch
# cannot fall silently on a database that differs from release 1.1's.
proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_reset: no cell $name"
  }
  return $inst
}
proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_reset: no net $name"
  }
  return $net
}
proc pin_net {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_reset: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}
# Moves one pin to another net, after checking the net it leaves.
proc move_pin {inst_name pin from to} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne [$from getName]} {
    error "eco_reset: $inst_name/$pin is on [[$iterm getNet] getName], not [$from getName]"
  }
  $iterm disconnect
  $iterm connect $to
  puts "eco_reset: $inst_name/$pin moves from [$from getName] to [$to getName]"
}
# Cells and nets changed from here on are known to the incremental router.
global_route -start_incremental

set added {}
# Adds a cell with its pins given as pin net pairs. An output net that does
# not exist yet is created.
proc add_cell {name master_name pins} {
  global added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_reset: no master $master_name"
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $master_name] && $master_name ne [lindex $::tie_high 0]} {
      error "eco_reset: $master_name is barred"
    }
  }
  # Verilog bars a cell and a net of one name.
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco_reset: the name $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {[$block findInst $net_name] ne "NULL"} {
        error "eco_reset: the net name $net_name is a cell's"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  puts "eco_reset: adds $name ($master_name)"
  return $inst
}

# THE NETS THAT THE PATCH READS
set rst_n_bar [pin_net u_clock_control.rst_reg QN]
set seen_bar [pin_net u_clock_control.core_reset_seen_sync.q_reg QN]
set core_reset_async_bar [pin_net u_clock_control.core_reset_sync.reset_reg QN]
set rst_held [pin_net u_clock_control.rst_reg D]
set core_clock [pin_net u_clock_control.rst_reg CLK]
set scan_enable [pin_net u_clock_control.rst_reg SE]
# core_rst_n as buffered for the core's own reset synchronizer.
set core_rst_n_buffered [pin_net u_clock_control.core_reset_sync.reset_reg SETN]
set delay_bar {}
foreach bit {0 1 2 3 4 5 6} {
  lappend delay_bar [[pin_net "u_clock_control.core_reset_delay\\\[$bit\\\]_reg" QN] getName]
}
set smp_sync_bar [pin_net u_clock_control.core_reset_smp_sync.q_reg QN]
set smp_reset_bar [pin_net u_clock_control.core_reset_smp_reset_sync.reset_reg QN]
set fab_sync_d [pin_net u_clock_control.core_reset_fab_sync.meta_reg D]
set chain_8_head [pin_net u_clock_control.core_reset_smp_sync.meta_reg SI]

# 1. RST HOLDS ITSELF
# D = (core_reset_seen & core_reset_delay[13]) | (rst & |core_reset_delay[6:0]).
# The first term is the released NOR2 on the flops' inverted outputs.
add_cell eco_reset_delay_low03 AND4x1_ASAP7_75t_R [list A [lindex $delay_bar 0] B [lindex $delay_bar 1] \
  C [lindex $delay_bar 2] D [lindex $delay_bar 3] Y eco_reset_delay_low03_net]
add_cell eco_reset_delay_low46 AND3x1_ASAP7_75t_R [list A [lindex $delay_bar 4] B [lindex $delay_bar 5] \
  C [lindex $delay_bar 6] Y eco_reset_delay_low46_net]
add_cell eco_reset_delay_low AND2x2_ASAP7_75t_R {A eco_reset_delay_low03_net B eco_reset_delay_low46_net Y eco_reset_delay_low_net}
add_cell eco_reset_rst_hold NOR2x1_ASAP7_75t_R [list A [$rst_n_bar getName] B eco_reset_delay_low_net Y eco_reset_rst_hold_net]
set rst_d_old [$rst_held getName]
add_cell eco_reset_rst_next OR2x2_ASAP7_75t_R [list A $rst_d_old B eco_reset_rst_hold_net Y eco_reset_rst_next_net]
move_pin u_clock_control.rst_reg D $rst_held [net eco_reset_rst_next_net]

# 2. CORE_OPEN
# core_open <= scan_en | !(core_reset_async | core_reset_seen | rst), cleared
# by core_rst_n. The flop keeps its register name from the patched RTL.
add_cell eco_reset_quiet AND2x2_ASAP7_75t_R [list A [$rst_n_bar getName] B [$seen_bar getName] Y eco_reset_quiet_net]
add_cell eco_reset_open_next AO21x1_ASAP7_75t_R [list A1 eco_reset_quiet_net A2 [$core_reset_async_bar getName] \
  B [$scan_enable getName] Y eco_reset_open_next_net]
add_cell eco_reset_open_tie [lindex $tie_high 0] [list [lindex $tie_high 1] eco_reset_open_tie_net]
add_cell u_clock_control.core_open_reg DFFASRHQNx1_ASAP7_75t_$flop_vt [list CLK [$core_clock getName] \
  D eco_reset_open_next_net RESETN [$core_rst_n_buffered getName] SETN eco_reset_open_tie_net QN eco_reset_open_bar_net]
add_cell eco_reset_open INVx2_ASAP7_75t_R {A eco_reset_open_bar_net Y u_clock_control.core_open}
set core_open [net u_clock_control.core_open]
foreach sync {core_reset_smp_reset_sync core_reset_fab_reset_sync} {
  foreach flop {stage_reg reset_reg} {
    set name u_clock_control.$sync.$flop
    move_pin $name SETN [pin_net $name SETN] $core_open
  }
}

# 3. THE FABRIC SIDE'S SYNCHRONIZER TAKES RST
add_cell eco_reset_rst_fab INVx1_ASAP7_75t_R [list A [$rst_n_bar getName] Y eco_reset_rst_fab_net]
move_pin u_clock_control.core_reset_fab_sync.meta_reg D $fab_sync_d [net eco_reset_rst_fab_net]

# 4. THE SAMPLE PUSH READS THE RESET SYNCHRONIZER
# The push logic reads the inverted synchronizer output on one AND input,
# and the reset synchronizer's inverted output is the same polarity.
set push_loads {}
foreach iterm [$smp_sync_bar getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && ![string match u_clock_control.core_reset_smp_sync.* $name]} {
    lappend push_loads [list $name [[$iterm getMTerm] getName]]
  }
}
# The scan chain's next link keeps its hold buffer and now starts at the
# chain's scan-in buffer, where the removed synchronizer's first flop did.
foreach load $push_loads {
  lassign $load name pin
  if {[string match hold* $name]} {
    move_pin $name $pin $smp_sync_bar $chain_8_head
  } else {
    move_pin $name $pin $smp_sync_bar $smp_reset_bar
  }
}

# SWEEP
# The two synchronizer flops go, and then, net by net from the ones that
# lost a load, every cell whose outputs no longer reach one: the inverter
# and hold buffer between the flops, and the inverter and buffers that
# carried ~core_rst_n to both synchronizers. A net left with no pin goes too.
set removed {}
set emptied 0
proc remove_cell {inst} {
  global removed touched
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  odb::dbInst_destroy $inst
}
set touched [list [$smp_sync_bar getName] [$fab_sync_d getName] [$rst_held getName]]
foreach name {u_clock_control.core_reset_smp_sync.meta_reg u_clock_control.core_reset_smp_sync.q_reg} {
  remove_cell [inst $name]
}
while {[llength $touched] > 0} {
  set name [lindex $touched 0]
  set touched [lrange $touched 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set cell [$driver getName]
    if {![regexp {^(_\d+_|place\d+|load_slew\d+|wire\d+|hold\d+)$} $cell]} {
      error "eco_reset: $cell ([[$driver getMaster] getName]) has lost its loads but is not a gate or buffer of the flow"
    }
    remove_cell $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
foreach entry $removed {
  puts "eco_reset: removes [lindex $entry 0] ([lindex $entry 1])"
}
puts "eco_reset: [llength $removed] cells and $emptied nets removed"

# PLACEMENT IN FILL SITES
# A fill cell is a CORE_SPACER. Each row's fill cells are merged into runs
# of touching cells; a new cell goes into the nearest run that is wide
# enough, at the site nearest the mean of its nets' other pins, and the fill
# cells under it are removed. The fill stage of finish_route.tcl fills what
# is left of the run.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Each run is its first and last x.
proc fill_runs {cells} {
  set runs {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x1 x2
    if {[llength $runs] > 0 && [lindex $runs end 1] == $x1} {
      lset runs end 1 $x2
    } else {
      lappend runs [list $x1 $x2]
    }
  }
  return $runs
}

proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set n 0
    set sx 0.0
    set sy 0.0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    # A clock leaf or scan-enable net spans many cells: the cell follows its
    # logic, not them.
    if {$n > 0 && $n <= 8} {
      lappend xs [expr {$sx / $n}]
      lappend ys [expr {$sy / $n}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco_reset: [$inst getName] has no placed neighbour"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed_report {}
# A cell whose nets reach no placed cell yet waits for a later round.
set pending $added
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    if {[catch {pin_centre $inst} centre]} {
      lappend waiting $inst
      continue
    }
    lassign $centre tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    set ordered [lsort -integer -index 1 [lmap y [dict keys $fill_by_row] {list $y [expr {abs($y - $ty)}]}]]
    foreach entry $ordered {
      lassign $entry y dy
      if {$best ne "" && $dy >= [lindex $best 0]} {
        break
      }
      foreach run [fill_runs [dict get $fill_by_row $y]] {
        lassign $run x1 x2
        if {$x2 - $x1 < $width} {
          continue
        }
        set x [expr {$tx - $width / 2}]
        set x [expr {$x1 + (($x - $x1) / $site_width) * $site_width}]
        set x [expr {max($x1, min($x, $x2 - $width))}]
        set cost [expr {abs($x - $tx + $width / 2) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "eco_reset: no fill run is wide enough for [$inst getName]"
    }
    lassign $best cost x y
    set kept {}
    foreach cell [dict get $fill_by_row $y] {
      lassign $cell x1 x2 fill
      if {$x1 < $x + $width && $x2 > $x} {
        odb::dbInst_destroy $fill
      } else {
        lappend kept $cell
      }
    }
    dict set fill_by_row $y $kept
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_report [format "%-36s %-28s x %8.3f y %8.3f, %5.2f um from its nets' centre" \
      [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$cost / 1000.0}]]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco_reset: [lmap inst $waiting {$inst getName}] reach no placed cell"
  }
  set pending $waiting
}
global_connect

# PATCH REPORT
set file [open $out/patch.rpt w]
puts $file "cells added: [llength $added]"
foreach line $placed_report {
  puts $file "  $line"
}
puts $file "cells removed: [llength $removed]"
foreach entry $removed {
  lassign $entry name master location
  puts $file [format "  %-48s %-28s x %8.3f y %8.3f" $name $master \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
close $file
puts [exec cat $out/patch.rpt]

# SCAN CHAINS
# The chain list of release 1.1 without the removed flops.
set removed_names [lmap entry $removed {string map {\\ {}} [lindex $entry 0]}]
set in [open $::env(ECO_START_CHAINS)]
set chains {}
foreach line [split [string trimright [read $in] \n] \n] {
  if {[regexp {^chain (\S+) (\S+) (\d+) (\S+)$} $line -> id clock length polarity]} {
    lappend chains [list $id $clock $polarity {}]
  } else {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ni $removed_names} {
      lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
    }
  }
}
close $in
set file [open $out/scan_chains.txt w]
foreach chain $chains {
  lassign $chain id clock polarity flops
  puts $file "chain $id $clock [llength $flops] $polarity"
  foreach flop $flops {
    puts $file "  $flop"
  }
}
close $file

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the others
# keep theirs.
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_reset: net $name is routed again"
    incr changed
  }
}
puts "eco_reset: $changed nets routed again"

# A pin that the router of an earlier attempt reported without an access
# point (DRT-1231) has its net routed again from the guides.
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set file [open $::env(ECO_REROUTE_PINS)]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco_reset: pin $pin from the router's report is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_reset: [$net getName] on $pin routed again"
  }
  close $file
}
global_route -end_incremental

set stage eco_reset
source $::env(FLOW_DIR)/finish_route.tcl

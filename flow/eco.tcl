source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(BUILD_DIR)/route/marimba_rlm.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/buffer_loads.tcl

set out $::env(BUILD_DIR)/eco
file mkdir $out
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/route/marimba_rlm.spef
}

# Each net's pins and their cells' places, to find the nets that the repairs
# touch and reroute only those.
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

# REPAIRS
# Only what the route stage left is mended here: slew and capacitance misses
# on the routed nets, and a trunk rule whose width the deck bars.
report_check_types -max_slew -max_capacitance -violators
set before [net_signatures $block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# Cells and nets added from here on are known to the incremental router,
# which routes them from guides of their own. The hold buffers of the first
# try of run 011 were added before it started, and four of their nets were
# left open.
remove_fillers
global_route -start_incremental

# SETUP ON THE EXTRACTED WIRES
# The route stage repairs on global-route parasitics, which left one path of
# run 011 half a picosecond short once extracted. Timing repair has no mode
# that reads SPEF, so the paths under the margin are mended here on the
# extracted wires, one stage a path and round: the slowest combinational
# stage is swapped to a faster threshold flavour, or one drive size up when
# its edge is slower than 100 ps or no faster flavour is left.
set setup_margin 5.0
set masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] 1
  }
}
proc faster_cell {name slow_edge} {
  global masters dont_use
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size suffix vt]} {
    return ""
  }
  set flavours [dict create R L L SL SL ""]
  set candidates {}
  if {!$slow_edge && [dict get $flavours $vt] ne ""} {
    lappend candidates ${base}x$size${suffix}_ASAP7_75t_[dict get $flavours $vt]
  }
  foreach larger {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$larger > $size} {
      lappend candidates ${base}x$larger${suffix}_ASAP7_75t_$vt ${base}x${larger}_ASAP7_75t_$vt
    }
  }
  foreach candidate $candidates {
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate]} {
        set barred 1
      }
    }
    if {!$barred && [dict exists $masters $candidate]} {
      return $candidate
    }
  }
  return ""
}

set sized 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed_round 0
  foreach end $ends {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set cell [get_property $inst ref_name]
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {![string match {SDF*} $cell] && ![string match {DFF*} $cell] &&
            ![string match {ICG*} $cell] && $delay > $best_delay} {
          set slow_edge [expr {[get_property $pin slew_max] > 100.0}]
          set candidate [faster_cell $cell $slow_edge]
          if {$candidate ne ""} {
            set best [list $inst $candidate]
            set best_delay $delay
          }
        }
      }
      set previous [list $pin $arrival]
    }
    if {$best ne ""} {
      lassign $best inst candidate
      puts [format "eco: %s %s -> %s (%.1f ps stage, slack %.2f ps)" [get_full_name $inst] \
        [get_property $inst ref_name] $candidate $best_delay [get_property $end slack]]
      replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
      incr sized
      incr changed_round
    }
  }
  if {$changed_round == 0} {
    break
  }
}
puts "eco: $sized cells sized on the extracted wires"

# SLEW ON THE EXTRACTED WIRES
# Slew repair below works on placement estimates, which left a BUFx10 with 89
# loads at 324 ps against the 320 ps limit in run 011, most of it wire. A
# buffer that drives 32 loads or more and whose slowest load edge passes
# 300 ps on the extracted wires gets a copy on its own input net, which
# takes the half of the loads farther from it.
set cloned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 33} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # One name at a time, because a list of names with escaped brackets
  # reaches get_pins escaped twice and matches nothing.
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 300.0} {
    continue
  }
  set inst [$driver getInst]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  if {[lindex [$inst getLocation] $axis] < [lindex $ordered $half 1]} {
    set far [lrange $ordered $half end]
  } else {
    set far [lrange $ordered 0 [expr {$half - 1}]]
  }
  set copy [buffer_loads $block [$inst getMaster] [$inst getName]_copy [lmap entry $far {lindex $entry 0}] \
    [[$inst findITerm A] getNet]]
  puts [format "eco: %s (%s, %d loads, %.1f ps edge) gives %d loads to %s" [$inst getName] \
    [[$inst getMaster] getName] [llength $loads] $worst [llength $far] [$copy getName]]
  incr cloned
}
puts "eco: $cloned buffers copied for slew on the extracted wires"

# HOLD ON THE EXTRACTED WIRES
# Hold repair in the route stage stopped 1 ps short of its margin, and the
# extracted wires took another 10 ps, which left 4.9 ps at FF in run 011. A
# data or scan-in pin under 8 ps of hold at FF gets a BUFx2 in front of it,
# where its setup slack leaves at least 50 ps.
set hold_margin 8.0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set short {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $end endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {D SI}} {
    lappend short [list $iterm [get_full_name $pin] [get_property $end slack] $pin]
  }
}
set short [lmap entry $short {
  lreplace $entry 3 3 [get_property [lindex $entry 3] slack_max]
}]

# Timing paths go stale once the netlist changes, so every pin is taken
# first and the buffers are added afterwards.
set padded 0
foreach entry $short {
  lassign $entry iterm name hold setup
  if {$setup < 50.0} {
    puts [format "eco: %s keeps %.2f ps of hold, its setup slack is %.1f ps" $name $hold $setup]
    continue
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $hold_master hold_eco_$padded]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block hold_eco_${padded}_net]
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  incr padded
}
puts "eco: $padded hold buffers on the extracted wires"
report_worst_slack -max
report_worst_slack -min

# CLOCK LEAVES AWAY FROM THEIR SINKS
# The clock tree stage's span cut leaves the run of sinks nearest a leaf
# buffer on it, even when that run lies well away. One cg_lq leaf of run 020
# stood 26 um west of its 18 flops, whose clock edge reached 60.5 ps at TT
# against sign-off's 60 ps. A leaf buffer more than 10 um outside the box of
# its sinks moves to the middle of that box.
set dbu [$block getDbUnitsPerMicron]
set moved [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  lassign [$inst getLocation] x y
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set outside [expr {max($low_x - $x, $x - $high_x, 0) + max($low_y - $y, $y - $high_y, 0)}]
  if {$outside <= 10 * $dbu} {
    continue
  }
  $inst setLocation [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]
  dict set moved [$inst getName] 1
  puts [format "eco: %s moved to its %d sinks, %.1f um away" [$inst getName] [llength $xs] \
    [expr {double($outside) / $dbu}]]
}

# The deck bars M6 and M7 wires whose width is an even multiple of the
# minimum (M6.W.3, M7.W.3). A rule with such a width gets three times the
# minimum, and its nets are routed again.
set redrawn 0
foreach rule [$block getNonDefaultRules] {
  set widened 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set multiple [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    if {abs($multiple - round($multiple)) < 1e-6 && int(round($multiple)) % 2 == 0} {
      puts "eco: rule [$rule getName] widens [$layer getName] from [$layer_rule getWidth] to [expr {3 * [$layer getWidth]}]"
      $layer_rule setWidth [expr {3 * [$layer getWidth]}]
      set widened 1
    }
  }
  if {$widened} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr redrawn
      }
    }
  }
}
puts "eco: $redrawn nets under a widened rule"
# The incremental router gives no parasitics until it ends, so the slew
# repair works on placement estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Only new, resized and moved cells are legalized. The others stay locked,
# because a moved load puts its whole net back to the router.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name] &&
      [dict get $existing $name] eq [[$inst getMaster] getName] && ![dict exists $moved $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed routed nets changed"

# A pin that the router of an earlier attempt reported without an access
# point (DRT-1231) has its net routed again from the guides. The Makefile
# collects those pins from the router's message and runs the stage again.
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set file [open $::env(ECO_REROUTE_PINS)]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco: pin $pin from the router's report is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] on $pin routed again"
  }
  close $file
}
global_route -end_incremental

set stage eco
source $::env(FLOW_DIR)/finish_route.tcl

# REJECTED-PACKET COUNT: METAL-ONLY ECO ON RELEASE 1.3'S ROUTED DATABASE
# The patched packet_decoder clears rejected[7:0] on report_done as well as
# on rst. In the netlist the synchronous reset enters each count bit's D cone
# at one gate pin with a controlling value: rst_n on bits whose gate wants a
# 0, rst on the others. The patch takes an AND2 and an INV from the nearest
# spare group that holds both unused, makes clear_n = rst_n & done_n and
# clear = ~clear_n, and moves those pins onto them. equiv proves the result
# equal to the patched RTL's synthesis. No cell is added, removed, moved or
# resized. This session edits the netlist only.
source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries {slow fast} $repair_vts
read_db $::env(ECO_START)/marimba_rlm.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set out $::env(ECO_OUT)
file mkdir $out
set block [ord::get_db_block]

# HELPERS
proc fail {message} {
  error "eco_rejects: $message"
}
proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Every net that a buffer tree copies from the given one, the net included.
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend nets [pin_net [$iterm getInst] Y]
      }
    }
  }
  return $nets
}
# The gates of a register input's combinational fan-in, up to registers and
# the given nets.
proc cone {net stops} {
  set cells [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $stops} {
      continue
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || [dict exists $cells [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cells
}

# RESET AND REPORT_DONE
set rst_reg [inst u_clock_control.rst_reg]
set done_reg [inst u_report_encoder.done_reg]
set rst_n_nets [buffered [pin_net $rst_reg QN]]
set rst_nets {}
foreach iterm [[pin_net $rst_reg QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend rst_nets {*}[buffered [pin_net [$iterm getInst] Y]]
  }
}
set done_n [pin_net $done_reg QN]
if {[$done_reg findITerm RESETN] ne "NULL" || ![string match SDFH* [[$done_reg getMaster] getName]]} {
  fail "done_reg is not the released scan flop"
}

# RESET PINS OF THE COUNT
# Each bit's cone must take the reset at exactly one pin, and the gate of
# that pin must feed no other bit.
set cones {}
foreach bit {0 1 2 3 4 5 6 7} {
  set register [inst "u_packet_decoder.rejected\\\[$bit\\\]_reg"]
  lappend cones [cone [pin_net $register D] [concat $rst_n_nets $rst_nets]]
}
set low_pins {}
set high_pins {}
foreach bit {0 1 2 3 4 5 6 7} {
  set found {}
  dict for {name gate} [lindex $cones $bit] {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net in $rst_n_nets} {
        lappend found [list $iterm low]
      } elseif {$net in $rst_nets} {
        lappend found [list $iterm high]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "bit $bit takes the reset at [llength $found] pins, not one"
  }
  lassign [lindex $found 0] iterm polarity
  set gate [$iterm getInst]
  foreach other {0 1 2 3 4 5 6 7} {
    if {$other != $bit && [dict exists [lindex $cones $other] [$gate getName]]} {
      fail "[$gate getName] of bit $bit also feeds bit $other"
    }
  }
  lappend ${polarity}_pins $iterm
  puts "eco_rejects: bit $bit takes rst[expr {$polarity eq "low" ? "_n" : ""}] at [$gate getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}
if {![llength $low_pins]} {
  fail "no bit takes rst_n, so there is no rst_n net for the AND2"
}
set rst_n [[lindex $low_pins 0] getNet]

# SPARES
# The nearest group, center to the centroid of the moved pins, that still
# has an AND2x2 and an INVx1 with every input on its own tie and the output
# open.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}
set sum_x 0
set sum_y 0
foreach iterm [concat $low_pins $high_pins] {
  lassign [pin_center $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength [concat $low_pins $high_pins]]
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set best ""
dict for {group cells} $groups {
  set and2 ""
  set inv ""
  set gx 0
  set gy 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr gx $x
    incr gy $y
    set master [[$inst getMaster] getName]
    if {$and2 eq "" && [string match AND2x2_* $master] && [unused $inst]} {
      set and2 $inst
    }
    if {$inv eq "" && [string match INVx1_* $master] && [unused $inst]} {
      set inv $inst
    }
  }
  if {$and2 eq "" || $inv eq ""} {
    continue
  }
  set distance [expr {abs($gx / [llength $cells] - $target_x) + abs($gy / [llength $cells] - $target_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $and2 $inv]
  }
}
if {$best eq ""} {
  fail "no spare group has an unused AND2x2 and INVx1"
}
lassign $best distance group and2 inv
puts [format "eco_rejects: spare group %s, %.1f um from the moved pins, gives %s and %s" \
  $group [expr {$distance / 1000.0}] [$and2 getName] [$inv getName]]

# NETS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [net_pins $net]
  }
}
# Spares, their ties and tie nets are dont_touch, which bars any new
# connection, so the flag is lifted for the move and set again after it.
proc move {iterm net} {
  set old [$iterm getNet]
  set from nothing
  if {$old ne "NULL"} {
    touch $old
    set from [$old getName]
  }
  touch $net
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco_rejects: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from $from to [$net getName]"
}
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    fail "the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# PATCH
set clear_n [new_net u_packet_decoder.rejected_clear_n]
set clear [new_net u_packet_decoder.rejected_clear]
move [$and2 findITerm A] $rst_n
move [$and2 findITerm B] $done_n
move [$and2 findITerm Y] $clear_n
move [$inv findITerm A] $clear_n
move [$inv findITerm Y] $clear
foreach iterm $low_pins {
  move $iterm $clear_n
}
foreach iterm $high_pins {
  move $iterm $clear
}

# CHANGED NETS
# The new nets have no wires yet. The others keep theirs here:
# eco/trim_nets.py cuts the vias and M1 shapes on the pins that they lost,
# and eco/route_nets.py routes a leg to each pin that they gained.
set file [open $out/changed_nets.txt w]
set pins_file [open $out/changed_pins.txt w]
dict for {name pins} $touched {
  set net [$block findNet $name]
  set now [net_pins $net]
  puts $file "$name [llength $pins] [llength $now]"
  foreach pin $pins {
    if {$pin ni $now} {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      set box [$iterm getBBox]
      puts $pins_file "lost $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach pin $now {
    if {$pin ni $pins && [llength $pins]} {
      puts $pins_file "gained $name $pin"
    }
  }
}
close $file
close $pins_file
set file [open $out/patch.rpt w]
puts $file "spare group $group"
foreach inst [list $and2 $inv] {
  lassign [$inst getLocation] x y
  puts $file [format "  %-24s %-20s x %8.3f y %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $file "nets whose pins change: [dict size $touched]"
dict for {name pins} $touched {
  set now [net_pins [$block findNet $name]]
  set lost [lmap pin $pins {if {$pin in $now} continue; set pin}]
  set gained [lmap pin $now {if {$pin in $pins} continue; set pin}]
  puts $file "  $name: [llength $pins] pins before, [llength $now] after; loses {$lost}, gains {$gained}"
}
close $file
puts [exec cat $out/patch.rpt]

write_db $out/edit.odb

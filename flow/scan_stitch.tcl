source flow/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
# Results are kept by net because a gated clock net has thousands of sinks.
set ::clock_ports {}
proc clock_port {net} {
  if {[dict exists $::clock_ports $net]} {
    return [dict get $::clock_ports $net]
  }
  set start $net
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found [$bterm getName]
      }
    }
    if {$found ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_ports $start $found
  return $found
}

# The register or input port behind a data pin, through buffers and
# inverters only.
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# REGISTERS BY CLOCK
set domain_of {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master_name]} {
    dict set domain_of $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

set scanned {}
set first_stage {}
set second_stage {}
dict for {inst clock} $domain_of {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $scan_chains $clock]} {
    error "scan: [$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend scanned $clock $inst
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source in $async_inputs || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock)} {
    dict set first_stage $inst 1
  }
}

# A register fed straight from a first stage is its second stage.
dict for {clock insts} $scanned {
  foreach inst $insts {
    set source [data_source [[$inst findITerm D] getNet]]
    if {[dict exists $first_stage $source]} {
      dict set second_stage $source $inst
    }
  }
}

# ORDER
# A hop between two clock regions sees their whole skew as hold time, so the
# registers are ordered region by region, regions west to east, and the list
# is then cut into chains of equal length. Inside a region the order runs down
# and up vertical strips about 14 um wide, as the chains did before they
# followed the regions, and within a strip rows are taken four at a time in
# alternate directions. One serpentine across a whole region made the scan
# wires 6% of the total wire length longer.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]
set strip_width [expr {14 * [$block getDbUnitsPerMicron]}]

proc serpentine {insts band downward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set level [expr {$y / $band}]
    if {$downward} {
      set level [expr {-$level}]
    }
    set along [expr {$level % 2 ? -$x : $x}]
    lappend keyed [list $level $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set seconds [dict values $second_stage]
set chains {}
set chain 0
dict for {clock count} $scan_chains {
  if {![dict exists $scanned $clock]} {
    error "scan: no scan register is clocked from $clock"
  }
  set regions [dict create]
  foreach inst [dict get $scanned $clock] {
    if {$inst ni $seconds} {
      dict lappend regions [[$inst findITerm CLK] getNet] $inst
    }
  }
  set keyed {}
  dict for {net members} $regions {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set by_region {}
  set downward 1
  foreach item [lsort -integer -index 0 $keyed] {
    set by_x [lsort -integer -index 0 [lmap inst [lindex $item 1] {list [lindex [$inst getLocation] 0] $inst}]]
    set span [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set strips [expr {max(1, round(double($span) / $strip_width))}]
    set total [llength $by_x]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members [lmap entry [lrange $by_x [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]] {lindex $entry 1}]
      lappend by_region {*}[serpentine $members $band $downward]
      set downward [expr {!$downward}]
    }
  }
  set total [llength $by_region]
  for {set strip 0} {$strip < $count} {incr strip} {
    set placed [lrange $by_region [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]

    # Synchronizer stages stay together, so a first stage feeds its own second
    # stage and nothing else, and never drives a scan output.
    set order {}
    foreach inst $placed {
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
    if {[dict exists $first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    dict set chains $chain [list $clock $order]
    incr chain
  }
}

# STITCH
set buffer_master [$db findMaster [lindex $port_buffer 0]]
dict for {chain entry} $chains {
  lassign $entry clock order
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [output_net $inst QN]
  }

  # The RTL ties each scan output low through a port buffer. That buffer is
  # moved onto the chain's last register.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last_buffer ""
  set driver [driver_of $port_net]
  while {$driver ne "" && [is_repeater [$driver getInst]]} {
    set last_buffer [$driver getInst]
    set driver [driver_of [[$last_buffer findITerm A] getNet]]
  }
  if {$last_buffer eq ""} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set last_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$last_buffer findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $last_buffer setLocation $x $y
    $last_buffer setPlacementStatus PLACED
  }
  set buffer_input [$last_buffer findITerm A]
  if {[$buffer_input getNet] ne "NULL"} {
    $buffer_input disconnect
  }
  $buffer_input connect $net
}

# Tie cells left without loads are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# REPORT
# Every SDFH stage inverts, so a chain of odd length returns scan_in inverted.
set file [open $::env(SCAN_CHAINS) w]
dict for {chain entry} $chains {
  lassign $entry clock order
  puts $file "chain $chain $clock [llength $order] [expr {[llength $order] % 2 ? "inverted" : "true"}]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
  set hops 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr hops
    }
  }
  puts "scan: chain $chain on $clock, [llength $order] registers, $hops hops between clock regions"
}
close $file

source flow/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(HANDOFF_CORNER)
read_libraries [list $corner] $repair_vts
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The hand-off constraints with sign-off's derates, input slews in place of
# driving cells, and every port delay at zero. The block's port nets carry no
# outside load, so that a pin's capacitance is the block's own.
read_sdc $::env(HANDOFF_VIEW_SDC)
set_load 0 [get_ports *]

# The view's tables are written here from the block's own timing rather than
# by write_timing_model, which sets every derate aside and keeps only the
# late clock-to-output delay.

# GRID
# Input slews span the kit's BUFx12 on a short wire at FF to a BUFx2 on
# 10 fF and the longest port net inside the block at SS. Output loads span
# one small gate input to a repeater input with 18 fF of wire.
set input_slews {5 10 20 40 80 160 240}
set output_loads {0.5 1 2 4 7 10 15 20}

# PORTS
# Each port's clock is read from the tags of its arrivals, once they are
# found.
sta::worst_slack_cmd max
proc port_clocks {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set clocks {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^]) } [[$paths next] tag] -> clock mark]} {
        if {$mark ne "^"} {
          error "handoff: [get_full_name $port] is timed on the falling edge of $clock"
        }
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $clocks]
}

set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
set data_inputs {}
set outputs {}
set port_clock [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $clock_sources $name] || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input" && $name in $async_inputs} {
    continue
  }
  set clocks [port_clocks $port]
  if {[llength $clocks] > 1} {
    error "handoff: $name is timed on $clocks"
  }
  if {[llength $clocks]} {
    dict set port_clock $name [lindex $clocks 0]
    lappend [expr {$direction eq "input" ? "data_inputs" : "outputs"}] $port
  }
}

# PIN CAPACITANCE
# Each pin carries its net inside the block, taken before any load changes.
set capacitances [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set capacitance 0.0
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set net [get_nets [[$bterm getNet] getName]]
    set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  }
  dict set capacitances [$bterm getName] $capacitance
}

# CHECK OFFSETS
# With zero port delays, an input's setup slack is its clock's period less
# the setup uncertainty and the setup arc, and its hold slack is minus the
# hold uncertainty and the hold arc. An output's slacks give its late and
# early delays alike. Each clock's offsets are read once, from the worst
# paths of one of its ports, which must end at a plain check or at the port.
proc offset {path_end side} {
  set required [expr {[$path_end data_required_time] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set latency [expr {[$path_end target_clk_delay] * 1e12}]
  if {[$path_end is_output_delay]} {
    return $required
  }
  if {![$path_end is_check]} {
    error "handoff: [get_full_name [[$path_end path] pin]] ends at no plain check"
  }
  return [expr {$side eq "max" ? $required + $margin - $latency : $required - $margin - $latency}]
}

set offsets [dict create]
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  set clock [dict get $port_clock $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {[dict exists $offsets $direction,$clock,$side]} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set path_end [lindex [find_timing_paths $option $port -path_delay $side] 0]
    if {$path_end ne ""} {
      dict set offsets $direction,$clock,$side [offset $path_end $side]
    }
  }
}
dict for {key offset} $offsets {
  puts [format "handoff: %s offset %.1f ps" [string map {, " "} $key] $offset]
}

# INPUT CONSTRAINTS
# Setup and hold arcs for the data rising and falling at the pin, at each
# input slew.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {$slack eq "INF" || abs($slack) > 1e29} {
    return ""
  }
  return $slack
}

set constraints [dict create]
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    set clock [dict get $port_clock $name]
    foreach side {max min} check {setup hold} {
      foreach edge {rise fall} {
        set slack [port_slack $port slack_${side}_$edge]
        if {$slack eq "" || ![dict exists $offsets input,$clock,$side]} {
          dict lappend constraints $name,$clock,$check,$edge ""
          continue
        }
        set offset [dict get $offsets input,$clock,$side]
        dict lappend constraints $name,$clock,$check,$edge \
          [expr {$side eq "max" ? $offset - $slack : -$slack - $offset}]
      }
    }
  }
}

# RESET INPUTS
# Each reset reaches the synchronizers of every clock under a bound that
# ignores clock latency. The arc to each clock is the longest path to it plus
# the check's own margin, so that the bound at the top reads as it does flat.
foreach slew $input_slews {
  set_input_transition $slew [get_ports $async_inputs]
  foreach name $async_inputs {
    foreach edge {rise fall} {
      set longest [dict create]
      foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -path_delay max \
          -group_path_count 1000 -endpoint_path_count 1] {
        set clock [get_name [get_property $path_end endpoint_clock]]
        set arrival [expr {[$path_end data_arrival_time] * 1e12}]
        set margin [expr {[$path_end margin] * 1e12}]
        if {[$path_end is_path_delay]} {
          set value [expr {$arrival + $margin}]
        } else {
          set value [expr {$arrival - [$path_end target_clk_delay] * 1e12 + $margin}]
        }
        if {![dict exists $longest $clock] || $value > [dict get $longest $clock]} {
          dict set longest $clock $value
        }
      }
      dict for {clock value} $longest {
        dict lappend constraints $name,$clock,setup,$edge $value
      }
    }
  }
}

# CLOCK TO OUTPUT
# The late delay is the setup offset less the slack, the early delay the
# hold slack plus the hold offset. OpenSTA keeps a net's reduced parasitics
# when its load changes, so the output nets' own SPEF is read again at each
# load.
set delays [dict create]
foreach load $output_loads {
  set_load $load $outputs
  read_spef $::env(HANDOFF_OUTPUT_SPEF)
  foreach port $outputs {
    set name [get_full_name $port]
    set clock [dict get $port_clock $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [port_slack $port slack_${side}_$edge]
        if {$slack eq "" || ![dict exists $offsets output,$clock,$side]} {
          dict lappend delays $name,$side,$edge ""
          dict lappend delays $name,$side,${edge}_slew ""
          continue
        }
        set offset [dict get $offsets output,$clock,$side]
        dict lappend delays $name,$side,$edge \
          [expr {$side eq "max" ? $offset - $slack : $slack + $offset}]
        dict lappend delays $name,$side,${edge}_slew [get_property $port slew_${side}_$edge]
      }
    }
  }
}

# CLOCK INSERTION
# Earliest and latest arrival of each clock edge at the block's registers.
set insertion [dict create]
dict for {source clock} $clock_sources {
  lassign [[get_clocks $clock] waveform] rise_time fall_time
  set times [dict create rise [expr {$rise_time * 1e12}] fall [expr {$fall_time * 1e12}]]
  foreach edge {rise fall} {
    set early ""
    set late ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set pin_early [expr {[get_property $pin arrival_min_$edge] - [dict get $times $edge]}]
      set pin_late [expr {[get_property $pin arrival_max_$edge] - [dict get $times $edge]}]
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
    }
    dict set insertion $source $edge [list $early $late]
  }
}

# LIBERTY GROUPS
# Library attributes follow the corner's first standard cell library.
set kit_lib [lindex [std_libs $corner $repair_vts] 0]
set input [open $kit_lib rb]
zlib push gunzip $input
set kit_header [read $input 20000]
close $input
proc kit_value {name} {
  if {![regexp "\n\\s*$name : (\[^;\]+);" $::kit_header -> value]} {
    error "handoff: $name not found in $::kit_lib"
  }
  return [string trim $value]
}

proc numbers {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

# A table is written only where every grid point has a figure.
proc complete {values grid} {
  return [expr {[llength $values] == [llength $grid] && [lsearch -exact $values ""] < 0}]
}

proc input_timing {name} {
  set arcs {}
  foreach key [dict keys $::constraints] {
    lassign [split $key ,] port clock check
    if {$port eq $name} {
      lappend arcs [list $clock $check]
    }
  }
  set lines {}
  foreach arc [lsort -unique $arcs] {
    lassign $arc clock check
    set tables {}
    foreach edge {rise fall} {
      set values [expr {[dict exists $::constraints $name,$clock,$check,$edge] ?
        [dict get $::constraints $name,$clock,$check,$edge] : ""}]
      if {[complete $values $::input_slews]} {
        lappend tables \
          "        ${edge}_constraint(input_slew) \{" \
          "          values(\"[numbers $values]\");" \
          "        \}"
      }
    }
    if {[llength $tables]} {
      set port [lindex [dict keys [dict filter $::clock_sources value $clock]] 0]
      lappend lines \
        "      timing() \{" \
        "        related_pin : \"$port\";" \
        "        timing_type : ${check}_rising;" \
        {*}$tables \
        "      \}"
    }
  }
  return $lines
}

# A timer adds the pin's own capacitance to the load on an output, so each
# table is indexed by the outside load plus the net inside the block.
#
# Late and early delays stand in two timing groups. OpenSTA keeps only one of
# two groups between the same pins that differ in their tables alone, so
# each carries an sdf_cond label. A timer takes the larger delay for setup
# and the smaller for hold.
proc output_timing {name} {
  if {![dict exists $::port_clock $name]} {
    return {}
  }
  set clock [dict get $::port_clock $name]
  set port [lindex [dict keys [dict filter $::clock_sources value $clock]] 0]
  set loads [lmap load $::output_loads {expr {$load + [dict get $::capacitances $name]}}]
  set lines {}
  foreach side {max min} label {late early} {
    set tables {}
    foreach edge {rise fall} {
      set values [dict get $::delays $name,$side,$edge]
      set slews [dict get $::delays $name,$side,${edge}_slew]
      if {[complete $values $::output_loads]} {
        lappend tables \
          "        cell_$edge\(output_load\) \{" \
          "          index_1(\"[numbers $loads]\");" \
          "          values(\"[numbers $values]\");" \
          "        \}" \
          "        ${edge}_transition(output_load) \{" \
          "          index_1(\"[numbers $loads]\");" \
          "          values(\"[numbers $slews]\");" \
          "        \}"
      }
    }
    if {[llength $tables]} {
      lappend lines \
        "      timing() \{" \
        "        related_pin : \"$port\";" \
        "        timing_type : rising_edge;" \
        "        sdf_cond : \"$label\";" \
        {*}$tables \
        "      \}"
    }
  }
  return $lines
}

proc clock_timing {name} {
  set lines {}
  foreach side {min max} index {0 1} {
    lappend lines \
      "      timing() \{" \
      "        timing_sense : positive_unate;" \
      "        timing_type : ${side}_clock_tree_path;"
    foreach edge {rise fall} {
      lappend lines \
        "        cell_$edge\(scalar\) \{" \
        "          values(\"[format %.4f [lindex [dict get $::insertion $name $edge] $index]]\");" \
        "        \}"
    }
    lappend lines "      \}"
  }
  return $lines
}

proc pin_lines {port} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set capacitance [dict get $::capacitances $name]
  if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
    set direction input
  }
  set lines [list \
    "    pin(\"$name\") \{" \
    "      direction : $direction;" \
    [format "      capacitance : %.4f;" $capacitance]]
  if {[dict exists $::clock_sources $name]} {
    lappend lines "      clock : true;" {*}[clock_timing $name]
  } elseif {$direction eq "input"} {
    lappend lines {*}[input_timing $name]
  } else {
    lappend lines {*}[output_timing $name]
  }
  lappend lines "    \}"
  return $lines
}

# AREA
# Every cell with a Liberty view counts, as in write_timing_model, but the
# sum is kept in double precision (write_timing_model's single precision sum
# lost 5.5 um2).
set masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict incr masters [[$instance getMaster] getName]
}
set area 0.0
dict for {master count} $masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set area [expr {$area + $count * [get_property [lindex $cells 0] area]}]
  }
}

# LIBERTY TEXT
set scalars {}
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $port]
  } else {
    lappend scalars $port
  }
}

set library [file rootname [file tail $::env(HANDOFF_LIB_OUT)]]
set lines [list \
  "/* Generated by make handoff from the routed database, and copied to views/ by make handoff-views. Do not edit. */" \
  "library ($library) \{" \
  "  delay_model : table_lookup;" \
  "  capacitive_load_unit (1,fF);" \
  "  leakage_power_unit : 1pW;" \
  "  current_unit : \"1mA\";" \
  "  pulling_resistance_unit : \"1kohm\";" \
  "  time_unit : \"1ps\";" \
  "  voltage_unit : \"1V\";"]
foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise
    output_threshold_pct_fall slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
    slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall slew_derate_from_library
    nom_process nom_temperature nom_voltage} {
  lappend lines "  $name : [kit_value $name];"
}
lappend lines \
  "  lu_table_template(input_slew) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"[numbers $input_slews]\");" \
  "  \}" \
  "  lu_table_template(output_load) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    index_1(\"[numbers $output_loads]\");" \
  "  \}"
dict for {bus bits} $buses {
  set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
  lappend lines \
    "  type (\"$bus\") \{" \
    "    base_type : array;" \
    "    data_type : bit;" \
    "    bit_width : [llength $indices];" \
    "    bit_from : [lindex $indices end];" \
    "    bit_to : [lindex $indices 0];" \
    "  \}"
}
lappend lines \
  "  cell (\"marimba_rlm\") \{" \
  [format "    area : %.3f;" $area] \
  "    is_macro_cell : true;"
foreach port $scalars {
  lappend lines {*}[pin_lines $port]
}
dict for {bus bits} $buses {
  set first [lindex $bits 0 1]
  lappend lines \
    "    bus(\"$bus\") \{" \
    "      bus_type : $bus;" \
    "      direction : [get_property $first direction];"
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend lines {*}[pin_lines [lindex $bit 1]]
  }
  lappend lines "    \}"
}
lappend lines "  \}" "\}"

set output [open $::env(HANDOFF_LIB_OUT) w]
puts $output [join $lines \n]
close $output
puts "handoff: wrote $::env(HANDOFF_LIB_OUT)"

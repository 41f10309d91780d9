# Makes buffer NAME of MASTER, with its output net NAME_net, moves LOADS
# (instance pins) onto that net, and places the buffer at their centroid.
# Its input joins INPUT_NET, unless that is empty.
proc buffer_loads {block master name loads input_net {sig_type SIGNAL}} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $sig_type
  [$buffer findITerm Y] connect $net
  if {$input_net ne ""} {
    [$buffer findITerm A] connect $input_net
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

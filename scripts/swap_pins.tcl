read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Two pins of one bus trade places, shape and all.
set shapes {}
foreach name $::env(SWAP_PINS) {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
foreach shape $shapes other [lreverse $shapes] {
  odb::dbBox_create [lindex $shape 0] {*}[lrange $other 1 end]
}
write_db $::env(SPOILED_DB)
puts "swap_pins: $::env(SWAP_PINS) swapped in $::env(SPOILED_DB)"

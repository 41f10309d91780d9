# Every XOR2x1 spare but those of the two groups nearest the core's lower left
# corner is put in use on one net, so that sites in the upper right lie far
# from an unused XOR2 and the floorplan check must fail on that kind.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_xor2_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend spares [list [expr {$x - [$core xMin] + $y - [$core yMin]}] $inst]
  }
}
set net [odb::dbNet_create $block selftest_spares_in_use]
foreach entry [lrange [lsort -real -index 0 $spares] 2 end] {
  set inst [lindex $entry 1]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
}
puts "use_spares: [llength [$net getITerms]] XOR2x1 spares put in use"
write_db $::env(SPOILED_DB)

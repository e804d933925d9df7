# DECAP CELLS
# Decap cells fill the gaps in the rows before detailed routing, so that the
# router sees their Metal1. Filler cells alone leave windows of logic rows under
# the 25% of Activ that AFil.g2 asks of each 800 um window; decap cells carry
# more, and decouple the supply too. decap_8 is 7 sites and decap_4 is 4, so
# fill cells close every gap first and are taken out again, to come back after
# routing. Every third decap cell is taken out too, so that antenna diodes and
# later repair cells still find room.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decap_block [ord::get_db_block]
set decaps {}
foreach inst [$decap_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap_* $master]} {
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst]
  }
}
set kept 0
set index 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {
  if {$index % 3 == 2} {
    odb::dbInst_destroy [lindex $entry 2]
  } else {
    incr kept
  }
  incr index
}
puts "decap fill: $kept decap cells kept of [llength $decaps]"
global_connect
check_placement

# TIE CELLS
# The floorplan gives every constant input a tie cell of its own, most of them
# for the RESET_B pins of flops without a reset (the kit has no flop without
# one): about 8,400 cells and 61,000 um2. After global placement the ties in
# each 50 um tile are merged, up to eight loads on one tie, and the emptied
# ties are removed before the placement is legalized.
set tie_block [ord::get_db_block]
set tie_tile [expr {50.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set tie_fanout 8

foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set tiles [dict create]
  foreach inst [$tie_block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    lassign [$inst getLocation] x y
    dict lappend tiles [list [expr {int($x / $tie_tile)}] [expr {int($y / $tie_tile)}]] $inst
  }

  set before 0
  set removed 0
  dict for {key ties} $tiles {
    set driver ""
    set load_count 0
    foreach inst $ties {
      incr before
      set net [[$inst findITerm $tie_pin] getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
      if {$driver eq "" || $load_count + [llength $loads] > $tie_fanout} {
        set driver $net
        set load_count [llength $loads]
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver
      }
      incr load_count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "tie share: $tie_master, $removed of $before ties removed, at most $tie_fanout loads a tie"
}

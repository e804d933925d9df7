# ANTENNA DIODES AT THE HARD BLOCKS
# The kit's antenna rule sums the metal of each layer and those below it over
# the gate area, and counts a driver or diode only from the layer whose metal
# joins it. Inside an SRAM or a pad the wire from a pin to its gates takes up to
# 41% of the limit, and that wire and those gates are not in the technology
# LEF's view that check_antennas and repair_antennas use. So every net that
# meets a hard block gets a diode beside each of its inputs: beside each input
# pin of an SRAM or pad, and beside each cell input that such a net drives or
# shares. A diode beside the pin joins the net at Metal1 and Metal2, whatever
# layer the rest of the net takes.
#
# macro_diodes adds what is missing and returns the new instances. Each diode
# keeps the pins it serves in its property macro_diode_for, so the procedure can
# run again after an ECO: a pin whose net already holds its diode, or another
# diode within macro_diode_reach of the point chosen for it, gets none. The
# caller legalizes the new diodes (detailed_placement) and routes their nets.

set ::macro_diode_master sg13g2_antennanp
# How far from its target a diode may lie and still count as beside it, um.
set ::macro_diode_reach 15.0
# SRAM pins keep a 5 um halo for pin access (macro_place.tcl): the diode goes
# just past it.
set ::macro_diode_halo 6.0

# A point in chip coordinates beside the input iterm, as {x y} in DBU.
proc macro_diode_point {iterm} {
  global macro_diode_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock]} {
    # Out through the nearest edge of the block, past its pin halo.
    set ibox [$inst getBBox]
    set offset [expr {round($macro_diode_halo * $dbu)}]
    set edges [list \
      [list [expr {$cy - [$ibox yMin]}] $cx [expr {[$ibox yMin] - $offset}]] \
      [list [expr {[$ibox yMax] - $cy}] $cx [expr {[$ibox yMax] + $offset}]] \
      [list [expr {$cx - [$ibox xMin]}] [expr {[$ibox xMin] - $offset}] $cy] \
      [list [expr {[$ibox xMax] - $cx}] [expr {[$ibox xMax] + $offset}] $cy]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance cx cy
  } elseif {[$master isPad]} {
    # Pads stand outside the rows: the nearest point of the core's edge.
    set core [$block getCoreArea]
    set inset [expr {round(2.0 * $dbu)}]
    set cx [expr {min(max($cx, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set cy [expr {min(max($cy, [$core yMin] + $inset), [$core yMax] - $inset)}]
  }
  return [list $cx $cy]
}

proc macro_diode_is_hard {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

proc macro_diodes {} {
  global macro_diode_master macro_diode_reach
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $macro_diode_master]
  if {$diode eq "NULL"} { error "macro diodes: no master $macro_diode_master" }
  set width [$diode getWidth]
  set height [$diode getHeight]
  set reach [expr {round($macro_diode_reach * $dbu)}]

  # Signal nets that meet a hard block, other than the bond-pad nets.
  set nets {}
  foreach inst [$block getInsts] {
    if {![macro_diode_is_hard $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getBTerms]] > 0} continue
      dict set nets [$net getName] $net
    }
  }

  set added {}
  set serial 0
  dict for {name net} $nets {
    set diodes {}
    set served {}
    set targets {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $macro_diode_master} {
        lassign [[$iterm getInst] getLocation] x y
        lappend diodes [list [expr {$x + $width / 2}] [expr {$y + $height / 2}] [$iterm getInst]]
        set property [odb::dbStringProperty_find [$iterm getInst] macro_diode_for]
        if {$property ne "NULL"} {
          foreach key [$property getValue] { dict set served $key 1 }
        }
      } elseif {[$iterm isInputSignal] && ![$master isFiller]} {
        lappend targets $iterm
      }
    }
    foreach iterm $targets {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $served $key]} continue
      lassign [macro_diode_point $iterm] px py
      set near 0
      foreach point $diodes {
        lassign $point dx dy near_diode
        if {abs($dx - $px) + abs($dy - $py) <= $reach} {
          # A diode of the router's antenna repair has no record yet.
          set property [odb::dbStringProperty_find $near_diode macro_diode_for]
          if {$property eq "NULL"} {
            odb::dbStringProperty_create $near_diode macro_diode_for [list $key]
          } else {
            $property setValue [linsert [$property getValue] end $key]
          }
          set near 1
          break
        }
      }
      if {$near} continue
      while {[$block findInst "macro_diode_$serial"] ne "NULL"} { incr serial }
      set inst [odb::dbInst_create $block $diode "macro_diode_$serial"]
      $inst setOrient R0
      $inst setLocation [expr {$px - $width / 2}] [expr {$py - $height / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      odb::dbStringProperty_create $inst macro_diode_for [list $key]
      lappend diodes [list $px $py $inst]
      lappend added $inst
    }
  }
  global_connect
  return $added
}

# After legalization: the diodes that lie more than the reach from the point
# chosen for the pin they serve, and the farthest, as {count um}. Beside a pad
# whose core edge an SRAM takes, the nearest row is that far.
proc macro_diode_spread {} {
  global macro_diode_master macro_diode_reach
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_diode_master} continue
    if {![string match macro_diode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set property [odb::dbStringProperty_find $inst macro_diode_for]
    if {$property eq "NULL"} continue
    set best ""
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni [$property getValue]} continue
      lassign [macro_diode_point $iterm] px py
      set d [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$best eq "" || $d > $best} { set best $d }
    }
    # A pin that an ECO moved to another net leaves its diode behind.
    if {$best eq ""} continue
    if {$best > $macro_diode_reach} { incr far }
    set worst [expr {max($worst, $best)}]
  }
  return [list $far [format %.1f $worst]]
}

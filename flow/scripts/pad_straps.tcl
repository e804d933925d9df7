# CORE SUPPLY PAD STRAPS
# The kit's supply pads keep their core pins 2 um short of the pad's inner edge, so
# pdngen cannot join them to the ring. Each VDD pad's TopMetal2 pin is extended to
# the outer (VDD) ring. Each VSS pad's TopMetal1 rail is extended under the VDD
# ring to the inner (VSS) ring and joined to it by a TopVia2 array.
# Every edge lies on the kit's 5 nm manufacturing grid: the kit's rule deck marks
# any top-metal or TopVia2 edge off it (the Offgrid rules).
global strap_block strap_dbu strap_grid top_metal1 top_metal2 top_via2
set strap_block [ord::get_db_block]
set strap_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set strap_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findLayer TopVia2]
set core [$strap_block getCoreArea]

# Returns {xMin yMin xMax yMax} of the net's TopMetal2 ring side nearest the pad.
proc ring_side {net side} {
  global strap_block
  set best ""
  foreach swire [[$strap_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      switch $side {
        south { set key [expr {$horizontal ? -[$box yMin] : ""}] }
        north { set key [expr {$horizontal ? [$box yMax] : ""}] }
        west  { set key [expr {$horizontal ? "" : -[$box xMin]}] }
        east  { set key [expr {$horizontal ? "" : [$box xMax]}] }
      }
      if {$key eq ""} continue
      if {$best eq "" || $key > [lindex $best 0]} { set best [list $key $rect] }
    }
  }
  return [lindex $best 1]
}

# The pin shape on a layer, in chip coordinates, that lies nearest the core.
proc pin_shape {inst pin layer_name side} {
  set best ""
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne $layer_name} continue
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    switch $side {
      south { set key [$rect yMax] }
      north { set key [expr {-[$rect yMin]}] }
      west  { set key [$rect xMax] }
      east  { set key [expr {-[$rect xMin]}] }
    }
    if {$best eq "" || $key > [lindex $best 0]} { set best [list $key $box] }
  }
  return [lindex $best 1]
}

# Stretches the pin shape toward the core until it covers the ring side.
proc strap_rect {pin ring side} {
  lassign $pin x0 y0 x1 y1
  lassign $ring rx0 ry0 rx1 ry1
  switch $side {
    south { return [list $x0 $y0 $x1 $ry1] }
    north { return [list $x0 $ry0 $x1 $y1] }
    west  { return [list $x0 $y0 $rx1 $y1] }
    east  { return [list $rx0 $y0 $x1 $y1] }
  }
}

# The widest stretch of low..high left by the blocked spans, or "".
proc widest_gap {low high blocked} {
  set best {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span block_low block_high
    if {$block_low > $start && ($best eq "" || $block_low - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start [expr {min($block_low, $high)}]]
    }
    set start [expr {max($start, $block_high)}]
  }
  if {$high > $start && ($best eq "" || $high - $start > [lindex $best 1] - [lindex $best 0])} {
    set best [list $start $high]
  }
  return $best
}

# Narrows the strap to its widest stretch clear of the other net's shapes on the
# same layer, such as core straps that run out to the outer ring.
proc clear_rect {rect layer net side} {
  global strap_block
  lassign $rect x0 y0 x1 y1
  set across [expr {$side in {south north}}]
  set low [expr {$across ? $x0 : $y0}]
  set high [expr {$across ? $x1 : $y1}]
  set blocked {}
  foreach other {VDD VSS} {
    if {$other eq $net} continue
    foreach swire [[$strap_block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set spacing 2000
        if {$across} {
          lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set best [widest_gap $low $high $blocked]
  lassign $best low high
  return [expr {$across ? [list $low $y0 $high $y1] : [list $x0 $low $x1 $high]}]
}

# A TopVia2 array filling the overlap of two rectangles, less the enclosure.
# The array's centre is put on the grid, and the array leaves one grid step on
# each side of the overlap for that move. Cut, spacing and enclosure are whole
# grid steps, so every edge of the array is then on the grid too.
proc via_array {swire name overlap} {
  global strap_block strap_dbu strap_grid top_metal1 top_metal2 top_via2
  lassign $overlap x0 y0 x1 y1
  set cut [expr {round(0.9 * $strap_dbu)}]
  set spacing [expr {round(1.06 * $strap_dbu)}]
  set enclosure [expr {round(0.5 * $strap_dbu)}]
  set columns [expr {max(1, ($x1 - $x0 - 2 * $strap_grid - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
  set rows [expr {max(1, ($y1 - $y0 - 2 * $strap_grid - 2 * $enclosure + $spacing) / ($cut + $spacing))}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set x [expr {$x - $x % $strap_grid}]
  set y [expr {$y - $y % $strap_grid}]
  foreach step [list $cut $spacing $enclosure $x $y \
      [expr {($columns * ($cut + $spacing) - $spacing) / 2}] [expr {($rows * ($cut + $spacing) - $spacing) / 2}]] {
    if {$step % $strap_grid} { error "pad straps: via array $name is off the $strap_grid grid" }
  }
  # A via of this name is already in a block whose straps are being remade
  # (scripts/patch_pad_straps_pass11.tcl): it is used again if it is the same array.
  set via [$strap_block findVia $name]
  if {$via ne "NULL" && $via ne ""} {
    set old [$via getViaParams]
    if {[$old getNumCutCols] != $columns || [$old getNumCutRows] != $rows
        || [$old getXCutSize] != $cut || [$old getXCutSpacing] != $spacing
        || [$old getXTopEnclosure] != $enclosure} {
      error "pad straps: via $name exists as another array"
    }
    return [odb::dbSBox_create $swire $via $x $y STRIPE]
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $top_metal1
  $params setCutLayer $top_via2
  $params setTopLayer $top_metal2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create $strap_block $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# The widest stretch of the overlap clear of TopVia2 arrays already there, such
# as those of a core strap that meets the ring under the pad strap. Cuts of two
# arrays that overlap break the TopVia2 width and spacing rules.
proc clear_of_vias {overlap side} {
  global strap_block strap_dbu
  lassign $overlap x0 y0 x1 y1
  set across [expr {$side in {south north}}]
  set low [expr {$across ? $x0 : $y0}]
  set high [expr {$across ? $x1 : $y1}]
  set spacing [expr {round(2.0 * $strap_dbu)}]
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$strap_block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
        if {$via eq "NULL" || $via eq ""} continue
        if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {$across} {
          lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set best [widest_gap $low $high $blocked]
  if {$best eq ""} { return "" }
  lassign $best low high
  if {$high - $low < round(3.0 * $strap_dbu)} { return "" }
  return [expr {$across ? [list $low $y0 $high $y1] : [list $x0 $low $x1 $high]}]
}

# Fingers of at most 24 um across the strap, 6 um apart. A top-metal shape
# wider than 30 um each way needs slits (Slt.c), and 6 um clears the wide-line
# spacing of TopMetal2 (5 um beside a line over 5 um wide and 50 um long).
proc strap_fingers {rect side} {
  global strap_dbu strap_grid
  lassign $rect x0 y0 x1 y1
  set across [expr {$side in {south north}}]
  set low [expr {$across ? $x0 : $y0}]
  set high [expr {$across ? $x1 : $y1}]
  set gap [expr {round(6.0 * $strap_dbu)}]
  set widest [expr {round(24.0 * $strap_dbu)}]
  set count [expr {max(1, int(ceil(double($high - $low + $gap) / ($widest + $gap))))}]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count}]
  set width [expr {$width - $width % $strap_grid}]
  set fingers {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    set end [expr {$index == $count - 1 ? $high : $start + $width}]
    lappend fingers [expr {$across ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}]
  }
  foreach finger $fingers {
    foreach edge $finger {
      if {$edge % $strap_grid} { error "pad straps: finger $finger is off the $strap_grid grid" }
    }
  }
  return $fingers
}

set made 0
foreach inst [$strap_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }

  if {$master eq "sg13g2_IOPadVdd"} {
    set net VDD
    set pin [pin_shape $inst vdd TopMetal2 $side]
    set layer $top_metal2
  } else {
    set net VSS
    set pin [pin_shape $inst vss TopMetal1 $side]
    set layer $top_metal1
  }
  set ring [ring_side $net $side]
  if {$pin eq "" || $ring eq ""} {
    error "pad straps: no pin or ring for [$inst getName]"
  }
  set rect [clear_rect [strap_rect $pin $ring $side] $layer $net $side]
  set swire [odb::dbSWire_create [$strap_block findNet $net] ROUTED]
  set finger_index 0
  foreach finger [strap_fingers $rect $side] {
    odb::dbSBox_create $swire $layer {*}$finger STRIPE
    if {$net eq "VSS"} {
      lassign $finger x0 y0 x1 y1
      lassign $ring rx0 ry0 rx1 ry1
      set overlap [clear_of_vias \
        [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]] $side]
      if {$overlap eq ""} {
        error "pad straps: no room for vias at [$inst getName]"
      }
      via_array $swire "pad_strap_via_[$inst getName]_$finger_index" $overlap
    }
    incr finger_index
  }
  incr made
}
puts "pad straps: joined $made core supply pads to the ring"

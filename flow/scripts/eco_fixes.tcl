# Targeted placement edits of the routed timing ECO (flow/scripts/eco_timing.tcl),
# each for a class of sign-off miss that the resizer's own repair does not reach.
# The procedures only move, resize or add cells; the ECO legalises and routes them.

proc eco_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK PIN SLEW
# The tree leaves some registers on an upper-level clock net that runs on to
# leaf buffers far away (run pass5: bank4 wrapper registers on clknet_8_* nets,
# boundary and TAP registers on split tck nets). Their clock pins then see the
# long net's slew. Each such group of registers gets its own buffer at its
# centre, so that the long net drives one buffer input in their place. The
# threshold is at the slow corner; sign-off's limit is 150 ps at typical, which
# run pass5 showed at 0.17 ns or more at slow.
proc eco_clock_pin_slew {threshold buffer_cell} {
  set block [ord::get_db_block]
  # Pins of one net are grouped by 200 um tile. One buffer at the centre of
  # pins far apart leaves each of them at the end of a long wire (tck leaves
  # reach boundary cells at the pads and TAP registers in the core).
  set tile [expr {200.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    lassign [eco_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    dict lappend groups [list [get_full_name $net] [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $pin
  }
  set index 0
  dict for {group pins} $groups {
    set net_name [lindex $group 0]
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [eco_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set n [llength $pins]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]]
    set names [lmap pin $pins { get_full_name $pin }]
    puts "eco: clock slew: $n pins on $net_name get eco_clkslew_$index at $location: $names"
    # Made in the database directly: insert_buffer stops on the mix of sign-off
    # and estimated parasitics (EST-0104).
    set old_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] eco_clkslew_$index]
    set new_net [odb::dbNet_create $block eco_clkslew_net_$index]
    $new_net setSigType CLOCK
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr {round([lindex $location 0] * $dbu) - [[$buffer getMaster] getWidth] / 2}] \
      [expr {round([lindex $location 1] * $dbu) - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock slew: [$buffer getName] at [$buffer getLocation] (dbu)"
    incr index
  }
  return $index
}

# EGRESS PAD PATHS
# An egress output's last cells (the boundary-scan mux, and the buffers and
# inverter between it and the core's register) can be placed far off the line
# from the register to the pad: in run pass5 egr_par's inverter and a buffer sat
# 500 um south of both, and the path missed the capture strobe by 0.590 ns.
# The path is followed back from the pad through buffers, inverters and the
# muxes' functional input (A0) to the first other cell; when its wire runs more
# than detour_um longer than the straight distance, its cells are set on that
# line, the last one at the core's edge by the pad, for legalisation. Paths
# within that detour stay as placed.
proc eco_master_is {inst pattern} {
  return [regexp $pattern [[$inst getMaster] getName]]
}

proc eco_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "NULL" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return "NULL"
}

proc eco_pad_path {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { return {} }
  set pad "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[eco_master_is [$iterm getInst] {^sg13g2_IOPad}]} { set pad [$iterm getInst] }
  }
  if {$pad eq "NULL"} { return {} }
  set cells {}
  set inst [eco_driver_inst [$pad findITerm c2p]]
  while {$inst ne "NULL"} {
    if {[eco_master_is $inst {^sg13g2_(buf|inv)_[0-9]+$}]} {
      set input A
    } elseif {[eco_master_is $inst {^sg13g2_mux2_[0-9]+$}]} {
      set input A0
    } else {
      break
    }
    lappend cells $inst
    set inst [eco_driver_inst [$inst findITerm $input]]
  }
  # cells run from the pad back; the register or gate that starts the path ends it
  return [list $pad $cells $inst]
}

# Moved cells are listed in ::eco_moved, which the ECO leaves free for legalisation.
set ::eco_moved {}
proc eco_pad_paths {ports detour_um edge_inset} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [eco_dbu $edge_inset]
  set moved 0
  foreach port $ports {
    lassign [eco_pad_path $port] pad cells start
    if {$pad eq "" || [llength $cells] == 0 || $start eq "NULL"} continue
    set pad_box [[$pad findITerm c2p] getBBox]
    set tx [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set ty [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    lassign [eco_centre $start] sx sy
    set points [list [list $tx $ty]]
    foreach cell $cells { lappend points [eco_centre $cell] }
    lappend points [list $sx $sy]
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set direct [expr {max(abs($tx - $sx) + abs($ty - $sy), 1)}]
    if {$length - $direct <= [eco_dbu $detour_um]} continue
    set n [llength $cells]
    set names {}
    for {set i 0} {$i < $n} {incr i} {
      # cell 0 is next to the pad, cell n-1 next to the start
      set f [expr {double($i) / $n}]
      set x [expr {round($tx + ($sx - $tx) * $f)}]
      set y [expr {round($ty + ($sy - $ty) * $f)}]
      set cell [lindex $cells $i]
      set box [$cell getBBox]
      $cell setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $cell setPlacementStatus PLACED
      lappend names [$cell getName]
      lappend ::eco_moved [$cell getName]
      incr moved
    }
    puts [format "eco: pad path %s: %.0f um of wire against %.0f um direct from %s; moved %s" \
      $port [expr {$length / 1000.0}] [expr {$direct / 1000.0}] [$start getName] $names]
  }
  return $moved
}

# DRIVERS OVER THEIR LIMITS
# repair_design leaves a few drivers over their capacitance or slew limit (run
# pass5: a placement buffer sg13g2_buf_1 at 317.5 fF against 300). Each buffer or
# inverter still over a limit after repair takes the next larger size.
proc eco_next_size {master_name} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master_name -> family size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [get_lib_cells -quiet */${family}_$bigger] ne ""} { return ${family}_$bigger }
  }
  return ""
}

proc eco_upsize_violators {} {
  set resized 0
  set drivers [dict create]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [eco_net_driver $pin]
    if {$driver ne ""} { dict set drivers [get_full_name $driver] 1 }
  }
  dict for {driver_name _} $drivers {
    set driver [get_pins $driver_name]
    # The output pads' board pins are held to their tables by sign-off, not here.
    if {[regexp {^sg13g2_IOPad} [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set bigger [eco_next_size $master]
    if {$bigger eq ""} {
      puts "eco: limit: [get_full_name $driver] ($master) has no larger size"
      continue
    }
    puts "eco: limit: [get_full_name $cell] $master -> $bigger"
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    incr resized
  }
  return $resized
}

proc eco_net_driver {pin} {
  if {[get_property $pin direction] eq "output"} { return $pin }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] { return $driver }
  return ""
}

# Clock pins still over the threshold, for the log.
proc eco_clock_pins_over {threshold} {
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      puts "eco: clock pin [get_full_name $pin] at [format %.3f $slew] ns"
      incr over
    }
  }
  return $over
}

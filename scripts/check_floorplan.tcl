set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/results/ihp-sg13g2/truckee_ddc/base/3_place.odb"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
if {![file exists $odb_file]} {
  puts "FAIL placed database $odb_file is missing"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc report {name ok figure} {
  global failures
  puts [format "%-4s %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} { incr failures }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION
# Standard cells and SRAMs over the core, as the sign-off placement figure counts them.
# The core is sized for 53%, so the placed design may not exceed it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report "utilization" [expr {$utilization <= 53.0}] \
  [format "%.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2; at most 53%%)" \
    $utilization $cell_area $macro_area $core_area]

# SRAMS
report "SRAM count" [expr {[llength $macros] == 13}] "[llength $macros] (13)"
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  report "orientation $name" [expr {$orientation in {R0 MX}}] "$orientation (R0 or MX)"
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report "inside core $name" $inside [format "(%.2f %.2f) (%.2f %.2f)" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# KEEP-OUTS
# Each SRAM needs a hard halo and, beyond its pin edge, a band at least two rows
# deep kept for the input hold cells. The band must still be almost empty.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set pins_at_top [expr {[$inst getOrient] eq "MX"}]
  set halo_found 0
  set band_found {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] < [$box xMin] && [$area yMin] < [$box yMin] \
      && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
      set halo_found 1
      continue
    }
    set covers [expr {[$area xMin] <= [$box xMin] + $dbu && [$area xMax] >= [$box xMax] - $dbu}]
    if {$pins_at_top} {
      set gap [microns [expr {[$area yMin] - [$box yMax]}]]
    } else {
      set gap [microns [expr {[$box yMin] - [$area yMax]}]]
    }
    set depth [microns [$area getDY]]
    if {$covers && $gap >= 0 && $gap <= 10.0 && $depth >= 2 * $row_height} {
      set band_found $area
    }
  }
  report "halo $name" $halo_found [expr {$halo_found ? "hard blockage around the SRAM" : "no hard blockage encloses the SRAM"}]
  if {$band_found eq ""} {
    report "hold band $name" 0 "no band beyond the pin edge"
    continue
  }
  set used 0.0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} continue
    set cell_box [$cell getBBox]
    set overlap_x [expr {min([$cell_box xMax], [$band_found xMax]) - max([$cell_box xMin], [$band_found xMin])}]
    set overlap_y [expr {min([$cell_box yMax], [$band_found yMax]) - max([$cell_box yMin], [$band_found yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + [microns $overlap_x] * [microns $overlap_y]}]
    }
  }
  set band_area [expr {[microns [$band_found getDX]] * [microns [$band_found getDY]]}]
  set occupancy [expr {100.0 * $used / $band_area}]
  report "hold band $name" [expr {$occupancy <= 10.0}] \
    [format "%.1f um deep, %.1f%% occupied (at most 10%%)" [microns [$band_found getDY]] $occupancy]
}

# PAD SIDES
# Sides from the specification's pad table. A pad's side is the die edge nearest its centre.
set expected_sides {}
foreach name {ing_clk ing_dp ing_spe ing_v1 ing_v5 vdd_west1 vss_west1 iovdd_west iovss_west} {
  dict set expected_sides pad_$name west
}
foreach name {egr_clk egr_valid egr_ready vdd_east1 vss_east1 iovdd_east iovss_east} {
  dict set expected_sides pad_$name east
}
foreach name {egr_par vdd_north1 vdd_north2 vss_north1 vss_north2 iovdd_north iovss_north} {
  dict set expected_sides pad_$name north
}
foreach name {clk rst_n ring_clk ring_din ring_dout tck tms tdi tdo trst_n scan_en test_mode irq
  vdd_south1 vdd_south2 vss_south1 vss_south2 iovdd_south iovss_south} {
  dict set expected_sides pad_$name south
}
for {set bit 0} {$bit < 8} {incr bit} { dict set expected_sides pad_ing_data_$bit west }
for {set bit 0} {$bit < 16} {incr bit} { dict set expected_sides pad_egr_data_$bit east }
for {set bit 0} {$bit < 6} {incr bit} { dict set expected_sides pad_egr_tag_$bit north }

proc side_of {inst} {
  global die
  lassign [centre [$inst getBBox]] x y
  set distances [dict create \
    west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}] \
    south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads $inst }
}
report "pad count" [expr {[llength $pads] == 72}] "[llength $pads] (72)"
set wrong {}
foreach inst $pads {
  set name [$inst getName]
  if {![dict exists $expected_sides $name]} {
    lappend wrong "$name (not in the pad table)"
    continue
  }
  set side [side_of $inst]
  if {$side ne [dict get $expected_sides $name]} {
    lappend wrong "$name on $side, not [dict get $expected_sides $name]"
  }
}
dict for {name side} $expected_sides {
  if {[$block findInst $name] eq "NULL"} { lappend wrong "$name missing" }
}
report "pad sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "every pad on its side"}]

# PAD ORDER
# ing_clk faces the stager channel, egr_ready, egr_clk and egr_valid face the
# transposer channel, the east supplies sit south of the east signal pads, and
# clk sits at the middle of the south edge.
proc find_macro {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  return ""
}

proc channel_between {upper_pattern lower_pattern} {
  set upper [find_macro $upper_pattern]
  set lower [find_macro $lower_pattern]
  if {$upper eq "" || $lower eq ""} { return "" }
  return [list [microns [[$lower getBBox] yMax]] [microns [[$upper getBBox] yMin]]]
}

proc pad_y {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return "" }
  return [lindex [centre [$inst getBBox]] 1]
}

foreach {pad upper lower channel} {
  pad_ing_clk *u_staging_hi_ram* *u_staging_lo_ram* stager
  pad_egr_ready *u_transposer_hi_ram* *u_transposer_lo_ram* transposer
  pad_egr_clk *u_transposer_hi_ram* *u_transposer_lo_ram* transposer
  pad_egr_valid *u_transposer_hi_ram* *u_transposer_lo_ram* transposer
} {
  set span [channel_between $upper $lower]
  set y [pad_y $pad]
  if {$span eq "" || $y eq ""} {
    report "$pad opposite $channel channel" 0 "pad or SRAMs missing"
    continue
  }
  lassign $span low high
  report "$pad opposite $channel channel" [expr {$y >= $low && $y <= $high}] \
    [format "centre at y %.1f, channel %.1f to %.1f" $y $low $high]
}

set lowest_signal 1e9
set highest_supply -1e9
foreach inst $pads {
  if {[side_of $inst] ne "east"} continue
  set y [lindex [centre [$inst getBBox]] 1]
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    set highest_supply [expr {max($highest_supply, $y)}]
  } else {
    set lowest_signal [expr {min($lowest_signal, $y)}]
  }
}
report "east supplies at the south end" [expr {$highest_supply < $lowest_signal}] \
  [format "highest supply pad at y %.1f, lowest signal pad at y %.1f" $highest_supply $lowest_signal]

set clk_pad [$block findInst pad_clk]
if {$clk_pad eq "NULL"} {
  report "clk at the south middle" 0 "pad_clk missing"
} else {
  set offset [expr {[lindex [centre [$clk_pad getBBox]] 0] - [lindex [centre $die] 0]}]
  report "clk at the south middle" [expr {abs($offset) <= 45.0}] [format "%.1f um from the middle (at most 45)" $offset]
}

# SUPPLY PADS
# Every core supply pad has a strap of its net reaching into it from the ring.
set unjoined {}
foreach inst $pads {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set box [$inst getBBox]
  set joined 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] \
          && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          set joined 1
        }
      }
    }
  }
  if {!$joined} { lappend unjoined [$inst getName] }
}
report "core supply pads joined to the ring" [expr {[llength $unjoined] == 0}] \
  [expr {[llength $unjoined] ? "not joined: [join $unjoined {, }]" : "all twelve"}]

# No supply shape on TopMetal1 or TopMetal2 is wider than 30 um both ways, the
# width above which the kit's extra rules want slits (Slt.c). Shapes are taken
# one by one, so shapes that touch are left to those rules (make drc-extra).
set wide {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
      if {[microns [$wire getDX]] > 30.0 && [microns [$wire getDY]] > 30.0} {
        lappend wide [format "%s %s at (%.1f, %.1f)" $name [[$wire getTechLayer] getName] \
          [microns [$wire xMin]] [microns [$wire yMin]]]
      }
    }
  }
}
report "top-metal supply shapes at most 30 um wide" [expr {[llength $wide] == 0}] \
  [expr {[llength $wide] ? "[llength $wide] wider: [join [lrange $wide 0 3] {; }]" : "none wider"}]

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, in the flow's settings and in the database.
set config [open $config_file]
set settings [read $config]
close $config
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value ""
  regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> value
  set layers($variable) $value
}
report "flow MAX_ROUTING_LAYER" [expr {$layers(MAX_ROUTING_LAYER) eq "Metal5"}] "'$layers(MAX_ROUTING_LAYER)' (Metal5)"
report "flow MIN_ROUTING_LAYER" [expr {$layers(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] "'$layers(MIN_ROUTING_LAYER)' (Metal1 or Metal2)"
set top_level [$block getMaxRoutingLayer]
set top_layer [expr {$top_level > 0 ? [[[ord::get_db_tech] findRoutingLayer $top_level] getName] : "unset"}]
report "database top routing layer" [expr {$top_layer eq "Metal5"}] "$top_layer (Metal5)"

# FIRST REGISTERS
# The registers behind egr_ready, egr_clk, egr_valid and ing_clk must sit in the
# corridor or channel mouth opposite their pads: 400 um of Metal3 costs under
# 0.1 ns at the slow corner, a fifth of what egr_ready keeps, while a register
# across an SRAM column would be over 900 um away.
set register_bound 400.0

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]
}

# Walks from a pad pin through buffers and inverters freely and through at most
# two other cells: forward from an input pad to the registers that take it,
# stopping at the first cells that do, and backward from an output pad to every
# register behind it. Registers that face more than four pads are controls (the
# EXTEST select) and are skipped. Returns the registers and their depths.
proc registers_from {pin forward clock} {
  global control_registers
  set found {}
  set frontier [list [list $pin 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item term depth
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set direction [[$other getMTerm] getIoType]
      if {$other eq $term || ($forward && $direction ne "INPUT") || (!$forward && $direction ne "OUTPUT")} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]]} continue
      if {[is_register $inst]} {
        set pin_name [[$other getMTerm] getName]
        if {$forward && $pin_name ne ($clock ? "CLK" : "D")} continue
        dict set seen [$inst getName] 1
        if {![dict exists $control_registers [$inst getName]]} { lappend found [list $inst $depth] }
        continue
      }
      dict set seen [$inst getName] 1
      if {![[$inst getMaster] isCore]} continue
      set inputs 0
      foreach onward [$inst getITerms] {
        if {[[$onward getMTerm] getSigType] eq "SIGNAL" && [[$onward getMTerm] getIoType] eq "INPUT"} { incr inputs }
      }
      set next_depth [expr {$inputs > 1 ? $depth + 1 : $depth}]
      if {$next_depth > 2} continue
      foreach onward [$inst getITerms] {
        set onward_direction [[$onward getMTerm] getIoType]
        if {[[$onward getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {($forward && $onward_direction eq "OUTPUT") || (!$forward && $onward_direction eq "INPUT")} {
          lappend frontier [list $onward $next_depth]
        }
      }
    }
  }
  if {$forward && [llength $found]} {
    set first [tcl::mathfunc::min {*}[lmap item $found { lindex $item 1 }]]
    set nearest {}
    foreach item $found {
      if {[lindex $item 1] == $first} { lappend nearest $item }
    }
    set found $nearest
  }
  return [lmap item $found { lindex $item 0 }]
}

# The Manhattan distance from the pad pin to the farthest of its first registers
# (a data pad's functional register and boundary cell) or, for a clock pad, to the
# nearest register that it clocks.
proc first_register_distance {pin forward clock} {
  set start [centre [$pin getBBox]]
  set best ""
  foreach inst [registers_from $pin $forward $clock] {
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
    if {$best eq "" || ($clock ? $distance < [lindex $best 0] : $distance > [lindex $best 0])} {
      set best [list $distance [$inst getName]]
    }
  }
  return $best
}

# Registers that more than four signal pads reach.
set control_registers {}
set pad_count {}
foreach inst $pads {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_IOPadIn sg13g2_IOPadTriOut16mA}} continue
  set forward [expr {$master_name eq "sg13g2_IOPadIn"}]
  foreach register [registers_from [$inst findITerm [expr {$forward ? "p2c" : "c2p"}]] $forward 0] {
    dict incr pad_count [$register getName]
  }
}
set control_registers [dict filter $pad_count script {name count} { expr {$count > 4} }]

foreach {pad pin forward clock} {
  pad_egr_ready p2c 1 0
  pad_ing_clk p2c 1 1
  pad_egr_clk c2p 0 0
  pad_egr_valid c2p 0 0
} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    report "first register of $pad" 0 "pad missing"
    continue
  }
  set result [first_register_distance [$inst findITerm $pin] $forward $clock]
  if {$result eq ""} {
    report "first register of $pad" 0 "no register found"
    continue
  }
  lassign $result distance register
  report "first register of $pad" [expr {$distance <= $register_bound}] \
    [format "%.0f um to %s (at most %.0f)" $distance $register [set register_bound]]
}

# SCAN CHAINS
# Each chain is traced from its scan-in pad through SCD pins, passing buffers, to
# the test-mode mux of an egress data pad. Every scan flop outside the TAP and
# boundary register must lie on exactly one chain, each chain on one clock, and
# no chain may end on a synchronizer's first stage.
proc through_buffers {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} { return [$driver getName] }
    if {[regexp {lgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set chain_lengths {}
set chain_faults {}
foreach port {ing_data_0 ing_data_1 ing_data_2 ing_data_3 ing_data_4 ing_data_5 ing_data_6 ing_data_7 ing_dp ing_spe} {
  set pad [$block findInst pad_$port]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set next ""
    set ending ""
    foreach iterm [through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        if {$next ne ""} { lappend chain_faults "$port forks at [$net getName]" }
        set next $inst
      } elseif {$pin eq "A1" && [string match {g_scan_out*u_scan_mux/u_cell} [$inst getName]]} {
        set ending $inst
      }
    }
    if {$next eq ""} break
    if {[dict get $scan_flops [$next getName]]} {
      lappend chain_faults "$port loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    dict set clocks [clock_source $next] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$ending eq ""} { lappend chain_faults "$port reaches no scan-out mux" }
  if {[dict size $clocks] != 1} { lappend chain_faults "$port mixes clocks [dict keys $clocks]" }
  if {$last ne "" && [regexp {/(stage1|stages\\\[0\\\])[^/]*$} [$last getName]]} {
    lappend chain_faults "$port ends on synchronizer stage [$last getName]"
  }
  lappend chain_lengths $length
}
set unchained [dict size [dict filter $scan_flops script {name seen} {
  expr {!$seen && ![regexp {^(u_tap|u_boundary)/} $name]}
}]]
set scanned_control [dict size [dict filter $scan_flops script {name seen} {
  regexp {^(u_tap|u_boundary)/} $name
}]]
report "scan chains" [expr {[llength $chain_faults] == 0 && [tcl::mathfunc::min {*}$chain_lengths] > 0}] \
  "lengths [join $chain_lengths {, }][expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"
report "scan flops on a chain" [expr {$unchained == 0}] "$unchained left off"
report "TAP and boundary unscanned" [expr {$scanned_control == 0}] "$scanned_control scan flops"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]

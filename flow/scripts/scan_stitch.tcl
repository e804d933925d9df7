# Chains are stitched by location once the placer has spread the flops: eight on
# clk, one on ing_clk and one on ring_clk. Each runs from an ingress pad on the
# west side to the test-mode mux of an egress data pad on the east side.
global scan_block scan_dbu
set scan_block [ord::get_db_block]
set scan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# CLOCK DOMAINS
# A flop's clock is traced back through buffers and clock gates to its pad. An
# inverted clock would need a lockup latch, so it stops the stitch.
proc scan_clock_pad {net} {
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      return [$inst getName]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock of net [$net getName] passes [$inst getName] ($master)"
    }
  }
}

set pad_clocks {pad_clk clk pad_ing_clk ing_clk pad_ring_clk ring_clk}
set clock_of_net {}
set flops {clk {} ing_clk {} ring_clk {}}
foreach inst [$scan_block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $clock_of_net $key]} {
    set pad [scan_clock_pad $clock_net]
    if {![dict exists $pad_clocks $pad]} {
      error "scan stitch: [$inst getName] is clocked from '$pad', which has no chain"
    }
    dict set clock_of_net $key [dict get $pad_clocks $pad]
  }
  dict lappend flops [dict get $clock_of_net $key] $inst
}

# SYNCHRONIZERS
# A synchronizer's stages stay together, first stage ahead of the second, so that
# no chain ends on a first stage and a first stage feeds only its own second.
proc scan_partner {name} {
  global scan_block
  set slash [string last / $name]
  set leaf [string range $name [expr {$slash + 1}] end]
  foreach {first seconds} {stage1 {stage2 q} {stages\[0\]} {{stages\[1\]}}} {
    if {[string first $first $leaf] != 0} continue
    foreach second $seconds {
      set partner [string range $name 0 $slash][string map [list $first $second] $leaf]
      set inst [$scan_block findInst $partner]
      if {$inst ne "NULL"} { return $inst }
    }
    error "scan stitch: first stage $name has no second stage"
  }
  return ""
}

proc scan_units {insts} {
  global scan_dbu
  set seconds {}
  set units {}
  foreach inst $insts {
    set partner [scan_partner [$inst getName]]
    if {$partner ne ""} {
      dict set seconds [$partner getName] 1
      set members [list $inst $partner]
    } else {
      set members [list $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list [expr {$x / double($scan_dbu)}] [expr {$y / double($scan_dbu)}] $members]
  }
  return [lmap unit $units {
    if {[dict exists $seconds [[lindex $unit 2 0] getName]]} continue
    set unit
  }]
}

# ORDER
# Within its band a chain snakes through an odd number of rows about 30 um high,
# so that it starts at the west edge and ends at the east edge.
proc scan_snake {units} {
  set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set rows [expr {max(1, int(($high - $low) / 30.0))}]
  if {$rows % 2 == 0} { incr rows }
  set span [expr {max(1.0, $high - $low)}]
  set by_row {}
  foreach unit $units {
    set row [expr {min($rows - 1, int(([lindex $unit 1] - $low) / $span * $rows))}]
    dict lappend by_row $row $unit
  }
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    if {![dict exists $by_row $row]} continue
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -real $direction -index 0 [dict get $by_row $row]] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

# The clk flops are split into eight bands of equal count by height.
set chains {}
set clk_units [lsort -real -index 1 [scan_units [dict get $flops clk]]]
set total [llength [dict get $flops clk]]
set band {}
set count 0
set band_index 1
foreach unit $clk_units {
  lappend band $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $total * $band_index / 8.0 && $band_index < 8} {
    lappend chains [list clk [scan_snake $band]]
    set band {}
    incr band_index
  }
}
lappend chains [list clk [scan_snake $band]]
lappend chains [list ing_clk [scan_snake [scan_units [dict get $flops ing_clk]]]]
lappend chains [list ring_clk [scan_snake [scan_units [dict get $flops ring_clk]]]]
if {[llength $chains] != 10} {
  error "scan stitch: [llength $chains] chains where ten were planned"
}

# PORTS
# Chains take the scan-in and scan-out pads in order of height.
proc scan_centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set scan_in_pads {}
foreach port {ing_data[0] ing_data[1] ing_data[2] ing_data[3] ing_data[4] ing_data[5] ing_data[6] ing_data[7] ing_dp ing_spe} {
  set pad [$scan_block findInst pad_[string map {[ _ ] {}} $port]]
  lappend scan_in_pads [list [scan_centre_y $pad] $pad $port]
}
set scan_out_muxes {}
for {set index 0} {$index < 10} {incr index} {
  set pad [$scan_block findInst pad_egr_data_$index]
  set mux [$scan_block findInst "g_scan_out\\\[$index\\\].u_scan_mux/u_cell"]
  if {$mux eq "NULL"} {
    error "scan stitch: no scan-out mux for egr_data\[$index\]"
  }
  lappend scan_out_muxes [list [scan_centre_y $pad] $mux egr_data\[$index\]]
}
set scan_in_pads [lsort -integer -index 0 $scan_in_pads]
set scan_out_muxes [lsort -integer -index 0 $scan_out_muxes]
set chains [lsort -real -index 2 [lmap chain $chains {
  set ys [lmap inst [lindex $chain 1] {lindex [$inst getLocation] 1}]
  list {*}$chain [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}]]

# STITCH
set enable_pin [[$scan_block findInst pad_scan_en] findITerm p2c]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block scan_en_core]
  $enable_pin connect $enable_net
}

proc scan_output_net {inst} {
  global scan_block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A chain ends on the flop of its clock nearest its scan-out mux, taken from
# whichever chain held it, so that the path from the last flop to the egress
# pad, which the capture strobe times (capture.sdc), is a short wire. The
# snake's own end can lie far inside the band: in run pass12 chain 7 ended
# 1.46 mm from its mux behind two repeaters, and its capture slack was -0.225
# ns. Flops of a synchronizer stay where they are, and each chain keeps the
# rest of its order.
proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set paired {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set partner [scan_partner [$inst getName]]
    if {$partner ne ""} {
      dict set paired [$inst getName] 1
      dict set paired [$partner getName] 1
    }
  }
}
set taken {}
set chain_ends {}
foreach chain $chains out_entry $scan_out_muxes {
  set clock [lindex $chain 0]
  set mux [lindex $out_entry 1]
  set best ""
  foreach other $chains {
    if {[lindex $other 0] ne $clock} continue
    foreach inst [lindex $other 1] {
      if {[dict exists $paired [$inst getName]] || [dict exists $taken [$inst getName]]} continue
      set distance [scan_distance $inst $mux]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "scan stitch: no $clock flop outside a synchronizer to end the chain at [$mux getName]"
  }
  dict set taken [$best getName] 1
  lappend chain_ends $best
  puts [format "scan stitch: %s chain to %s ends at %s, %.1f um from the mux" $clock [lindex $out_entry 2] \
    [$best getName] [expr {$best_distance / double($scan_dbu)}]]
}
set chains [lmap chain $chains end $chain_ends {
  lassign $chain clock members height
  set members [lmap inst $members {
    if {[dict exists $taken [$inst getName]]} continue
    set inst
  }]
  list $clock [list {*}$members $end] $height
}]

set records {}
foreach chain $chains in_entry $scan_in_pads out_entry $scan_out_muxes {
  lassign $chain clock members
  lassign $in_entry - pad scan_in
  lassign $out_entry - mux scan_out
  set previous [[$pad findITerm p2c] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [scan_output_net $inst]
  }

  # The mux's tie is replaced by the chain's last flop.
  set select [$mux findITerm A1]
  set tie_net [$select getNet]
  $select disconnect
  $select connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  lappend records [list $clock $scan_in $scan_out $members]
  puts "scan stitch: $clock chain of [llength $members] flops from $scan_in to $scan_out"
}

# CHAIN FILE
proc scan_json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "{\"scan_enable\": \"scan_en\", \"test_mode\": \"test_mode\", \"chains\": \["
set index 0
foreach record $records {
  lassign $record clock scan_in scan_out members
  set names [join [lmap inst $members {scan_json [$inst getName]}] ",\n    "]
  set separator [expr {$index < [llength $records] - 1 ? "," : ""}]
  puts $file "  {\"name\": \"${clock}_$index\", \"clock\": \"$clock\", \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"length\": [llength $members], \"flops\": \[\n    $names\]}$separator"
  incr index
}
puts $file "\]}"
close $file

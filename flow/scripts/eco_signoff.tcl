# Second routed ECO: the last hold and pad-output setup repairs, chosen on
# sign-off's own timing of the routed first ECO (flow/scripts/eco_signoff_find.tcl
# writes one list a mode and corner). Every edit sits beside the pin it serves,
# so that its new nets are a few microns long and the routed figure follows the
# choice; only the nets whose pins change are routed again.
#
# Reads ECO_INPUT (the routed database), ECO_FIND_DIR (the lists), ECO_HOLD_TARGET
# and ECO_SETUP_TARGET (ns), ECO_SETUP_ROOM (ns), ECO_REPORT_DIR, ECO_THREADS,
# and writes ECO_OUTPUT.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(ECO_THREADS)
source flow/scripts/eco_fixes.tcl

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1P_512x64 1P_1024x64 2P_512x32 2P_256x32} {
  read_liberty $srams/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set setup_room $::env(ECO_SETUP_ROOM)
set hold_cell sg13g2_dlygate4sd3_1
set pad_buffer sg13g2_buf_16

# THE LISTS
# Each endpoint keeps its worst slack over the modes. An endpoint that is not in
# a slow list has at least the lists' bound of setup slack in every mode.
set lists [glob -nocomplain $::env(ECO_FIND_DIR)/*.tsv]
if {[llength $lists] != 10} {
  error "eco2: [llength $lists] lists in $::env(ECO_FIND_DIR), not one for each of five modes at two corners"
}
set worst_hold {}
set worst_setup {}
foreach list_file $lists {
  set handle [open $list_file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    if {[llength [split $line \t]] != 5} {
      error "eco2: unparsed line in $list_file: $line"
    }
    lassign [split $line \t] mode corner check pin slack
    if {$check eq "hold"} {
      if {![dict exists $worst_hold $pin] || $slack < [dict get $worst_hold $pin]} { dict set worst_hold $pin $slack }
    } elseif {$check eq "setup"} {
      if {![dict exists $worst_setup $pin] || $slack < [dict get $worst_setup $pin]} { dict set worst_setup $pin $slack }
    } else {
      error "eco2: unknown check '$check' in $list_file"
    }
  }
  close $handle
}

# CONNECTIONS BEFORE
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Filler cells make room for the new cells and come back after routing; the
# decap cells stay where they are.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco2: $fillers filler cells taken out"

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/scripts/global_route.tcl
global_route -start_incremental

proc iterm_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { return NULL }
  return [sta::sta_to_db_pin $pin]
}

# HOLD
# A delay cell in front of the endpoint's data pin, placed on the endpoint's
# cell. Only endpoints with room for it in setup at slow in every mode take one.
set added 0
set left {}
dict for {pin slack} $worst_hold {
  if {$slack >= $hold_target} continue
  if {[dict exists $worst_setup $pin] && [dict get $worst_setup $pin] < $setup_room} {
    lappend left "$pin hold $slack setup [dict get $worst_setup $pin]"
    continue
  }
  set iterm [iterm_of $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend left "$pin hold $slack: not a connected cell pin"
    continue
  }
  set inst [$iterm getInst]
  set location [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
  incr added
  insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -location $location \
    -buffer_name eco2_hold_$added -net_name eco2_hold_net_$added
  puts [format "eco2: hold %s at %.4f ns: %s in front of it" $pin $slack $hold_cell]
}

# PAD OUTPUT SETUP
# An output pad whose input comes late gets a strong buffer at the driver of its
# core-side pin, which takes the long wire to the pad off the driver.
set buffered 0
dict for {pin slack} $worst_setup {
  if {$slack >= $setup_target} continue
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    lappend left "$pin setup $slack: not an output port"
    continue
  }
  set pad_iterm NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_iterm [[$iterm getInst] findITerm c2p]
    }
  }
  if {$pad_iterm eq "NULL" || [$pad_iterm getNet] eq "NULL"} {
    lappend left "$pin setup $slack: no pad with a core-side pin"
    continue
  }
  set driver [eco_driver_inst $pad_iterm]
  if {$driver eq "NULL"} {
    lappend left "$pin setup $slack: no driver of the pad's core-side pin"
    continue
  }
  set location [lmap value [$driver getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
  incr buffered
  insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [[$pad_iterm getInst] getName]/c2p] -location $location \
    -buffer_name eco2_pad_$buffered -net_name eco2_pad_net_$buffered
  puts [format "eco2: setup %s at %.4f ns: %s after %s" $pin $slack $pad_buffer [$driver getName]]
}
foreach line $left {
  puts "eco2: left: $line"
}
puts "eco2: $added delay cells, $buffered pad buffers"

# Room for the new cells: the decap cells within two rows and 24 um of each
# are taken out. Filler cells close the gaps after routing. insert_buffer puts
# a cell in the hierarchy of its load and numbers its name
# (u_boundary/eco2_hold_236008 in run pass8), so the new cells are found by
# the part of the name in between, and must all be found.
set room [eco_dbu 24]
set rows [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set windows {}
foreach inst [$block getInsts] {
  if {![string match *eco2_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $room}] [expr {$y - $rows}] [expr {$x + $room}] [expr {$y + $rows}]]
}
if {[llength $windows] != $added + $buffered} {
  error "eco2: [llength $windows] new cells found by name, [expr {$added + $buffered}] made"
}
set decaps_out 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
  set bbox [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr decaps_out
      break
    }
  }
}
puts "eco2: $decaps_out decap cells taken out beside the new cells"

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[string match *eco2_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco2: route again: $name"
    incr touched
  }
}
puts "eco2: $touched nets to route again"
# The clk trunk leaves its pad on a non-default rule. The router's repair
# passes reroute neighbours and trunks too; in run pass8 they took the trunk's
# taper at the pad's pin and left two Metal2 shorts with the pad (1714.8,
# 319.9 um), as in pass5. Routed afresh, as in the first round, it keeps the
# taper.
set clk_core [$block findNet clk_core]
if {$clk_core ne "NULL" && [$clk_core getWire] ne "NULL"} {
  odb::dbWire_destroy [$clk_core getWire]
  puts "eco2: route again: clk_core"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco2_route_drc.rpt -droute_end_iter 30 -verbose 1

set antenna_round 0
while {[check_antennas] && $antenna_round < 4} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco2_route_drc.rpt -droute_end_iter 30 -verbose 1
  incr antenna_round
}
if {[check_antennas]} {
  puts "eco2: antenna violations remain after $antenna_round rounds"
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# The router's own check at the clk pad's pin. It only informs: on pass8's
# database it found no marker where sign-off's routing check found the two
# shorts, so sign-off's check is the one that judges this place.
set pad [$block findInst pad_clk]
set box [[$pad findITerm p2c] getBBox]
set margin [eco_dbu 20]
drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
  -output_file $::env(ECO_REPORT_DIR)/eco2_pad_drc_pad_clk.rpt -marker_name eco2_pad_clk
set markers [[$block findMarkerCategory eco2_pad_clk] getMarkerCount]
puts "eco2: $markers router markers within 20 um of pad_clk/p2c"
write_db $::env(ECO_OUTPUT)

# Second routed ECO: the last repairs, chosen on sign-off's own timing of the
# routed first ECO. flow/scripts/eco_signoff_find.tcl writes one list a mode and
# corner, with the endpoints near their limits and the swaps, buffers and pad
# delay trials it timed there; this round takes them in four steps:
#
#   sizes     an instance swapped for a larger cell of its family, for setup
#             at slow or for slew and capacitance within their margin
#   buffers   a buffer beside a load pin, or beside a driver for its loads,
#             where no larger cell brings the slew inside its margin
#   pads      a delay cell in front of an output pad whose hold at fast is
#             short, at the pin on the hold path with the most setup room, of
#             the smallest size that the trials show meets both
#   hold      a delay cell in front of every other endpoint whose hold at fast
#             is short and whose setup has room
#
# Every edit sits beside the pin it serves, so that its new nets are a few
# microns long and the routed figure follows the choice; only the nets whose
# pins change are routed again.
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
set pad_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# THE LISTS
# Each endpoint keeps its worst slack over the modes. An endpoint that is not in
# a slow list has at least the lists' bound of setup slack in every mode. A pin
# in front of a pad that has no through_setup line in a mode has no timed path
# in it.
set lists [glob -nocomplain $::env(ECO_FIND_DIR)/*.tsv]
if {[llength $lists] != 10} {
  error "eco2: [llength $lists] lists in $::env(ECO_FIND_DIR), not one for each of five modes at two corners"
}
proc keep_min {dict_name key value} {
  upvar $dict_name values
  if {![dict exists $values $key] || $value < [dict get $values $key]} { dict set values $key $value }
}
proc keep_max {dict_name key value} {
  upvar $dict_name values
  if {![dict exists $values $key] || $value > [dict get $values $key]} { dict set values $key $value }
}
set worst_hold {}
set worst_setup {}
set sizes {}
set load_buffers {}
set net_buffers {}
set through_setup {}
set through_hold {}
set trial_hold {}
set trial_cost {}
foreach list_file [lsort $lists] {
  set handle [open $list_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  # trial:none comes first for each port in each list
  set none {}
  foreach line $lines {
    if {$line eq ""} continue
    if {[llength [split $line \t]] != 5} {
      error "eco2: unparsed line in $list_file: $line"
    }
    lassign [split $line \t] mode corner check pin value
    switch -glob -- $check {
      hold { keep_min worst_hold $pin $value }
      setup { keep_min worst_setup $pin $value }
      size {
        regexp {_([0-9]+)$} $value - drive
        if {![dict exists $sizes $pin] || $drive > [lindex [dict get $sizes $pin] 0]} {
          dict set sizes $pin [list $drive $value]
        }
      }
      buffer { dict set load_buffers $pin $value }
      buffer_net { dict set net_buffers $pin $value }
      through_setup { keep_min through_setup $pin $value }
      through_hold { keep_min through_hold $pin $value }
      trial:none { dict set none $pin $value }
      trial:* {
        set cell [string range $check 6 end]
        if {![dict exists $none $pin]} {
          error "eco2: $list_file has $check for $pin before its trial:none"
        }
        if {$corner eq "fast"} {
          keep_min trial_hold [list $pin $cell] $value
        } else {
          keep_max trial_cost [list $pin $cell] [expr {[dict get $none $pin] - $value}]
        }
      }
      default { error "eco2: unknown check '$check' in $list_file" }
    }
  }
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

proc db_location {dbu_x dbu_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$dbu_x / double($dbu)}] [expr {$dbu_y / double($dbu)}]]
}
proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [db_location [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set left {}

# SIZES
# The largest cell that any mode and corner asked for.
set resized {}
dict for {name entry} $sizes {
  set sta_inst [get_cells -quiet $name]
  if {[llength $sta_inst] != 1} {
    error "eco2: no instance $name to size"
  }
  set inst [sta::sta_to_db_inst $sta_inst]
  set cell [lindex $entry 1]
  set before [[$inst getMaster] getName]
  replace_cell $sta_inst $cell
  lappend resized $inst
  puts "eco2: size $name from $before to $cell"
}

# BUFFERS
set buffered 0
dict for {pin_name cell} $load_buffers {
  set iterm [iterm_of $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: no cell pin $pin_name for a buffer"
  }
  incr buffered
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location [iterm_location $iterm] \
    -buffer_name eco2_limit_$buffered -net_name eco2_limit_net_$buffered
  puts "eco2: buffer $cell beside $pin_name"
}
dict for {pin_name cell} $net_buffers {
  set iterm [iterm_of $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: no cell pin $pin_name for a buffer"
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==input"]
  incr buffered
  insert_buffer -buffer_cell $cell -load_pins $loads -location [iterm_location $iterm] \
    -buffer_name eco2_limit_$buffered -net_name eco2_limit_net_$buffered
  puts "eco2: buffer $cell after $pin_name for its [llength $loads] loads"
}

# PADS
# An output port short of hold at fast takes one delay cell. The pin is the one
# on its hold path with the most setup room at slow over the modes, the pad's
# core-side pin only where it has more than the driver's inputs; the cell is the
# smallest whose trial meets the hold target at fast in every mode and whose
# trial cost at slow, the most over the modes, leaves the setup target. The
# trials put the cell in front of the core-side pin, where it costs the most
# setup: a pin in front of the driver takes it only on the paths through that
# pin. On run pass12's first round the trials' hold matched the routed figure
# within 0.01 ns.
set padded 0
set ports_done {}
dict for {port hold} $worst_hold {
  if {$hold >= $hold_target || [$block findBTerm $port] eq "NULL"} continue
  dict set ports_done $port 1
  set best_pin ""
  dict for {key slack} $through_hold {
    lassign [split $key @] pin_name key_port
    if {$key_port ne $port || $slack >= $hold_target} continue
    set pin_room [expr {[dict exists $through_setup $key] ? [dict get $through_setup $key] : 1e9}]
    set is_c2p [string match */c2p $pin_name]
    if {$best_pin eq "" || $pin_room > $best_room + 0.001 || (abs($pin_room - $best_room) <= 0.001 && !$is_c2p)} {
      set best_pin $pin_name
      set best_room $pin_room
    }
  }
  if {$best_pin eq ""} {
    lappend left "$port hold $hold: no pin in front of its pad on the hold path"
    continue
  }
  set chosen ""
  set fallback ""
  foreach cell $pad_cells {
    if {![dict exists $trial_hold [list $port $cell]]} {
      error "eco2: no trial of $cell at $port in the fast lists"
    }
    set cost [expr {[dict exists $trial_cost [list $port $cell]] ? [dict get $trial_cost [list $port $cell]] : 0.0}]
    if {$best_room - $cost < $setup_target} break
    set fallback $cell
    if {[dict get $trial_hold [list $port $cell]] >= $hold_target} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    if {$fallback eq ""} {
      lappend left [format "%s hold %.4f: setup room %.4f at %s takes no delay cell" $port $hold $best_room $best_pin]
      continue
    }
    lappend left [format "%s hold %.4f: %s at %s, the largest that setup room %.4f takes, gives %.4f in its trial" \
      $port $hold $fallback $best_pin $best_room [dict get $trial_hold [list $port $fallback]]]
    set chosen $fallback
  }
  set iterm [iterm_of $best_pin]
  if {$iterm eq "NULL"} {
    error "eco2: no cell pin $best_pin in front of $port"
  }
  incr padded
  insert_buffer -buffer_cell $chosen -load_pins [get_pins $best_pin] -location [iterm_location $iterm] \
    -buffer_name eco2_pad_$padded -net_name eco2_pad_net_$padded
  puts [format "eco2: hold %s at %.4f ns: %s in front of %s (setup room %.4f; trial: hold %.4f, setup cost %.4f)" \
    $port $hold $chosen $best_pin $best_room [dict get $trial_hold [list $port $chosen]] \
    [expr {[dict exists $trial_cost [list $port $chosen]] ? [dict get $trial_cost [list $port $chosen]] : 0.0}]]
}

# HOLD
# A delay cell in front of the endpoint's data pin, placed on the endpoint's
# cell. Only endpoints with room for it in setup at slow in every mode take one.
set added 0
dict for {pin slack} $worst_hold {
  if {$slack >= $hold_target || [dict exists $ports_done $pin]} continue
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

# SETUP
# Endpoints below the setup target before this round; the find sessions' logs
# give the sizes timed to mend each, or that no swap on its path gains.
dict for {pin slack} $worst_setup {
  if {$slack < $setup_target} {
    puts "eco2: setup before this round: $pin $slack"
  }
}
foreach line $left {
  puts "eco2: left: $line"
}
puts "eco2: [llength $resized] sizes, $buffered buffers, $padded pad delay cells, $added delay cells"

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
if {[llength $windows] != $added + $buffered + $padded} {
  error "eco2: [llength $windows] new cells found by name, [expr {$added + $buffered + $padded}] made"
}
foreach inst $resized {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $room}] [expr {$y - $rows}] [expr {$x + $room}] [expr {$y + $rows}]]
}
# Buffers and delay cells in front of SRAM or pad pins take those pins off the
# nets that hold their diodes; each net that meets a hard block gets its diodes
# again (flow/scripts/macro_diodes.tcl), with room made and movement allowed as
# for the resized cells.
source flow/scripts/macro_diodes.tcl
set new_diodes [macro_diodes]
puts "eco2: [llength $new_diodes] antenna diodes added beside hard-block nets' inputs"
foreach inst $new_diodes {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $room}] [expr {$y - $rows}] [expr {$x + $room}] [expr {$y + $rows}]]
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

# Only the new and the resized cells move.
set moving {}
foreach inst [concat $resized $new_diodes] { dict set moving [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[string match *eco2_* [$inst getName]] || [dict exists $moving [$inst getName]]} continue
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
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moving [[$iterm getInst] getName]]} { set changed 1 }
  }
  if {$changed} {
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

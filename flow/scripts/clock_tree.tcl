# Runs after the tree is built, with SKIP_CTS_REPAIR_TIMING set, so that every
# repair below sees the constraints as they stand with a built tree.
global tree_block tree_dbu
set tree_block [ord::get_db_block]
set tree_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# BOUNDARY TAP
# The boundary register samples clk through a gate far up the spine. That load
# is moved behind a buffer beside the pad, so that the pad's net carries only
# the trunk.
set pad [$tree_block findInst pad_clk]
set pad_net [[$pad findITerm p2c] getNet]
set tap_pins {}
foreach iterm [net_loads $pad_net] {
  set inst [$iterm getInst]
  if {![is_buffer $inst] && ![regexp {_DFF|_dff|_lgcp|_slgcp} [[$inst getMaster] getName]]} {
    lappend tap_pins $iterm
  }
}
proc add_buffer {name master_name net_name x y input_net} {
  global tree_block tree_dbu
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $tree_block $master $name]
  $inst setLocation [expr {round($x * $tree_dbu)}] [expr {round($y * $tree_dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $tree_block $net_name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

if {[llength $tap_pins]} {
  set pad_box [$pad getBBox]
  set core [$tree_block getCoreArea]
  set tap_x [expr {(([$pad_box xMin] + [$pad_box xMax]) / 2) / double($tree_dbu)}]
  set tap_y [expr {[$core yMin] / double($tree_dbu) + 15.0}]
  set sample [add_buffer clk_boundary_tap sg13g2_buf_2 clk_boundary_sample $tap_x $tap_y $pad_net]
  foreach iterm $tap_pins {
    $iterm disconnect
    $iterm connect $sample
  }
  puts "clock tree: [llength $tap_pins] boundary loads moved behind clk_boundary_tap"
}

# CLOCK TRUNK
# The trunk runs from the pad through single buffers to the first net that
# drives more than one tree load.
proc trunk_walk {pad_net} {
  set trunk {}
  set net $pad_net
  while {1} {
    set loads {}
    foreach iterm [net_loads $net] {
      if {[[$iterm getInst] getName] ne "clk_boundary_tap"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return [list $trunk $net]
    }
    lappend trunk $net
    set next ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return [list $trunk $net] }
    set net $next
  }
}
lassign [trunk_walk $pad_net] trunk_nets branch_net
puts "clock tree: trunk [lmap net $trunk_nets {$net getName}], first branch [$branch_net getName]"

# The trunk gets twice the minimum width and spacing on every signal layer.
# Every other clock net is left on the default rule.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $tree_dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $tree_dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$tree_block findNonDefaultRule clock_trunk]
$trunk_rule setHardSpacing 1
foreach net [$tree_block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# EARLY EGRESS DIVIDER
# The egr_clk divider is taken off its leaf and fed from the first branch by a
# buffered spur, so that egr_clk leaves its pad earlier and egr_ready, which
# returns a fixed time after it, has more of the clk_div2 cycle. The spur runs
# north up the spine and then east along the divider's channel.
set divider ""
foreach inst [$tree_block getInsts] {
  if {[string match {egr_clk_core*} [$inst getName]] && [regexp {_DFF} [$inst getName]]} {
    set divider $inst
  }
}
if {$divider eq ""} {
  error "clock tree: no egr_clk divider register"
}
set divider_clock [$divider findITerm CLK]

set branch_driver ""
foreach iterm [$branch_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set branch_driver [$iterm getInst] }
}
lassign [$branch_driver getLocation] start_x start_y
lassign [$divider getLocation] end_x end_y
set start_x [expr {$start_x / double($tree_dbu)}]
set start_y [expr {$start_y / double($tree_dbu)}]
set end_x [expr {$end_x / double($tree_dbu)}]
set end_y [expr {$end_y / double($tree_dbu)}]

# Repeaters every 400 um or less, the first beside the branch's driver and the
# last beside the divider.
set rise [expr {abs($end_y - $start_y)}]
set run [expr {abs($end_x - $start_x)}]
set length [expr {$rise + $run}]
set count [expr {max(1, int(ceil($length / 400.0)))}]
set input_net $branch_net
for {set index 0} {$index <= $count} {incr index} {
  set along [expr {min($length - 20.0, max(10.0, $length * $index / double($count)))}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
  } else {
    set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}]
    set y $end_y
  }
  set input_net [add_buffer egr_clk_repeater_$index sg13g2_buf_8 egr_clk_early_$index $x $y $input_net]
}
$divider_clock disconnect
$divider_clock connect $input_net
foreach net [$tree_block getNets] {
  if {[string match egr_clk_early_* [$net getName]]} { $net setSigType CLOCK }
}

# The divider's output drives the egr_clk pad through the boundary mux, and the
# core's div2_phase logic besides. The core loads go behind a buffer and the
# divider and mux are sized up, so that the forwarded edge sees only the mux.
set egr_pad_net [[[$tree_block findInst pad_egr_clk] findITerm c2p] getNet]
set divider_net [[$divider findITerm Q] getNet]
set core_loads {}
set pad_mux ""
foreach iterm [net_loads $divider_net] {
  set inst [$iterm getInst]
  set drives_pad 0
  foreach output [$inst getITerms] {
    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {$net eq $egr_pad_net} { set drives_pad 1 }
      foreach next [net_loads $net] {
        if {[$next getNet] eq $egr_pad_net || [[$next getInst] getName] eq "pad_egr_clk"} { set drives_pad 1 }
        foreach further [[$next getInst] getITerms] {
          if {[[$further getMTerm] getIoType] eq "OUTPUT" && [$further getNet] eq $egr_pad_net} { set drives_pad 1 }
        }
      }
    }
  }
  if {$drives_pad} { set pad_mux $inst } else { lappend core_loads $iterm }
}
if {$pad_mux eq ""} {
  error "clock tree: no path from the egr_clk divider to its pad"
}
lassign [$divider getLocation] divider_x divider_y
set phase_net [add_buffer egr_clk_phase_buffer sg13g2_buf_4 egr_clk_phase \
  [expr {$divider_x / double($tree_dbu)}] [expr {$divider_y / double($tree_dbu)}] $divider_net]
foreach iterm $core_loads {
  $iterm disconnect
  $iterm connect $phase_net
}
$divider swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
if {[[$pad_mux getMaster] getName] eq "sg13g2_mux2_1"} {
  $pad_mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
}
puts "clock tree: [llength $core_loads] divider loads moved behind egr_clk_phase_buffer, pad path through [$pad_mux getName]"
global_connect
puts "clock tree: divider [$divider getName] fed from [$branch_net getName] at ([format %.0f $start_x], [format %.0f $start_y]) through [expr {$count + 1}] repeaters"

# LATE READY CAPTURE
# egr_ready returns through two 10 pF pads and keeps only a few hundred ps of the
# clk_div2 cycle, so its capture register gets its clock through three small
# buffers beside it. That moves about 0.3 ns from the register's own next-state
# paths, which have several ns to spare, to the port path.
set ready_register ""
foreach inst [$tree_block getInsts] {
  if {[string match {u_core/u_egress_packer/egr_ready_seen*} [$inst getName]]} { set ready_register $inst }
}
if {$ready_register eq ""} {
  error "clock tree: no egr_ready capture register"
}
set ready_clock [$ready_register findITerm CLK]
set ready_net [$ready_clock getNet]
lassign [$ready_register getLocation] ready_x ready_y
set ready_x [expr {$ready_x / double($tree_dbu)}]
set ready_y [expr {$ready_y / double($tree_dbu)}]
set delayed [add_buffer egr_ready_clock_delay_0 sg13g2_buf_2 egr_ready_clock_0 $ready_x [expr {$ready_y + 4.0}] $ready_net]
set delayed [add_buffer egr_ready_clock_delay_1 sg13g2_buf_2 egr_ready_clock_1 $ready_x [expr {$ready_y + 8.0}] $delayed]
set delayed [add_buffer egr_ready_clock_delay_2 sg13g2_buf_2 egr_ready_clock_2 $ready_x [expr {$ready_y + 12.0}] $delayed]
$ready_clock disconnect
$ready_clock connect $delayed
foreach net [lmap name {egr_ready_clock_0 egr_ready_clock_1 egr_ready_clock_2} {$tree_block findNet $name}] {
  $net setSigType CLOCK
}
global_connect
puts "clock tree: [$ready_register getName] clocked through three buffers"

# SCATTERED LEAVES
# The ring_clk and tck trees reach few registers spread over the die, and the
# tree builder leaves leaf nets of six sinks up to 1.2 mm across, whose clock
# pins then miss the 150 ps slew limit at typical. The sinks of such a net are
# grouped in 200 um tiles, and each tile apart from the driver's gets a buffer
# of its own. Both clocks are slow (40 and 50 ns), so the added stage costs
# nothing at their ports.
proc split_leaf {net} {
  global tree_block tree_dbu
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} { return 0 }
  # Clock inverters that the tree cloned for falling-edge registers sit on the
  # same leaves, so their inputs count as sinks too.
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" && ![is_buffer [$iterm getInst]]} { return 0 }
  }
  set tile [expr {200.0 * $tree_dbu}]
  lassign [$driver getLocation] driver_x driver_y
  set home [list [expr {int($driver_x / $tile)}] [expr {int($driver_y / $tile)}]]
  set xs [list $driver_x]
  set ys [list $driver_y]
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $iterm
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($tree_dbu)}]
  if {$span < 400.0} { return 0 }
  set added 0
  dict for {key members} $groups {
    if {$key eq $home} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set name "[$net getName]_tile_$added"
    set output [add_buffer ${name}_buffer sg13g2_buf_4 $name \
      [expr {$sum_x / double($count) / $tree_dbu}] [expr {$sum_y / double($count) / $tree_dbu}] $net]
    $output setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
  return $added
}

set leaf_buffers 0
set leaf_nets 0
foreach net [$tree_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![regexp {ring_clk|tck|^u_boundary/|^u_register_ring/|^u_tap/} [$net getName]]} continue
  set added [split_leaf $net]
  if {$added} {
    incr leaf_nets
    incr leaf_buffers $added
  }
}
global_connect
puts "clock tree: $leaf_nets scattered leaf nets split by $leaf_buffers buffers"

# REPAIR
# Setup and hold are repaired at both corners, then the new cells are legalized.
# With both corners in one session the forwarded egr_clk takes its latency from
# the slow corner at the fast one too, so hold at the egress ports reads about
# 4.5 ns short where a single-corner analysis passes. Those hold checks are
# left out of the repair and put back after it.
# OpenROAD has no reset_path, so the STA command behind it is called.
set egress_outputs [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid}]
set egress_ready [get_ports egr_ready]
set_false_path -hold -to $egress_outputs
set_false_path -hold -from $egress_ready
estimate_parasitics -placement
repair_timing_helper
sta::unset_path_exceptions -hold -to $egress_outputs
sta::unset_path_exceptions -hold -from $egress_ready
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

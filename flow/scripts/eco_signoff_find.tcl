# Endpoints near or over their limit in one mode at one corner, timed as
# sign-off times the chip: that mode's SDC, one corner's Liberty, sign-off's
# parasitics of the routed database, every real clock propagated, on-chip
# variation with the SDC's derates, and recovery, removal and clock-gating
# checks. Reads ECO_ODB, ECO_SPEF_DIR, ECO_MODE, ECO_CORNER (slow or fast),
# ECO_SLACK_MAX (ns), ECO_SETUP_TARGET (ns) and ECO_LIMIT_MARGIN (a fraction),
# and writes ECO_REPORT, one line each, tab-separated, of five fields:
#
#   mode corner setup|hold <pin or port> <slack ns>
#       an endpoint within ECO_SLACK_MAX (setup at slow, hold at fast)
#   mode corner size <instance> <cell>
#       a larger cell of the same function for an instance on a setup path
#       below ECO_SETUP_TARGET (slow), or driving a pin within ECO_LIMIT_MARGIN
#       of its slew or capacitance limit, chosen by timing the swap here
#   mode corner buffer <pin> <cell>
#   mode corner buffer_net <driver pin> <cell>
#       a buffer beside a load pin within ECO_LIMIT_MARGIN of its slew limit
#       whose driver has no larger cell, or beside that driver for all its loads
#   mode corner through_setup|through_hold <pin>@<port> <slack ns>
#       the worst setup (slow) or hold to the port (fast) through a pin in
#       front of an output pad: the pad's core-side pin and the data inputs of
#       the cell that drives it
#   mode corner trial:<cell> <port> <slack ns>
#       the port's setup (slow) or hold (fast) with no cell (trial:none) or one
#       delay cell in front of the pad's core-side pin, timed here
#
# The sizes and trials are made on the in-memory copy only; the second round
# (flow/scripts/eco_signoff.tcl) chooses from them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set slack_max $::env(ECO_SLACK_MAX)

array set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C max setup}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C min hold}
}
if {![info exists views($corner)]} {
  error "eco find: ECO_CORNER must be slow or fast, not '$corner'"
}
lassign $views($corner) stdcell io sram_suffix spef_corner path_delay check
read_liberty $platform/lib/$stdcell.lib
read_liberty $platform/lib/$io.lib
foreach macro {1P_512x64 1P_1024x64 2P_512x32 2P_256x32} {
  read_liberty $srams/RM_IHPSG13_${macro}_c2_bm_bist_$sram_suffix.lib
}
read_db $::env(ECO_ODB)
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off's SPEF names nets with their hierarchy in '/' and divides with '|'.
set spef $::env(ECO_SPEF_DIR)/$spef_corner.spef
if {![file readable $spef]} {
  error "eco find: no parasitics at $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /


set setup_target $::env(ECO_SETUP_TARGET)
set limit_margin $::env(ECO_LIMIT_MARGIN)
set out [open $::env(ECO_REPORT) w]
proc eco_line {args} {
  global out mode corner
  puts $out [join [list $mode $corner {*}$args] \t]
}

# ENDPOINTS
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_max]
set count 0
foreach path_end $ends {
  eco_line $check [get_full_name [$path_end pin]] [format %.4f [expr {[$path_end slack] * 1e9}]]
  incr count
}

# LARGER CELLS
# The larger cells of an instance's family (sg13g2_<function>_<drive>), smallest
# first. Latches, clock gates, delay cells, pads and macros have none
# here, nor do the flow's dont-use cells.
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
proc eco_larger {inst} {
  global dont_use
  set master [get_property $inst ref_name]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master - family drive]} { return {} }
  if {[regexp {^sg13g2_(dl|s?lgcp|sighold|IOPad|fill|decap|tie|antenna)} $master]} { return {} }
  set larger {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_property $cell name]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name - size] && $size > $drive && $name ni $dont_use} {
      lappend larger [list $size $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $larger] { lindex $entry 1 }]
}

proc eco_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return $port }
  return [get_pins $name]
}

proc eco_setup_end {endpoint} {
  return [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
}

# The cells of a path's data part that have a larger cell: the launching
# register's clock pin and every pin before it are left out.
proc eco_path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_property [lindex $pins $index] is_register_clock]} { set start [expr {$index + 1}] }
  }
  set cells {}
  foreach pin [lrange $pins $start end] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[llength [eco_larger $inst]] > 0} { lappend cells $inst }
  }
  return $cells
}

set sizes {}
proc eco_size {inst cell why} {
  global sizes
  replace_cell $inst $cell
  dict set sizes [get_full_name $inst] $cell
  puts "eco find: size [get_full_name $inst] to $cell: $why"
}

# SETUP SIZES
# Each endpoint below the target at slow, worst first: the one swap on its path
# that gains it most, kept if the design's worst setup and its count of
# violating endpoints do not get worse, and again until it meets the target or
# no swap gains 5 ps.
if {$corner eq "slow"} {
  set failing [lmap path_end [find_timing_paths -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $setup_target] { get_full_name [$path_end pin] }]
  foreach name $failing {
    set endpoint [eco_object $name]
    for {set round 0} {$round < 8} {incr round} {
      # A search frees the path ends of the one before, so the path is read
      # at once.
      set path_end [eco_setup_end $endpoint]
      set slack [expr {[$path_end slack] * 1e9}]
      set path_cells [eco_path_cells $path_end]
      if {$slack >= $setup_target} break
      set worst_before [worst_slack -max]
      set violations_before [sta::endpoint_violation_count max]
      set best {}
      set best_slack [expr {$slack + 0.005}]
      foreach inst $path_cells {
        set original [get_property $inst ref_name]
        foreach cell [lrange [eco_larger $inst] 0 1] {
          replace_cell $inst $cell
          set trial [expr {[[eco_setup_end $endpoint] slack] * 1e9}]
          if {$trial > $best_slack && [worst_slack -max] >= min($worst_before, $setup_target) - 0.0001
              && [sta::endpoint_violation_count max] <= $violations_before} {
            set best [list $inst $cell]
            set best_slack $trial
          }
        }
        replace_cell $inst $original
      }
      if {$best eq ""} {
        puts [format "eco find: setup %s at %.4f ns: no swap on its path gains" $name $slack]
        break
      }
      eco_size {*}$best [format "setup %s %.4f to %.4f ns" $name $slack $best_slack]
    }
  }
}

# SLEW AND CAPACITANCE
# Pins within ECO_LIMIT_MARGIN of their limit, from the checks' own report of
# the worst 500 pins of each kind. The pads' bond-pad pins are left out, since
# sign-off takes the output pads' board load above their Liberty limit; their
# core-side pins are not (pass12's eco1 had pad_egr_par/c2p_en at 2.522 ns
# against 2.5 ns). Each pin's driver takes
# the smallest larger cell that brings it inside the margin.
proc eco_limit_report {kind {net ""}} {
  sta::redirect_string_begin
  if {$net eq ""} {
    report_check_types -max_$kind -max_count 500 -digits 4
  } else {
    report_check_types -max_$kind -net $net -max_count 1000 -digits 4
  }
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)(\s+\((VIOLATED|MET)\))?$} $line - pin limit value]} {
      error "eco find: unparsed line in the $kind report: $line"
    }
    lappend rows [list $pin $limit $value]
  }
  return $rows
}

proc eco_pin_within {kind pin_name} {
  global limit_margin
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach row [eco_limit_report $kind [get_full_name $net]] {
    lassign $row name limit value
    if {$name eq $pin_name} { return [expr {$value <= (1.0 - $limit_margin) * $limit}] }
  }
  error "eco find: $pin_name is not in the $kind report of its net"
}

set limit_buffer sg13g2_buf_8
set limit_buffers {}
set buffered_drivers {}
set buffers 0
foreach kind {slew capacitance} {
  foreach row [eco_limit_report $kind] {
    lassign $row pin_name limit value
    if {$value <= (1.0 - $limit_margin) * $limit} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin lib_pin_name] eq "pad"} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} {
      puts "eco find: $kind $pin_name $value of $limit: no single driving cell pin"
      continue
    }
    if {[dict exists $buffered_drivers [get_full_name $driver]]} continue
    set inst [get_cells -of_objects $driver]
    if {[eco_pin_within $kind $pin_name]} continue
    set original [get_property $inst ref_name]
    set chosen ""
    foreach cell [eco_larger $inst] {
      replace_cell $inst $cell
      if {[eco_pin_within $kind $pin_name]} {
        set chosen $cell
        break
      }
    }
    replace_cell $inst $original
    if {$chosen ne ""} {
      eco_size $inst $chosen "$kind $pin_name $value of $limit"
      continue
    }
    # Otherwise a buffer takes the load: beside a load pin at the end of a
    # long wire from a buffer or inverter already at its largest cell, timed
    # here, or beside a driver of another function, which has no larger cell,
    # for all its loads, over the limit only. Here the driver's old net keeps the wire's parasitics,
    # so the second is taken as it stands; once routed the buffer drives the
    # wire.
    if {[regexp {^sg13g2_(buf|inv)_} $original]} {
      if {$kind eq "slew" && [get_property $pin direction] eq "input"} {
        insert_buffer -buffer_cell $limit_buffer -load_pins $pin -buffer_name eco_limit_$buffers -net_name eco_limit_net_$buffers
        incr buffers
        if {[eco_pin_within $kind $pin_name]} {
          lappend limit_buffers [list buffer $pin_name]
          puts "eco find: buffer $limit_buffer at $pin_name: $kind $value of $limit"
          continue
        }
      }
      puts "eco find: $kind $pin_name $value of $limit: no larger cell of [get_full_name $inst] ($original) brings it inside"
      continue
    }
    # The buffer adds a stage to every path through the net, so it is taken
    # only over the limit itself, not within the margin.
    if {$value <= $limit} {
      puts "eco find: $kind $pin_name $value of $limit: inside the limit, no larger cell of [get_full_name $inst] ($original)"
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    insert_buffer -buffer_cell $limit_buffer -load_pins $loads -buffer_name eco_limit_$buffers -net_name eco_limit_net_$buffers
    incr buffers
    dict set buffered_drivers [get_full_name $driver] 1
    lappend limit_buffers [list buffer_net [get_full_name $driver]]
    puts "eco find: buffer_net $limit_buffer at [get_full_name $driver] for [llength $loads] loads: $kind $pin_name $value of $limit"
  }
}
dict for {inst cell} $sizes {
  eco_line size $inst $cell
}
foreach entry $limit_buffers {
  lassign $entry what where
  eco_line $what $where $limit_buffer
}

# OUTPUT PADS
# Output pads whose core-side pin a standard cell drives; the pads of clock
# outputs (egr_clk) are left out, since a cell there moves the clock.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}
set block [ord::get_db_block]
set trial_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [dict exists $clock_sources [$bterm getName]]} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [[$iterm getInst] getName] }
  }
  if {$pad eq ""} continue
  set c2p [get_pins -quiet $pad/c2p]
  if {[llength $c2p] != 1} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $c2p] -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} continue
  lappend trial_ports [list [$bterm getName] $c2p [get_cells -of_objects $driver]]
}

proc eco_port_slack {port} {
  global path_delay
  set ends [find_timing_paths -path_delay $path_delay -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# The pins in front of each pad: its core-side pin and the driver's inputs.
foreach entry $trial_ports {
  lassign $entry port c2p driver
  set pins [list $c2p]
  foreach pin [get_pins -of_objects $driver -filter "direction==input"] { lappend pins $pin }
  foreach pin $pins {
    if {$corner eq "slow"} {
      set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
      set kind through_setup
    } else {
      set ends [find_timing_paths -path_delay min -through $pin -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
      set kind through_hold
    }
    if {[llength $ends] == 0} continue
    eco_line $kind [get_full_name $pin]@$port [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
  }
}

# The trials: no cell, then each delay cell in front of every pad at once.
set trial_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach entry $trial_ports {
  lassign $entry port
  set slack [eco_port_slack $port]
  if {$slack ne ""} { eco_line trial:none $port $slack }
}
set trial_insts {}
foreach cell $trial_cells {
  if {[llength $trial_insts] == 0} {
    set index 0
    foreach entry $trial_ports {
      lassign $entry port c2p
      incr index
      insert_buffer -buffer_cell $cell -load_pins $c2p -buffer_name eco_trial_$index -net_name eco_trial_net_$index
      set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $c2p] -filter "direction==output"]]
      if {![string match eco_trial_* [get_name $inserted]]} {
        error "eco find: no trial cell in front of $c2p after insert_buffer"
      }
      lappend trial_insts $inserted
    }
  } else {
    foreach inst $trial_insts { replace_cell $inst $cell }
  }
  foreach entry $trial_ports {
    lassign $entry port
    set slack [eco_port_slack $port]
    if {$slack ne ""} { eco_line trial:$cell $port $slack }
  }
}
close $out
puts "eco find: $mode $corner $check: $count endpoints under $slack_max ns, [dict size $sizes] sizes, [llength $trial_ports] pads tried"

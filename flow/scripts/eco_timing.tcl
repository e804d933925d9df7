# Routed timing ECO against sign-off's own parasitics of both corners. Reads
# ECO_INPUT (the routed database), ECO_GUIDES (its route.guide), ECO_SPEF_DIR (a
# sign-off parasitics folder) and ECO_THREADS, and writes ECO_OUTPUT with the
# flow's SDC beside it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
define_corners slow fast
foreach {corner stdcell io sram_suffix} [list \
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C \
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C] {
  read_liberty -corner $corner $platform/lib/$stdcell.lib
  read_liberty -corner $corner $platform/lib/$io.lib
  foreach macro {1P_512x64 1P_1024x64 2P_512x32 2P_256x32} {
    read_liberty -corner $corner $srams/RM_IHPSG13_${macro}_c2_bm_bist_$sram_suffix.lib
  }
}

# DESIGN
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source flow/scripts/layer_rc.tcl
# Sign-off's parasitics, for the slews and paths that the edits below select.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use {sg13g2_IOPad* sg13g2_antenna* sg13g2_fill* sg13g2_decap* sg13g2_sighold sg13g2_lgcp* sg13g2_slgcp*}

# CONNECTIONS BEFORE
# Nets whose pins change are routed again, so each net's pins are noted first.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient] [[$iterm getInst] getMaster]
  }]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
  }
}

# REPAIR
# The routing layers and track adjustments are the flow's. Decap and fill cells
# make room for the new cells and come back afterwards.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/scripts/global_route.tcl
read_guides $::env(ECO_GUIDES)
remove_fillers
global_route -start_incremental

# With both corners in one session the forwarded egr_clk takes the slow
# corner's latency at the fast one too, so the budgets against egr_clk stay out
# of the repair, as in the tree stage (flow/scripts/clock_tree.tcl). The egress
# outputs are held instead to the capture mode's strobe at the next clk edge
# (capture.sdc), the tightest of their budgets.
set egress_outputs [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid}]
set_false_path -to [get_clocks egr_clk]
set_false_path -from [get_clocks egr_clk]
set_output_delay -clock clk -max 0.0 -add_delay $egress_outputs
# In capture mode the scan-out muxes pass the chains' last flops to egr_data,
# and the tester strobes them like every egress pad (capture.sdc). The flow's
# SDC leaves those paths out (the select is free there); the ECO times the ones
# launched on clk and clk_div2, which share the strobe's clock. Chains on
# ing_clk and ring_clk reach the pads as listed crossings, bounded in sign-off.
unset_path_exceptions -setup -through [get_pins -hierarchical {g_scan_out*u_cell/A1}]
set_false_path -setup -from [get_clocks {ing_clk ring_clk tck}] -to $egress_outputs

source flow/scripts/eco_fixes.tcl
puts "eco: [eco_pad_paths [lmap port $egress_outputs { get_full_name $port }] 300 5] cells of egress pad paths set on their line"
puts "eco: [eco_clock_pin_slew 0.16 sg13g2_buf_8] clock pin groups buffered"

# Placement estimates, then sign-off's parasitics again over them: every net
# that sign-off extracted keeps its figures, and every net that the ECO makes is
# estimated from placement. Without the estimates the resizer took new nets as
# bare wire loads (EST-0027); in run pass5 two of its sg13g2_buf_1 then drove
# 0.7 mm to an SRAM address pin (1.887 ns of slew). The edits above come first
# because the estimator refuses edits made outside its own repair commands
# (EST-0104); the nets of the moved pad-path cells keep their old, longer,
# figures until routing.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

puts "eco: before repair, sign-off parasitics"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance

repair_design -slew_margin 20 -cap_margin 20
# No buffer is removed. Removing one merges its two nets, and the incremental
# global router then checks the merged net's route; the route that read_guides
# builds from the guide file has point segments where a guide steps down a
# layer (95,746 of them in 52,953 nets of release 1.0.1's base run), and the
# check stops on the first (GRT-0265 in u_core/u_egress_packer/_0223_, after
# 16 removals). Release 1.0's run rel10 passed this step.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
# Hold repair keeps every setup path whole: on pass3 a delay chain at an ingress
# pad, shared by the boundary cell and the core's capture register, took the
# ingress setup from +2.36 to -0.69 ns when setup violations were allowed.
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -skip_gate_cloning

# BOUNDARY SCAN HOLD
# In EXTEST the tester drives the functional inputs on TCK (bscan.sdc), and the
# boundary cells capture them on TCK with a true hold check. Those delays are
# added for a last hold repair. The flow's placement leaves them out, since the
# timing-driven placer's rebuffering stops on an assertion with them.
set tester_inputs [get_ports {ing_data[*] ing_dp ing_spe ing_v1 ing_v5 egr_ready ring_din}]
set_input_delay -clock tck -max 20.0 -add_delay $tester_inputs
set_input_delay -clock tck -min 0.0 -add_delay $tester_inputs
set_false_path -setup -from [get_clocks tck] -to [get_clocks {clk clk_div2 ing_clk ring_clk}]
# The delay cells for these paths are judged on placement estimates of their
# new nets. On run pass6, with a 0.05 ns margin, ing_data[0] into its boundary
# cell came out 0.077 ns shorter once routed and missed hold by 0.027 ns at
# fast, so this repair keeps 0.15 ns. As above, it may not break a setup path.
repair_timing -hold -hold_margin 0.15 -skip_buffer_removal -skip_gate_cloning

# Hold buffers and the repairs above bring new nets; their slews and loads are
# repaired once more, and a driver still over a limit takes the next size.
repair_design -slew_margin 20 -cap_margin 20
puts "eco: [eco_upsize_violators] drivers upsized for their limits"
puts "eco: [eco_clock_pins_over 0.16] clock pins over 0.16 ns at slow after repair"

# Hold buffers in front of SRAM pins take those pins off the nets that hold
# their diodes; each net that meets a hard block gets its diodes again
# (flow/scripts/macro_diodes.tcl). They are new, so they move below.
source flow/scripts/macro_diodes.tcl
puts "eco: [llength [macro_diodes]] antenna diodes added beside hard-block nets' inputs"

# Only new, resized and moved cells move. Repair may have removed some of the
# others, so they are found again by name.
set locked {}
dict for {name master} $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
  if {$name in $::eco_moved} continue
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

# NETS TO ROUTE AGAIN
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
}
puts "eco: $touched nets to route again"
# The clk trunk leaves its pad on a non-default rule. Rerouted by the router's
# repair passes in run pass5, it lost the taper at the pad's pin and overlapped
# the pad's Metal2 blockage (two shorts at sign-off). Routed afresh it gets the
# taper, as in the flow's own routing.
set clk_core [$block findNet clk_core]
if {$clk_core ne "NULL" && [$clk_core getWire] ne "NULL"} {
  odb::dbWire_destroy [$clk_core getWire]
}
global_route -end_incremental
source flow/scripts/decap_fill.tcl
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1

# Rerouted nets can break the antenna rules again, and each diode needs its
# own route, so repair and routing repeat while violations remain.
set antenna_round 0
while {[check_antennas] && $antenna_round < 4} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1
  incr antenna_round
}
if {[check_antennas]} {
  puts "eco: antenna violations remain after $antenna_round rounds"
}

# FILL
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# The router's own check at the clk pad's pin, where pass5's shorts lay.
foreach pad_name {pad_clk} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} continue
  set box [[$pad findITerm p2c] getBBox]
  set margin [eco_dbu 20]
  set report $::env(ECO_REPORT_DIR)/eco_pad_drc_$pad_name.rpt
  if {[catch {
    drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -output_file $report -marker_name eco_$pad_name
    set markers [[$block findMarkerCategory eco_$pad_name] getMarkerCount]
  } error]} {
    # Sign-off's routing check judges the same place; this line only informs.
    puts "eco: the router's check at $pad_name did not run: $error"
  } else {
    puts "eco: $markers router markers within 20 um of $pad_name/p2c ($report)"
  }
}

puts "eco: after repair, sign-off parasitics on untouched nets"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT)

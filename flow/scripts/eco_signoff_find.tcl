# Endpoints near or over their limit in one mode at one corner, timed as
# sign-off times the chip: that mode's SDC, one corner's Liberty, sign-off's
# parasitics of the routed database, every real clock propagated, on-chip
# variation with the SDC's derates, and recovery, removal and clock-gating
# checks. Reads ECO_ODB, ECO_SPEF_DIR, ECO_MODE, ECO_CORNER (slow or fast) and
# ECO_SLACK_MAX (ns), and writes ECO_REPORT: one line per endpoint with mode,
# corner, check (setup at slow, hold at fast), pin and slack in ns.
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

set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(ECO_REPORT) w]
set count 0
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e9}]
  puts $out [join [list $mode $corner $check [get_full_name [$path_end pin]] [format %.4f $slack]] \t]
  incr count
}
close $out
puts "eco find: $mode $corner $check: $count endpoints under $slack_max ns"

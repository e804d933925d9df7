# Worst paths of the named one-cycle risks and the port budgets, from a sign-off
# run's own database, Liberty and parasitics, one corner a session. Reads
# SIGNOFF_OUT, MARGIN_CORNER (slow or fast), MARGIN_MODE and MARGIN_REPORT.
# With MARGIN_WHAT = pads it writes instead the worst setup and hold path of
# every signal pad in that mode, for the integration note.
set out $::env(SIGNOFF_OUT)
set mode $::env(MARGIN_MODE)
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C} $::env(MARGIN_CORNER)]
set timing_dir $out/timing/$mode/$corner
if {![file exists $timing_dir/sta.tcl]} {
  error "margins: no sign-off timing run in $timing_dir"
}

# LIBRARIES AND LAYOUT AS SIGN-OFF READ THEM
set sta_script [open $timing_dir/sta.tcl]
set text [read $sta_script]
close $sta_script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  error "margins: no library list in $timing_dir/sta.tcl"
}
foreach lib $libs { read_liberty [string trim $lib \"] }
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# PATHS
set report [open $::env(MARGIN_REPORT) w]
proc section {title args} {
  upvar report report
  puts $report "== $title"
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      error "margins: no $check path for $title"
    }
    set path [lindex $paths 0]
    puts $report [format "%s %8.3f ns  %s -> %s" \
      [expr {$check eq "max" ? "setup" : "hold "}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
proc pad_row {port} {
  upvar report report
  if {[get_property $port direction] eq "input"} {
    set args [list -from $port]
  } else {
    set args [list -to $port]
  }
  set row [format "%-14s %-6s" [get_full_name $port] [get_property $port direction]]
  set timed 0
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check {*}$args -sort_by_slack -group_path_count 1]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
      append row [format " %9s %-10s" "-" "untimed"]
      continue
    }
    set timed 1
    set clock [get_property $path endpoint_clock]
    append row [format " %9.3f %-10s" [get_property $path slack] \
      [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}]]
  }
  puts $report $row
  return $timed
}

if {[info exists ::env(MARGIN_WHAT)] && $::env(MARGIN_WHAT) eq "pads"} {
  set clock_ports {clk ing_clk ring_clk tck}
  puts $report "# Worst setup and hold slack (ns) at each signal pad: $mode mode, $corner."
  puts $report "# 'untimed': no constrained path at this pad in this mode. Clock pads are left out."
  puts $report [format "%-14s %-6s %9s %-10s %9s %-10s" pad dir setup clock hold clock]
  set timed_pads 0
  set by_name [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] < 0} { dict set by_name $name $port }
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    incr timed_pads [pad_row [dict get $by_name $name]]
  }
  if {$timed_pads == 0} {
    error "margins: no timed path at any pad in $mode at $corner"
  }
  close $report
  puts "margins: pads in $mode at $corner, $timed_pads timed, written to $::env(MARGIN_REPORT)"
  exit 0
}

section "group tracker grant loop" -to [get_pins -hierarchical {u_core/u_group_tracker/granted_pointer*/D u_core/u_group_tracker/grant_onehot*/D}]
section "egr_ready into its capture register" -from [get_ports egr_ready] \
  -to [get_pins -hierarchical u_core/u_egress_packer/egr_ready_seen*/D]
section "ingress inputs" -from [get_ports {ing_data[*] ing_dp ing_spe ing_v1 ing_v5}] \
  -to [get_pins -hierarchical u_core/u_ingress_capture/*/D]
section "egress outputs" -to [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid}]
section "register ring input" -from [get_ports ring_din] \
  -to [get_pins -hierarchical u_core/u_register_ring/din_line*/D]
section "register ring output" -to [get_ports ring_dout]
section "whole design"
close $report
puts "margins: $mode at $corner written to $::env(MARGIN_REPORT)"

# Hand-off views of the routed chip for one corner: Liberty and SPEF, and at the
# slow corner also the abstract LEF and the netlist. A corner per session,
# because with several loaded the fast view takes the slow corner's
# clock-to-output. The SPEF is sign-off's own for that corner.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out

# LIBRARIES
if {$corner eq "slow"} {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set sram_suffix slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  set sram_suffix fast_1p32V_m55C
} else {
  error "write views: unknown corner '$corner'"
}
foreach macro {1P_512x64 1P_1024x64 2P_512x32 2P_256x32} {
  lappend libraries $srams/RM_IHPSG13_${macro}_c2_bm_bist_$sram_suffix.lib
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(VIEW_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
if {![file exists $spef]} {
  error "write views: no sign-off SPEF $spef"
}
file copy -force $spef $out/truckee_ddc_$corner.spef
read_spef $out/truckee_ddc_$corner.spef

# VIEWS
write_timing_model -library_name truckee_ddc_$corner $out/truckee_ddc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/truckee_ddc.lef
  write_verilog $out/truckee_ddc.v
}
puts "write views: $corner views in $out"

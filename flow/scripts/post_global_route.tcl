# REPAIR SCOPE
# OpenROAD has no reset_path, so the STA command behind it is called.
sta::unset_path_exceptions -hold -to $::egress_outputs
sta::unset_path_exceptions -hold -from $::egress_ready

# ANTENNA DIODES AT THE HARD BLOCKS (flow/scripts/macro_diodes.tcl)
# After the repairs, which split and buffer nets, every net that meets an SRAM
# or a pad gets a diode beside each input. The diodes are legalized and their
# nets routed again; the guide file, which the routed ECO reads, is written
# again with them.
source $::env(PROJECT_DIR)/flow/scripts/macro_diodes.tcl
global_route -start_incremental
set new_diodes [macro_diodes]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt
check_placement
write_guides $::env(RESULTS_DIR)/route.guide
puts "macro diodes: [llength $new_diodes] added, {far farthest_um} [macro_diode_spread]"

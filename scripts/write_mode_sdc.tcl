# One mode's constraints, read on the routed chip and written out flat
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1P_512x64 1P_1024x64 2P_512x32 2P_256x32} {
  read_liberty $srams/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(VIEW_ODB)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/truckee_ddc_$::env(VIEW_MODE).sdc
puts "write views: $::env(VIEW_MODE) constraints in $::env(VIEW_DIR)"

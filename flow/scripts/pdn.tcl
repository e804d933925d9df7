# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Widths and pitches are derived in doc/floorplan.rst. The ring sits in the 40 um
# between the core and the pads and takes the six VDD and six VSS pads. Its two
# 10 um sides run side by side along the whole core, so they stand 5 um apart:
# the kit's TM2.bR asks 5 um beside a TopMetal2 line over 5 um wide for a
# parallel run over 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 20.0 \
  -extend_to_core_ring
# TopMetal2 straps run east to west across the core. Without them the lateral
# current between TopMetal1 straps flows in the Metal1 followpins, which then
# exceed their electromigration limit beside the SRAM columns. At 10 um the VSS
# followpin below the north VSS pad still read 106.2% (run pass6); at 20 um the
# same database reads 96.1% (doc/floorplan.rst). The 45 um offset keeps the
# northmost VDD strap 15 um clear of the VSS ring; at 50 um pdngen drops it.
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch 100.0 -offset 45.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supplies are Metal4 stripes. Metal5 straps cross them and join the
# TopMetal1 straps above; Metal5 stays free for signals between the SRAMs.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells $sram_masters -orient {R0 MX} -grid_over_boundary \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

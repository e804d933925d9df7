source $::env(PROJECT_DIR)/flow/scripts/port_registers.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/tie_share.tcl

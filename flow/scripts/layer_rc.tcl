# PARASITIC ESTIMATES BY CORNER
# Sign-off extracts the slow corner with 12% more capacitance than nominal and
# the fast corner with 12% less. The platform's layer values are taken once and
# given to each corner with that scale, so that repair sees what sign-off sees.
set ::rc_calls {}
rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc {args} { lappend ::rc_calls [list platform_set_layer_rc $args] }
proc set_wire_rc {args} { lappend ::rc_calls [list platform_set_wire_rc $args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach call $::rc_calls {
    lassign $call command arguments
    set command [string map {platform_ {}} $command]
    set capacitance [lsearch -exact $arguments -capacitance]
    if {$capacitance >= 0} {
      set value [lindex $arguments [expr {$capacitance + 1}]]
      lset arguments [expr {$capacitance + 1}] [expr {$value * $scale}]
    }
    $command {*}$arguments -corner $corner
  }
}

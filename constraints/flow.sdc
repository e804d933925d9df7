array set clock_period {clk 9.708 ing_clk 12.86 ring_clk 40.0 tck 50.0}
set egress_clock divided
source constraints/clocks.sdc

# The flow repairs mission timing with test_mode and scan_en left free, so that
# shift paths also get hold repair. The sign-off modes hold them.
set extest_value 0
source constraints/extest.sdc

source constraints/board.sdc
source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/ring.sdc
source constraints/tap.sdc
source constraints/control.sdc
source constraints/test.sdc

# test_mode is static in every mode and sign-off holds it by case analysis, so
# the repair is kept off its paths through the reset bypass and clock gates.
set_false_path -from [get_ports test_mode]
source constraints/crossings.sdc

# SCAN CHAIN BETWEEN INGRESS AND RING
# The ring_clk scan chain starts at an ingress pad, whose delays name ing_clk,
# and ing_clk and ring_clk share no functional path. Shift timing between them
# is signed off in shift mode, where the pads are timed against the scan clock.
set_false_path -from [get_clocks ing_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks ing_clk]

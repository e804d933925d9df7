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

# SCAN PATHS IN THE FLOW
# scan_en and test_mode are left free here, and every sign-off mode holds them
# by case analysis. scan_en then changes only in shift mode, 8 ns after the scan
# clock edge at the earliest (the tester's shift budget), so the flow takes
# that as its minimum delay rather than repair hold against 0 ns.
set_input_delay -clock clk -min 8.0 [get_ports scan_en]
# For the same reason scan_en has a shift cycle (40 ns) to settle before a
# capture edge, and its setup to the scan flops' SCE pins is not repaired.
set_false_path -setup -from [get_ports scan_en]

# EGRESS PADS AGAINST THE CAPTURE STROBE
# In capture mode the tester strobes every egress pad at the next clk edge
# (capture.sdc), which is the tightest budget of those pads and also covers the
# chains' last flops through the scan-out muxes. The flow times it beside the
# egr_clk budget, so that placement and repair close it and not the routed ECO
# alone. Chains on ing_clk, ring_clk and tck reach those pads only in scan
# shift, which is signed off in shift mode.
# A chain's last flop is timed against the strobe alone, since in func the
# scan-out mux passes it only with the select free.
set egress_pads [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid}]
set_output_delay -clock clk -max 0.0 -add_delay $egress_pads
set_false_path -setup -from [get_clocks {ing_clk ring_clk tck}] -to $egress_pads
set_false_path -setup -through [get_pins -hierarchical {g_scan_out*u_cell/A1}] -to [get_clocks egr_clk]

array set clock_period {clk 9.708 ing_clk 12.86 ring_clk 40.0 tck 50.0}
set egress_clock divided
source constraints/clocks.sdc

# MODE
# Boundary scan: the test inputs are held inactive.
set_case_analysis 0 [get_ports test_mode]
# Boundary scan: scan chains are not selected.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop samples its scan input, so those checks are off.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
set extest_value 1
source constraints/extest.sdc

source constraints/board.sdc

# PADS UNDER THE BOUNDARY REGISTER
# The board tester drives and samples every functional pad on TCK with the same
# budgets as TDI and TDO.
set functional_inputs [get_ports {ing_data[*] ing_dp ing_spe ing_v1 ing_v5 egr_ready ring_din}]
set functional_outputs [get_ports {egr_data[*] egr_tag[*] egr_par egr_valid ring_dout irq}]
set_input_delay -clock tck -max 20.0 $functional_inputs
set_input_delay -clock tck -min 0.0 $functional_inputs
set_output_delay -clock tck -max 10.0 $functional_outputs
set_output_delay -clock tck -min 0.0 $functional_outputs

source constraints/tap.sdc
source constraints/control.sdc
source constraints/crossings.sdc

# PAD CROSSINGS INTO THE CORE
# TCK is asynchronous to ing_clk and clk. In EXTEST the core's own ingress and
# egress registers still sample the pads that the tester drives on TCK, and
# their values are never used. Each such path is bounded by the tester's 20 ns
# plus one period of the capturing clock, without clock latency. crossings.sdc
# already removes their hold checks.
set ingress_pads [get_ports {ing_data[*] ing_dp ing_spe ing_v1 ing_v5}]
set_max_delay [expr {20.0 + $clock_period(ing_clk)}] -ignore_clock_latency \
  -from $ingress_pads -to [get_clocks ing_clk]
set_max_delay [expr {20.0 + $clock_period(clk)}] -ignore_clock_latency \
  -from [get_ports egr_ready] -to $core

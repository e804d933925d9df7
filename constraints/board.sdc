# BOARD
# Every output pad drives 9.7 pF of board. With the pad's own pin (0.2505 pF
# in the slow I/O library) each output stays inside the 10 pF at which the
# pads' timing tables end. Their own max_capacitance is lower.
set_load 9.7 [all_outputs]

# Board edges at the input pads: the framer, oscillator and mapper clocks arrive
# with 1 ns edges, and every other input is allowed 1.5 ns.
set_input_transition 1.0 [get_ports {clk ing_clk ring_clk tck}]
set_input_transition 1.5 [get_ports {ing_data[*] ing_dp ing_spe ing_v1 ing_v5 egr_ready ring_din}]
set_input_transition 1.5 [get_ports {rst_n tms tdi trst_n scan_en test_mode}]

# truckee-ddc chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # planned 31,000; a ceiling at twice the estimate

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the full-load power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                 # sealed and filled chip

# CLOCKS
# Scan shift runs every scan clock at 25 MHz, so its entries come first.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ing_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
period_ns = 9.708              # 103 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_div2", "egr_clk"]
modes = ["func", "capture", "bist", "bscan"]
period_ns = 19.416             # core clock divided by two
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ing_clk"
period_ns = 12.86              # 77.76 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# PORTS
# Budgets count from the forwarded or source clock at its pin. No minimum is specified, so hold is held from zero.
[[timing.port]]
name = ["ing_data*", "ing_dp", "ing_spe", "ing_v1", "ing_v5"]
modes = ["func"]
input_ns = [0.0, 5.8]          # 45% of 12.86 ns after ing_clk

[[timing.port]]
name = ["egr_data*", "egr_tag*", "egr_valid", "egr_par"]
modes = ["func"]
output_ns = [0.0, 12.6]        # 65% of 19.4 ns before egr_clk

[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [0.0, 12.6]

[[timing.port]]
name = "ring_din"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_dout"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
load_ff = 9700                 # 9.7 pF of board, so that with the pad's own pin (about 0.25 pF) each output stays inside its tables' 10 pF end

# GOALS
[[goal]]
figure = "bench_throughput_pct" # full STM-4 payload delivered in order
min = 100

[[goal]]
figure = "die_area_um2"        # square die of 3,430 um, fixed at RTL freeze (53% utilization)
max = 11764900

include = ["signoff/truckee_ddc.limits.toml", "signoff/truckee_ddc.crossings.toml"]
design = "design.json"
patience = 4

[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/truckee_ddc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/truckee_ddc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/truckee_ddc/$variant/6_final_sealed.gds"

# DECKS
# The kit's extra rules take over an hour on a die of this size and about 20 GB
# more; a release run leaves them out above 10,000 cells, and so do working
# runs. Left unset, a run that is not --release checks them (run rel101).
# make drc-extra writes a copy of this file with them on and runs drc alone.
[decks]
extra_rules = false

# POWER
# Power, IR and supply EM are judged in the workload run's full-load window,
# between the figures that the testbench prints around its throughput
# measurement, with every member aligned and writing and the egress never
# stalled.
[power]
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/bscan.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the flow stitches the scan chains after placement and joins each chain's last flop to the test-mode mux of an egress data pad, so the netlist matches the RTL with test mode off"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORTS
# Test and control ports have no budget in the specification. The TAP pins take
# 40% of the 50 ns TCK period on either side. irq is a level that the host
# samples through its own synchronizer, so it has no port budget; its SDC bounds
# it to one core cycle from its register.
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

# Boundary scan drives and captures the pads from TCK.
[[timing.port]]
name = ["ing_data*", "ing_dp", "ing_spe", "ing_v1", "ing_v5", "egr_ready", "ring_din"]
modes = ["bscan"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["egr_data*", "egr_tag*", "egr_par", "egr_valid", "ring_dout", "irq"]
modes = ["bscan"]
output_ns = [0.0, 10.0]

# Scan shift at 25 MHz: the tester changes inputs 8 to 16 ns after the edge and
# strobes outputs 40% of the period ahead of the next.
[[timing.port]]
name = ["ing_data*", "ing_dp", "ing_spe", "ing_v1", "ing_v5", "egr_ready"]
modes = ["shift"]
input_ns = [8.0, 16.0]

[[timing.port]]
name = ["egr_data*", "egr_tag*", "egr_par", "egr_valid", "egr_clk"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# In shift irq is strobed against the scan clock like a core output.
[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.0]

# Capture and BIST keep the functional budgets where the port is live.
[[timing.port]]
name = ["ing_data*", "ing_dp", "ing_spe", "ing_v1", "ing_v5"]
modes = ["capture", "bist"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["egr_data*", "egr_tag*", "egr_valid", "egr_par"]
modes = ["bist"]
output_ns = [0.0, 12.6]

[[timing.port]]
name = "egr_ready"
modes = ["bist"]
input_ns = [0.0, 12.6]

[[timing.port]]
name = ["egr_data*", "egr_tag*", "egr_valid", "egr_par"]
modes = ["capture"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "egr_ready"
modes = ["capture"]
input_ns = [3.9, 3.9]

[[timing.port]]
name = "ring_din"
modes = ["shift", "capture", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_dout"
modes = ["shift", "capture", "bist"]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name = ["pad_egr_*/pad", "pad_ring_dout/pad", "pad_tdo/pad", "pad_irq/pad"]
reason = "the board's 9.7 pF and the pad's own pin (0.2505 pF at slow) stay inside the 10 pF at which the output pads' timing tables end, but above their Liberty max_capacitance of 2.2 pF"

# The egr_clk divider is fed from the clk tree's first branch through its own
# repeaters, ahead of the other clk registers, so that egr_clk leaves its pad
# early and egr_ready has more of the clk_div2 cycle. In shift and capture
# egr_clk is a plain output, whose budget holds with the offset.
[[timing.offset]]
name = ["egr_clk_core$_DFF_PN0_"]
reason = "egr_clk divider clocked early for the egr_ready budget (flow/scripts/clock_tree.tcl); the shift and capture budgets of egr_clk hold with it"

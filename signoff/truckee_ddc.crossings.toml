# CLOCK-DOMAIN CROSSINGS

# INGRESS FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress_fifo.wr_gray"]
to = ["u_core.u_ingress_fifo.u_wr_gray_sync.stage1"]
reason = "The ingress FIFO write pointer is Gray-coded in ing_clk and reaches clk through the two-flop u_wr_gray_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress_fifo.rd_gray"]
to = ["u_core.u_ingress_fifo.u_rd_gray_sync.stage1"]
reason = "The ingress FIFO read pointer is Gray-coded in clk and returns to ing_clk through the two-flop u_rd_gray_sync for the full flag."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.entries"]
reason = "Each FIFO word is written on the ing_clk edge that advances wr_gray past it, and is not written again until rd_gray has passed it and come back through u_rd_gray_sync. The demapper's s1 registers load a word only on take (fifo_pop and fifo_valid), and fifo_valid compares rd_gray with the output of u_wr_gray_sync."

# INGRESS CONTROLS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_file.mode", "u_core.u_register_file.ingress_reset"]
to = ["u_core.u_ingress_sync.stage1"]
reason = "CONTROL bits 0 (mode) and 4 (ingress reset) are levels in clk that change only by a ring write, at most once per 64-bit ring frame, and reach the ingress capture and FIFO write side through the two-flop u_ingress_sync. Each bit acts on its own, so the two need not arrive in the same ing_clk cycle, and mode may change only while every member is disabled."

# REGISTER RING
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_ring.req"]
to = ["u_core.u_register_ring.u_req_sync.stage1"]
reason = "The ring access request is a level in ring_clk, held until the acknowledge returns, and reaches clk through the two-flop u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_ring.ack"]
to = ["u_core.u_register_ring.u_ack_sync.stage1"]
reason = "The acknowledge is a level in clk, raised by reg_ack and held until the request has dropped, and returns to ring_clk through the two-flop u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.reg_addr", "u_core.u_register_ring.reg_wdata"]
to = ["u_core.u_group_tracker.config_group", "u_core.u_group_tracker.config_enable", "u_core.u_group_tracker.config_count", "u_core.u_group_tracker.config_base", "u_core.u_register_file.walk_other"]
reason = "The group tracker's config registers load the ring's address and write data only on grp_write, and walk_other loads only on walk_valid[0] in STATE_GROUP_WALK. Both come from the register file's access states, which reg_req starts from the output of u_req_sync, and both occur only while the ring holds address and data still for the open request."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.reg_addr", "u_core.u_register_ring.reg_wdata", "u_core.u_register_ring.reg_write"]
reason = "Address, write data and direction are loaded in ring_clk only while no request is open, at the latest on the edge that raises req, and are then held until ack_synced has cleared req. The register file and the demapper's member request registers act on them only from reg_req, which follows from u_req_sync, and in the access states that reg_req starts."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.reg_result", "u_core.u_register_file.reg_rdata"]
to = ["u_core.u_register_ring.frame"]
reason = "The register file writes result and read data together with reg_ack and holds them until its next request. The ring loads them into the frame only in STATE_WAIT on ack_synced, the output of u_ack_sync."

# TAP AND MEMORY BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start", "u_tap.select_mbist"]
to = ["u_tap.u_control_sync.stage1"]
reason = "The MBIST instruction flag (core hold) and the BIST start bit are levels in tck, changed only at Update-IR and Update-DR and held for many tck periods, and reach clk through the two-flop u_control_sync. memory_bist starts on the rising edge of the synchronized start."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_memory_bist.done", "u_core.u_memory_bist.fail", "u_core.u_memory_bist.fail_index"]
to = ["u_tap.u_status_sync.stage1"]
reason = "BIST status in clk reaches tck through the six-bit two-flop u_status_sync. done, fail and fail_index are cleared at start, fail and fail_index are set once at the first failing read, and done is set one clk cycle after the last read's result, so done never changes on the same edge as the others. All three then hold until the next start. The TAP loads them into the BIST register only at Capture-DR."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stages", "u_ring_reset_sync.stages", "u_core.u_register_ring.din_line"]
modes = ["func", "bist", "bscan"]
reason = "rst_n is an asynchronous input. It asserts at once and is released into clk and ring_clk by the two-flop reset synchronizers. It also clears the three-flop ring input line directly, whose first stage then resolves like a synchronizer stage and whose later stages hold their reset value at release."

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stages[1]", "u_tap.bist_exit_reset"]
to = ["u_ing_reset_sync.stages"]
modes = ["func", "bist", "bscan"]
reason = "The ingress reset follows the clk domain reset (the synchronized rst_n, or the 16-cycle reset when the TAP leaves MBIST) and is released into ing_clk by the two-flop u_ing_reset_sync, so both ends of the ingress FIFO restart together."

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stages[1]", "u_tap.bist_exit_reset"]
to = ["u_ring_handshake_reset_sync.stages"]
modes = ["func", "bist", "bscan"]
reason = "The ring_clk half of the register handshake (req and u_ack_sync) follows the clk domain reset, including the 16-cycle reset when the TAP leaves MBIST, and is released into ring_clk by the two-flop u_ring_handshake_reset_sync. Both halves of the handshake are then cleared together, and the ring_clk half is released after the clk half."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is an asynchronous input. As IEEE 1149.1 provides, it clears the TAP controller, its instruction and BIST start registers, tdo and tdo_en, the status synchronizer and the boundary register's update stage directly, with no synchronizer. It is released while TMS is held high, so the controller stays in Test-Logic-Reset and the state, instruction, start and update-stage registers load their reset values again at the next tck edge. tdo is not driven in that state, and the status synchronizer's first stage resolves like any synchronizer stage."

# BOUNDARY REGISTER
[[crossing]]
scheme = "other"
from = ["clk", "rst_n", "ing_clk", "ing_data", "ing_dp", "ing_spe", "ing_v1", "ing_v5", "egr_ready", "ring_clk", "ring_din", "egr_clk_core", "u_core.u_egress_packer.egr_data", "u_core.u_egress_packer.egr_tag", "u_core.u_egress_packer.egr_par", "u_core.u_egress_packer.egr_valid", "u_core.u_register_ring.ring_dout", "u_core.u_register_file.irq"]
to = ["u_boundary.chain"]
reason = "In Capture-DR of SAMPLE/PRELOAD or EXTEST the boundary register samples the input pads and the core's outputs as a snapshot, asynchronously to their own clocks. A cell that goes metastable has the rest of the tck period to settle before it shifts, and a pin that changes at the capture edge may read either value, as any snapshot of running logic may."

# BOUNDARY SCAN MODE
[[crossing]]
scheme = "synchroniser"
from = ["ring_din"]
to = ["u_core.u_register_ring.din_line"]
modes = ["bscan"]
reason = "In EXTEST the tester drives ring_din on tck. The ring input line is three flops in ring_clk, and its first two stages feed only the next stage."

[[crossing]]
scheme = "other"
from = ["ing_data", "ing_dp", "ing_spe", "ing_v1", "ing_v5", "egr_ready"]
modes = ["bscan"]
reason = "In EXTEST the tester drives the ingress pads and egr_ready on tck while the core still runs on its own clocks and samples them with no synchronizer. The boundary register drives every output pad in EXTEST, so nothing the core takes from these pins reaches a pin during the test. The core state left behind is undefined, and the chip must be reset by rst_n before it carries traffic again."

# SCAN CAPTURE
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "In scan capture test_mode bypasses the reset synchronizers, so rst_n drives every register's asynchronous reset directly. The tester sets rst_n with the other primary inputs before the capture pulses and holds it through them, so no release falls near an active clock edge."

[[crossing]]
scheme = "other"
from = ["u_core.u_ingress_capture.*", "u_core.u_register_ring.*"]
to = ["egr_data"]
modes = ["capture"]
reason = "In test mode egr_data[9:0] carry the last flop of each scan chain through the test-mode muxes, and the ing_clk and ring_clk chains end on flops of these two units, which the stitch picks by location. The path from the flop to the pad meets no clk register, and the tester strobes the scan outputs in shift, not between the capture pulses."

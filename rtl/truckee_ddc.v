// Chip top: pad ring, test access port, boundary register, resets, egress clock and the core.
module truckee_ddc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ing_clk,
  input  wire [7:0]  ing_data,
  input  wire        ing_dp,
  input  wire        ing_spe,
  input  wire        ing_v1,
  input  wire        ing_v5,
  input  wire        egr_ready,
  input  wire        ring_clk,
  input  wire        ring_din,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  input  wire        trst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire [15:0] egr_data,
  output wire [5:0]  egr_tag,
  output wire        egr_par,
  output wire        egr_valid,
  output wire        egr_clk,
  output wire        ring_dout,
  output wire        irq,
  output wire        tdo
);

  // PAD NETS
  wire        clk_core;
  wire        rst_n_core;
  wire        ing_clk_core;
  wire [7:0]  ing_data_core;
  wire        ing_dp_core;
  wire        ing_spe_core;
  wire        ing_v1_core;
  wire        ing_v5_core;
  wire        egr_ready_core;
  wire        ring_clk_core;
  wire        ring_din_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        trst_n_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire [15:0] egr_data_core;
  wire [5:0]  egr_tag_core;
  wire        egr_par_core;
  wire        egr_valid_core;
  wire        egr_clk_core;
  wire        ring_dout_core;
  wire        irq_core;
  wire [26:0] pad_out;
  wire [26:0] pad_en;
  wire        tdo_core;
  wire        tdo_en;

  // INPUT PADS
  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn pad_ing_clk (.pad(ing_clk), .p2c(ing_clk_core));
  sg13g2_IOPadIn pad_ing_data_0 (.pad(ing_data[0]), .p2c(ing_data_core[0]));
  sg13g2_IOPadIn pad_ing_data_1 (.pad(ing_data[1]), .p2c(ing_data_core[1]));
  sg13g2_IOPadIn pad_ing_data_2 (.pad(ing_data[2]), .p2c(ing_data_core[2]));
  sg13g2_IOPadIn pad_ing_data_3 (.pad(ing_data[3]), .p2c(ing_data_core[3]));
  sg13g2_IOPadIn pad_ing_data_4 (.pad(ing_data[4]), .p2c(ing_data_core[4]));
  sg13g2_IOPadIn pad_ing_data_5 (.pad(ing_data[5]), .p2c(ing_data_core[5]));
  sg13g2_IOPadIn pad_ing_data_6 (.pad(ing_data[6]), .p2c(ing_data_core[6]));
  sg13g2_IOPadIn pad_ing_data_7 (.pad(ing_data[7]), .p2c(ing_data_core[7]));
  sg13g2_IOPadIn pad_ing_dp (.pad(ing_dp), .p2c(ing_dp_core));
  sg13g2_IOPadIn pad_ing_spe (.pad(ing_spe), .p2c(ing_spe_core));
  sg13g2_IOPadIn pad_ing_v1 (.pad(ing_v1), .p2c(ing_v1_core));
  sg13g2_IOPadIn pad_ing_v5 (.pad(ing_v5), .p2c(ing_v5_core));
  sg13g2_IOPadIn pad_egr_ready (.pad(egr_ready), .p2c(egr_ready_core));
  sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn pad_ring_din (.pad(ring_din), .p2c(ring_din_core));
  sg13g2_IOPadIn pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  // scan_en is wired to the scan flops when the flow stitches the chains, so
  // its pad must survive synthesis with nothing to drive yet.
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));

  // SCAN OUTPUTS
  // Chains leave on egr_data[9:0] in test mode.
  wire [9:0]  pad_data_out;

  genvar chain;
  generate
    for (chain = 0; chain < 10; chain = chain + 1) begin : g_scan_out
      scan_output_mux u_scan_mux (
        .functional(pad_out[chain]),
        .test_mode(test_mode_core),
        .pad_data(pad_data_out[chain])
      );
    end
  endgenerate

  // OUTPUT PADS
  sg13g2_IOPadTriOut16mA pad_egr_data_0 (.pad(egr_data[0]), .c2p(pad_data_out[0]), .c2p_en(pad_en[0]));
  sg13g2_IOPadTriOut16mA pad_egr_data_1 (.pad(egr_data[1]), .c2p(pad_data_out[1]), .c2p_en(pad_en[1]));
  sg13g2_IOPadTriOut16mA pad_egr_data_2 (.pad(egr_data[2]), .c2p(pad_data_out[2]), .c2p_en(pad_en[2]));
  sg13g2_IOPadTriOut16mA pad_egr_data_3 (.pad(egr_data[3]), .c2p(pad_data_out[3]), .c2p_en(pad_en[3]));
  sg13g2_IOPadTriOut16mA pad_egr_data_4 (.pad(egr_data[4]), .c2p(pad_data_out[4]), .c2p_en(pad_en[4]));
  sg13g2_IOPadTriOut16mA pad_egr_data_5 (.pad(egr_data[5]), .c2p(pad_data_out[5]), .c2p_en(pad_en[5]));
  sg13g2_IOPadTriOut16mA pad_egr_data_6 (.pad(egr_data[6]), .c2p(pad_data_out[6]), .c2p_en(pad_en[6]));
  sg13g2_IOPadTriOut16mA pad_egr_data_7 (.pad(egr_data[7]), .c2p(pad_data_out[7]), .c2p_en(pad_en[7]));
  sg13g2_IOPadTriOut16mA pad_egr_data_8 (.pad(egr_data[8]), .c2p(pad_data_out[8]), .c2p_en(pad_en[8]));
  sg13g2_IOPadTriOut16mA pad_egr_data_9 (.pad(egr_data[9]), .c2p(pad_data_out[9]), .c2p_en(pad_en[9]));
  sg13g2_IOPadTriOut16mA pad_egr_data_10 (.pad(egr_data[10]), .c2p(pad_out[10]), .c2p_en(pad_en[10]));
  sg13g2_IOPadTriOut16mA pad_egr_data_11 (.pad(egr_data[11]), .c2p(pad_out[11]), .c2p_en(pad_en[11]));
  sg13g2_IOPadTriOut16mA pad_egr_data_12 (.pad(egr_data[12]), .c2p(pad_out[12]), .c2p_en(pad_en[12]));
  sg13g2_IOPadTriOut16mA pad_egr_data_13 (.pad(egr_data[13]), .c2p(pad_out[13]), .c2p_en(pad_en[13]));
  sg13g2_IOPadTriOut16mA pad_egr_data_14 (.pad(egr_data[14]), .c2p(pad_out[14]), .c2p_en(pad_en[14]));
  sg13g2_IOPadTriOut16mA pad_egr_data_15 (.pad(egr_data[15]), .c2p(pad_out[15]), .c2p_en(pad_en[15]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_0 (.pad(egr_tag[0]), .c2p(pad_out[16]), .c2p_en(pad_en[16]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_1 (.pad(egr_tag[1]), .c2p(pad_out[17]), .c2p_en(pad_en[17]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_2 (.pad(egr_tag[2]), .c2p(pad_out[18]), .c2p_en(pad_en[18]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_3 (.pad(egr_tag[3]), .c2p(pad_out[19]), .c2p_en(pad_en[19]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_4 (.pad(egr_tag[4]), .c2p(pad_out[20]), .c2p_en(pad_en[20]));
  sg13g2_IOPadTriOut16mA pad_egr_tag_5 (.pad(egr_tag[5]), .c2p(pad_out[21]), .c2p_en(pad_en[21]));
  sg13g2_IOPadTriOut16mA pad_egr_par (.pad(egr_par), .c2p(pad_out[22]), .c2p_en(pad_en[22]));
  sg13g2_IOPadTriOut16mA pad_egr_valid (.pad(egr_valid), .c2p(pad_out[23]), .c2p_en(pad_en[23]));
  sg13g2_IOPadTriOut16mA pad_egr_clk (.pad(egr_clk), .c2p(pad_out[24]), .c2p_en(pad_en[24]));
  sg13g2_IOPadTriOut16mA pad_ring_dout (.pad(ring_dout), .c2p(pad_out[25]), .c2p_en(pad_en[25]));
  sg13g2_IOPadTriOut16mA pad_irq (.pad(irq), .c2p(pad_out[26]), .c2p_en(pad_en[26]));
  sg13g2_IOPadTriOut16mA pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();

  // RESETS
  // The clk domain is also reset for a while after the TAP leaves MBIST. The
  // ingress side and the ring_clk half of the register handshake follow that
  // reset too, so both ends of the ingress FIFO and of the handshake restart
  // together. The rest of the ring domain keeps forwarding frames.
  wire        clk_rst_n;
  wire        core_rst_n;
  wire        ing_rst_n;
  wire        ring_rst_n;
  wire        ring_handshake_rst_n;
  wire        bist_exit_reset;

  reset_synchronizer u_clk_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .rst_sync_n(clk_rst_n)
  );

  assign core_rst_n = clk_rst_n & (test_mode_core | ~bist_exit_reset);

  reset_synchronizer u_ing_reset_sync (
    .clk(ing_clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .rst_sync_n(ing_rst_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk(ring_clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .rst_sync_n(ring_rst_n)
  );

  reset_synchronizer u_ring_handshake_reset_sync (
    .clk(ring_clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode_core),
    .rst_sync_n(ring_handshake_rst_n)
  );

  // EGRESS CLOCK
  // egr_clk_div_q rises on the same clk edges on which clk_div2 rises, and
  // also serves the core as div2_phase.
  reg         egr_clk_div_q;
  wire        clk_div2;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egr_clk_div_q <= 1'b0;
    end else begin
      egr_clk_div_q <= ~egr_clk_div_q;
    end
  end

  assign egr_clk_core = egr_clk_div_q;

  clock_gate u_div2_gate (
    .clk(clk_core),
    .enable(~egr_clk_div_q),
    .test_enable(test_mode_core),
    .gated_clk(clk_div2)
  );

  // TEST ACCESS PORT
  wire        extest;
  wire        bsr_capture;
  wire        bsr_shift;
  wire        bsr_update;
  wire        bsr_tdo;
  wire        core_hold;
  wire        bist_start;
  wire        bist_done;
  wire        bist_fail;
  wire [3:0]  bist_fail_index;

  tap_controller u_tap (
    .tck(tck_core),
    .trst_n(trst_n_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .tdo(tdo_core),
    .tdo_en(tdo_en),
    .extest(extest),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .bsr_tdo(bsr_tdo),
    .clk(clk_core),
    .clk_rst_n(clk_rst_n),
    .core_hold(core_hold),
    .bist_start(bist_start),
    .bist_exit_reset(bist_exit_reset),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_index(bist_fail_index)
  );

  boundary_register u_boundary (
    .tck(tck_core),
    .trst_n(trst_n_core),
    .extest(extest),
    .capture(bsr_capture),
    .shift(bsr_shift),
    .update(bsr_update),
    .tdi(tdi_core),
    .tdo(bsr_tdo),
    .pad_in({ring_din_core, ring_clk_core, egr_ready_core, ing_v5_core, ing_v1_core, ing_spe_core, ing_dp_core,
             ing_data_core, ing_clk_core, rst_n_core, clk_core}),
    .core_out({irq_core, ring_dout_core, egr_clk_core, egr_valid_core, egr_par_core, egr_tag_core, egr_data_core}),
    .pad_out(pad_out),
    .pad_en(pad_en)
  );

  // CORE
  ddc_core u_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clk_div2(clk_div2),
    .div2_phase(egr_clk_div_q),
    .ing_clk(ing_clk_core),
    .ing_rst_n(ing_rst_n),
    .ring_clk(ring_clk_core),
    .ring_rst_n(ring_rst_n),
    .ring_handshake_rst_n(ring_handshake_rst_n),
    .ring_line_rst_n(rst_n_core),
    .core_hold(core_hold),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_index(bist_fail_index),
    .ing_data(ing_data_core),
    .ing_dp(ing_dp_core),
    .ing_spe(ing_spe_core),
    .ing_v1(ing_v1_core),
    .ing_v5(ing_v5_core),
    .egr_data(egr_data_core),
    .egr_tag(egr_tag_core),
    .egr_par(egr_par_core),
    .egr_valid(egr_valid_core),
    .egr_ready(egr_ready_core),
    .ring_din(ring_din_core),
    .ring_dout(ring_dout_core),
    .irq(irq_core)
  );

endmodule

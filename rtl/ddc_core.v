// Compensator core: every datapath unit, the register path, memory BIST and the thirteen SRAMs.
module ddc_core #(
  parameter GROUPS = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clk_div2,
  input  wire        div2_phase,
  input  wire        ing_clk,
  input  wire        ing_rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_handshake_rst_n,
  input  wire        ring_line_rst_n,

  input  wire        core_hold,
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail,
  output wire [3:0]  bist_fail_index,

  input  wire [7:0]  ing_data,
  input  wire        ing_dp,
  input  wire        ing_spe,
  input  wire        ing_v1,
  input  wire        ing_v5,

  output wire [15:0] egr_data,
  output wire [5:0]  egr_tag,
  output wire        egr_par,
  output wire        egr_valid,
  input  wire        egr_ready,

  input  wire        ring_din,
  output wire        ring_dout,
  output wire        irq
);

  // CONTROLS
  wire        mode;
  wire        ingress_reset;
  wire        egress_reset;
  wire [1:0]  ingress_controls;

  synchronizer #(
    .WIDTH(2)
  ) u_ingress_sync (
    .clk(ing_clk),
    .rst_n(ing_rst_n),
    .d({ingress_reset, mode}),
    .q(ingress_controls)
  );

  // INGRESS
  wire        entry_valid;
  wire [35:0] entry;
  wire        fifo_valid;
  wire        fifo_pop;
  wire [36:0] fifo_data;

  ingress_capture u_ingress_capture (
    .ing_clk(ing_clk),
    .rst_n(ing_rst_n),
    .clear(ingress_controls[1]),
    .mode(ingress_controls[0]),
    .ing_data(ing_data),
    .ing_dp(ing_dp),
    .ing_spe(ing_spe),
    .ing_v1(ing_v1),
    .ing_v5(ing_v5),
    .entry_valid(entry_valid),
    .entry(entry)
  );

  ingress_fifo u_ingress_fifo (
    .ing_clk(ing_clk),
    .ing_rst_n(ing_rst_n),
    .wr_clear(ingress_controls[1]),
    .wr_valid(entry_valid),
    .wr_data(entry),
    .clk(clk),
    .rst_n(rst_n),
    .rd_clear(ingress_reset),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_data(fifo_data)
  );

  // DEMAPPER
  wire        ctx_men;
  wire        ctx_wen;
  wire [8:0]  ctx_addr;
  wire [63:0] ctx_din;
  wire [63:0] ctx_bm;
  wire [63:0] ctx_dout;
  wire        pay_valid;
  wire [8:0]  pay_member;
  wire [5:0]  pay_group;
  wire [5:0]  pay_sequence;
  wire [10:0] pay_position;
  wire [2:0]  pay_lane;
  wire [7:0]  pay_data;
  wire        scan_commit;
  wire [5:0]  scan_group;
  wire        scan_running;
  wire [8:0]  scan_bound;
  wire        scan_restart;
  wire [10:0] scan_read_pointer;
  wire [GROUPS-1:0] group_hold;
  wire              round_tick;
  wire        mreg_req;
  wire        mreg_write;
  wire [8:0]  mreg_member;
  wire        mreg_status_sel;
  wire [31:0] mreg_wdata;
  wire        mreg_ack;
  wire [1:0]  mreg_result;
  wire [31:0] mreg_rdata;
  wire        event_parity;
  wire        event_overflow;
  wire        event_alignment;
  wire        event_lom;
  wire        event_sqm;
  wire        event_oor;

  slot_demapper #(
    .GROUPS(GROUPS)
  ) u_slot_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .ingress_reset(ingress_reset),
    .core_hold(core_hold),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .ctx_men(ctx_men),
    .ctx_wen(ctx_wen),
    .ctx_addr(ctx_addr),
    .ctx_din(ctx_din),
    .ctx_bm(ctx_bm),
    .ctx_dout(ctx_dout),
    .pay_valid(pay_valid),
    .pay_member(pay_member),
    .pay_group(pay_group),
    .pay_sequence(pay_sequence),
    .pay_position(pay_position),
    .pay_lane(pay_lane),
    .pay_data(pay_data),
    .scan_commit(scan_commit),
    .scan_group(scan_group),
    .scan_running(scan_running),
    .scan_bound(scan_bound),
    .scan_restart(scan_restart),
    .scan_read_pointer(scan_read_pointer),
    .group_hold(group_hold),
    .round_tick(round_tick),
    .mreg_req(mreg_req),
    .mreg_write(mreg_write),
    .mreg_member(mreg_member),
    .mreg_status_sel(mreg_status_sel),
    .mreg_wdata(mreg_wdata),
    .mreg_ack(mreg_ack),
    .mreg_result(mreg_result),
    .mreg_rdata(mreg_rdata),
    .event_parity(event_parity),
    .event_overflow(event_overflow),
    .event_alignment(event_alignment),
    .event_lom(event_lom),
    .event_sqm(event_sqm),
    .event_oor(event_oor)
  );

  // WRITE STAGER
  wire [5:0]  lookup_group;
  wire [12:0] lookup_base;
  wire [8:0]  lookup_bound;
  wire        lookup_running;
  wire        lookup_generation;
  wire        stg_lo_a_men;
  wire [8:0]  stg_lo_a_addr;
  wire [31:0] stg_lo_a_din;
  wire [31:0] stg_lo_a_bm;
  wire        stg_lo_b_men;
  wire [8:0]  stg_lo_b_addr;
  wire [31:0] stg_lo_b_dout;
  wire        stg_hi_a_men;
  wire [8:0]  stg_hi_a_addr;
  wire [31:0] stg_hi_a_din;
  wire [31:0] stg_hi_a_bm;
  wire        stg_hi_b_men;
  wire [8:0]  stg_hi_b_addr;
  wire [31:0] stg_hi_b_dout;
  wire        bank_wr_valid;
  wire [12:0] bank_wr_addr;
  wire [63:0] bank_wr_data;
  wire        bank_wr_bound;
  wire        bank_wr_generation;
  wire [5:0]  bank_wr_group;
  wire [10:0] bank_wr_position;
  wire        bank_wr_ready;

  write_stager u_write_stager (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .pay_valid(pay_valid),
    .pay_member(pay_member),
    .pay_group(pay_group),
    .pay_sequence(pay_sequence),
    .pay_position(pay_position),
    .pay_lane(pay_lane),
    .pay_data(pay_data),
    .lookup_group(lookup_group),
    .lookup_base(lookup_base),
    .lookup_bound(lookup_bound),
    .lookup_running(lookup_running),
    .lookup_generation(lookup_generation),
    .stg_lo_a_men(stg_lo_a_men),
    .stg_lo_a_addr(stg_lo_a_addr),
    .stg_lo_a_din(stg_lo_a_din),
    .stg_lo_a_bm(stg_lo_a_bm),
    .stg_lo_b_men(stg_lo_b_men),
    .stg_lo_b_addr(stg_lo_b_addr),
    .stg_lo_b_dout(stg_lo_b_dout),
    .stg_hi_a_men(stg_hi_a_men),
    .stg_hi_a_addr(stg_hi_a_addr),
    .stg_hi_a_din(stg_hi_a_din),
    .stg_hi_a_bm(stg_hi_a_bm),
    .stg_hi_b_men(stg_hi_b_men),
    .stg_hi_b_addr(stg_hi_b_addr),
    .stg_hi_b_dout(stg_hi_b_dout),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_bound(bank_wr_bound),
    .bank_wr_generation(bank_wr_generation),
    .bank_wr_group(bank_wr_group),
    .bank_wr_position(bank_wr_position),
    .bank_wr_ready(bank_wr_ready)
  );

  // BUFFER BANKS
  wire        bank_rd_valid;
  wire [12:0] bank_rd_addr;
  wire        bank_rd_data_valid;
  wire [63:0] bank_rd_data;
  wire        wr_done;
  wire [5:0]  wr_done_group;
  wire [10:0] wr_done_position;
  wire        wr_done_generation;
  wire [7:0]  bank_men;
  wire [7:0]  bank_wen;
  wire [79:0] bank_addr;
  wire [511:0] bank_din;
  wire [511:0] bank_dout;

  buffer_banks u_buffer_banks (
    .clk(clk),
    .rst_n(rst_n),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data_valid(bank_rd_data_valid),
    .bank_rd_data(bank_rd_data),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_bound(bank_wr_bound),
    .bank_wr_generation(bank_wr_generation),
    .bank_wr_group(bank_wr_group),
    .bank_wr_position(bank_wr_position),
    .bank_wr_ready(bank_wr_ready),
    .wr_done(wr_done),
    .wr_done_group(wr_done_group),
    .wr_done_position(wr_done_position),
    .wr_done_generation(wr_done_generation),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_dout(bank_dout)
  );

  // GROUP TRACKER
  wire        grp_write;
  wire [5:0]  grp_index;
  wire [31:0] grp_wdata;
  wire [5:0]  grp_read_index;
  wire [63:0] grp_rdata;
  wire [3:0]  row_free;
  wire        row_last;
  wire        row_grant;
  wire [1:0]  row_buffer;
  wire [5:0]  row_group;
  wire [6:0]  row_count;
  wire [12:0] row_base;
  wire [10:0] row_pointer;

  group_tracker #(
    .GROUPS(GROUPS)
  ) u_group_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .egress_reset(egress_reset),
    .grp_write(grp_write),
    .grp_index(grp_index),
    .grp_wdata(grp_wdata),
    .grp_read_index(grp_read_index),
    .grp_rdata(grp_rdata),
    .scan_commit(scan_commit),
    .scan_group(scan_group),
    .scan_running(scan_running),
    .scan_bound(scan_bound),
    .scan_restart(scan_restart),
    .scan_read_pointer(scan_read_pointer),
    .group_hold(group_hold),
    .round_tick(round_tick),
    .wr_done(wr_done),
    .wr_done_group(wr_done_group),
    .wr_done_position(wr_done_position),
    .wr_done_generation(wr_done_generation),
    .lookup_group(lookup_group),
    .lookup_base(lookup_base),
    .lookup_count(),
    .lookup_bound(lookup_bound),
    .lookup_running(lookup_running),
    .lookup_generation(lookup_generation),
    .row_free(row_free),
    .row_last(row_last),
    .row_grant(row_grant),
    .row_buffer(row_buffer),
    .row_group(row_group),
    .row_count(row_count),
    .row_base(row_base),
    .row_pointer(row_pointer)
  );

  // READ ENGINE
  wire        word_valid;
  wire [1:0]  word_buffer;
  wire [5:0]  word_sequence;
  wire        word_last;
  wire [63:0] word_data;

  read_engine u_read_engine (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .egress_reset(egress_reset),
    .row_grant(row_grant),
    .row_buffer(row_buffer),
    .row_count(row_count),
    .row_base(row_base),
    .row_pointer(row_pointer),
    .row_last(row_last),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data_valid(bank_rd_data_valid),
    .bank_rd_data(bank_rd_data),
    .word_valid(word_valid),
    .word_buffer(word_buffer),
    .word_sequence(word_sequence),
    .word_last(word_last),
    .word_data(word_data)
  );

  // TRANSPOSER
  wire        tram_wr_men;
  wire [7:0]  tram_wr_addr;
  wire [63:0] tram_wr_din;
  wire        tram_rd_lo_men;
  wire        tram_rd_hi_men;
  wire [7:0]  tram_rd_addr;
  wire [63:0] tram_rd_dout;
  wire        egress_credit;
  wire        egress_byte_valid;
  wire [7:0]  egress_byte;
  wire [5:0]  egress_byte_group;

  transposer u_transposer (
    .clk(clk),
    .rst_n(rst_n),
    .egress_reset(egress_reset),
    .row_grant(row_grant),
    .row_buffer(row_buffer),
    .row_group(row_group),
    .row_count(row_count),
    .row_free(row_free),
    .word_valid(word_valid),
    .word_buffer(word_buffer),
    .word_sequence(word_sequence),
    .word_last(word_last),
    .word_data(word_data),
    .tram_wr_men(tram_wr_men),
    .tram_wr_addr(tram_wr_addr),
    .tram_wr_din(tram_wr_din),
    .tram_rd_lo_men(tram_rd_lo_men),
    .tram_rd_hi_men(tram_rd_hi_men),
    .tram_rd_addr(tram_rd_addr),
    .tram_rd_dout(tram_rd_dout),
    .egress_credit(egress_credit),
    .egress_byte_valid(egress_byte_valid),
    .egress_byte(egress_byte),
    .egress_byte_group(egress_byte_group)
  );

  // EGRESS
  egress_packer u_egress_packer (
    .clk(clk),
    .clk_div2(clk_div2),
    .rst_n(rst_n),
    .div2_phase(div2_phase),
    .egress_reset(egress_reset),
    .core_hold(core_hold),
    .egress_byte_valid(egress_byte_valid),
    .egress_byte(egress_byte),
    .egress_byte_group(egress_byte_group),
    .egress_credit(egress_credit),
    .egr_data(egr_data),
    .egr_tag(egr_tag),
    .egr_par(egr_par),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready)
  );

  // REGISTER PATH
  wire        reg_req;
  wire        reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [1:0]  reg_result;
  wire [31:0] reg_rdata;

  register_ring u_register_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .handshake_rst_n(ring_handshake_rst_n),
    .line_rst_n(ring_line_rst_n),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_result(reg_result),
    .reg_rdata(reg_rdata)
  );

  register_file #(
    .GROUPS(GROUPS)
  ) u_register_file (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_result(reg_result),
    .reg_rdata(reg_rdata),
    .mode(mode),
    .ingress_reset(ingress_reset),
    .egress_reset(egress_reset),
    .irq(irq),
    .grp_write(grp_write),
    .grp_index(grp_index),
    .grp_wdata(grp_wdata),
    .grp_read_index(grp_read_index),
    .grp_rdata(grp_rdata),
    .mreg_req(mreg_req),
    .mreg_write(mreg_write),
    .mreg_member(mreg_member),
    .mreg_status_sel(mreg_status_sel),
    .mreg_wdata(mreg_wdata),
    .mreg_ack(mreg_ack),
    .mreg_result(mreg_result),
    .mreg_rdata(mreg_rdata),
    .event_parity(event_parity),
    .event_overflow(event_overflow),
    .event_alignment(event_alignment),
    .event_lom(event_lom),
    .event_sqm(event_sqm),
    .event_oor(event_oor)
  );

  // MEMORY BIST
  wire [12:0] bist_en;
  wire        bist_men;
  wire        bist_write;
  wire        bist_read;
  wire [9:0]  bist_addr;
  wire        bist_data;
  wire [63:0] bist_word = {64{bist_data}};
  wire [63:0] all_ones = {64{1'b1}};

  memory_bist u_memory_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .done(bist_done),
    .fail(bist_fail),
    .fail_index(bist_fail_index),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .context_dout(ctx_dout),
    .staging_lo_dout(stg_lo_b_dout),
    .staging_hi_dout(stg_hi_b_dout),
    .bank_dout(bank_dout),
    .transposer_lo_dout(tram_rd_dout[31:0]),
    .transposer_hi_dout(tram_rd_dout[63:32])
  );

  // SRAMS
  sram_1p_512x64 u_context_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(ctx_men),
    .wen(ctx_wen),
    .addr(ctx_addr),
    .din(ctx_din),
    .bm(ctx_bm),
    .dout(ctx_dout),
    .bist_en(bist_en[0]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr[8:0]),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_2p_512x32 u_staging_lo_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_men(stg_lo_a_men),
    .a_addr(stg_lo_a_addr),
    .a_din(stg_lo_a_din),
    .a_bm(stg_lo_a_bm),
    .b_men(stg_lo_b_men),
    .b_addr(stg_lo_b_addr),
    .b_dout(stg_lo_b_dout),
    .bist_en(bist_en[1]),
    .a_bist_men(bist_write),
    .a_bist_addr(bist_addr[8:0]),
    .a_bist_din(bist_word[31:0]),
    .a_bist_bm(all_ones[31:0]),
    .b_bist_men(bist_read),
    .b_bist_addr(bist_addr[8:0])
  );

  sram_2p_512x32 u_staging_hi_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_men(stg_hi_a_men),
    .a_addr(stg_hi_a_addr),
    .a_din(stg_hi_a_din),
    .a_bm(stg_hi_a_bm),
    .b_men(stg_hi_b_men),
    .b_addr(stg_hi_b_addr),
    .b_dout(stg_hi_b_dout),
    .bist_en(bist_en[2]),
    .a_bist_men(bist_write),
    .a_bist_addr(bist_addr[8:0]),
    .a_bist_din(bist_word[31:0]),
    .a_bist_bm(all_ones[31:0]),
    .b_bist_men(bist_read),
    .b_bist_addr(bist_addr[8:0])
  );

  sram_1p_1024x64 u_bank0_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .addr(bank_addr[9:0]),
    .din(bank_din[63:0]),
    .dout(bank_dout[63:0]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank1_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .addr(bank_addr[19:10]),
    .din(bank_din[127:64]),
    .dout(bank_dout[127:64]),
    .bist_en(bist_en[4]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank2_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .addr(bank_addr[29:20]),
    .din(bank_din[191:128]),
    .dout(bank_dout[191:128]),
    .bist_en(bist_en[5]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank3_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .addr(bank_addr[39:30]),
    .din(bank_din[255:192]),
    .dout(bank_dout[255:192]),
    .bist_en(bist_en[6]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank4_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .addr(bank_addr[49:40]),
    .din(bank_din[319:256]),
    .dout(bank_dout[319:256]),
    .bist_en(bist_en[7]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank5_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .addr(bank_addr[59:50]),
    .din(bank_din[383:320]),
    .dout(bank_dout[383:320]),
    .bist_en(bist_en[8]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank6_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .addr(bank_addr[69:60]),
    .din(bank_din[447:384]),
    .dout(bank_dout[447:384]),
    .bist_en(bist_en[9]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_1p_1024x64 u_bank7_ram (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .addr(bank_addr[79:70]),
    .din(bank_din[511:448]),
    .dout(bank_dout[511:448]),
    .bist_en(bist_en[10]),
    .bist_men(bist_men),
    .bist_wen(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_word),
    .bist_bm(all_ones)
  );

  sram_2p_256x32 u_transposer_lo_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_men(tram_wr_men),
    .a_addr(tram_wr_addr),
    .a_din(tram_wr_din[31:0]),
    .b_men(tram_rd_lo_men),
    .b_addr(tram_rd_addr),
    .b_dout(tram_rd_dout[31:0]),
    .bist_en(bist_en[11]),
    .a_bist_men(bist_write),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_din(bist_word[31:0]),
    .a_bist_bm(all_ones[31:0]),
    .b_bist_men(bist_read),
    .b_bist_addr(bist_addr[7:0])
  );

  sram_2p_256x32 u_transposer_hi_ram (
    .clk(clk),
    .rst_n(rst_n),
    .a_men(tram_wr_men),
    .a_addr(tram_wr_addr),
    .a_din(tram_wr_din[63:32]),
    .b_men(tram_rd_hi_men),
    .b_addr(tram_rd_addr),
    .b_dout(tram_rd_dout[63:32]),
    .bist_en(bist_en[12]),
    .a_bist_men(bist_write),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_din(bist_word[31:0]),
    .a_bist_bm(all_ones[31:0]),
    .b_bist_men(bist_read),
    .b_bist_addr(bist_addr[7:0])
  );

endmodule

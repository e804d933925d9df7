`timescale 1ns/1ps
// Unit testbench of slot_demapper against a behavioural context memory; +vt15 runs VT1.5.
module slot_demapper_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg ingress_reset = 1'b0;
  reg core_hold = 1'b0;
  reg vt = 1'b0;

  // MODE FIGURES
  integer vcb;
  integer j2b;
  integer n2b;
  integer k4b;
  integer tu_row;
  integer v3_slot;
  integer members;
  integer tu_columns;

  initial begin
    vt = $test$plusargs("vt15");
    vcb = vt ? 104 : 140;
    j2b = vt ? 26 : 35;
    n2b = vt ? 52 : 70;
    k4b = vt ? 78 : 105;
    tu_row = vt ? 27 : 36;
    v3_slot = vt ? 52 : 70;
    members = vt ? 336 : 252;
    tu_columns = vt ? 4 : 3;
  end

  always #4.854 clk = !clk;

  // INGRESS FIFO MODEL
  reg  [36:0] fifo_q [0:65535];
  integer     fifo_head = 0;
  integer     fifo_tail = 0;
  integer     fifo_max = 0;
  wire        fifo_valid = fifo_head != fifo_tail;
  wire [36:0] fifo_data = fifo_q[fifo_head[15:0]];
  wire        fifo_pop;

  always @(posedge clk) begin
    if (fifo_pop && fifo_valid)
      fifo_head <= fifo_head + 1;
    if (fifo_tail - fifo_head > fifo_max)
      fifo_max <= fifo_tail - fifo_head;
  end

  // CONTEXT MEMORY MODEL
  wire        ctx_men;
  wire        ctx_wen;
  wire [8:0]  ctx_addr;
  wire [63:0] ctx_din;
  wire [63:0] ctx_bm;
  reg  [63:0] ctx_dout;
  reg  [63:0] ctx_mem [0:511];
  reg         men_q;
  reg         wen_q;
  reg  [8:0]  addr_q;
  reg  [63:0] din_q;
  reg  [63:0] bm_q;
  reg  [63:0] raw_q;

  always @(posedge clk) begin
    men_q <= ctx_men;
    wen_q <= ctx_wen;
    addr_q <= ctx_addr;
    din_q <= ctx_din;
    bm_q <= ctx_bm;
    if (men_q && wen_q)
      ctx_mem[addr_q] <= (ctx_mem[addr_q] & ~bm_q) | (din_q & bm_q);
    if (men_q && !wen_q)
      raw_q <= ctx_mem[addr_q];
    ctx_dout <= raw_q;
  end

  // DEVICE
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
  reg         mreg_req = 1'b0;
  reg         mreg_write = 1'b0;
  reg  [8:0]  mreg_member = 9'd0;
  reg         mreg_status_sel = 1'b0;
  reg  [31:0] mreg_wdata = 32'd0;
  wire        mreg_ack;
  wire [1:0]  mreg_result;
  wire [31:0] mreg_rdata;
  wire        event_parity;
  wire        event_overflow;
  wire        event_alignment;
  wire        event_lom;
  wire        event_sqm;
  wire        event_oor;

  slot_demapper #(.GROUPS(4)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .mode(vt),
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

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check;
    input       condition;
    input [8*64-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  // MEMBER MODEL
  // Every member's VC byte count is x = R - delay, with R = VC bytes * multiframe + slot.
  integer delay [0:335];
  integer justify [0:335];
  reg     present [0:335];
  reg     corrupt [0:335];
  reg [5:0] sent_sq [0:335];
  reg [5:0] cfg_group [0:335];
  reg [5:0] cfg_sq [0:335];

  // expected payload bytes, in bus order
  integer exp_count = 0;
  integer exp_ptr = 0;
  reg [8:0]  exp_member [0:1048575];
  reg [7:0]  exp_data [0:1048575];
  reg [10:0] exp_word [0:1048575];
  reg [2:0]  exp_lane [0:1048575];
  integer    exp_fifo [0:1048575];
  integer pay_count [0:335];
  integer shift [0:335];
  integer pay_errors = 0;
  integer lom_events = 0;
  integer sqm_events = 0;
  integer oor_events = 0;

  // last commit of each group
  reg        g_running [0:15];
  reg [8:0]  g_bound [0:15];
  integer    g_commits [0:15];
  integer    g_restarts [0:15];

  integer i;
  integer found;

  always @(posedge clk) begin
    if (pay_valid) begin
      found = 0;
      while (exp_ptr < exp_count && exp_fifo[exp_ptr] < fifo_head - 40)
        exp_ptr = exp_ptr + 1;
      for (i = exp_ptr; i < exp_ptr + 4000 && i < exp_count && found == 0; i = i + 1) begin
        if (exp_member[i] == pay_member && exp_data[i] == pay_data) begin
          found = 1;
          exp_ptr = i + 1;
          shift[pay_member] = (pay_position + 1200 - exp_word[i]) % 1200;
          if ((vt ? shift[pay_member] % 400 != 0 : exp_word[i] != pay_position) || exp_lane[i] != pay_lane) begin
            pay_errors = pay_errors + 1;
            if (pay_errors < 10)
              $display("position error member %0d: word %0d lane %0d, expected %0d %0d", pay_member, pay_position, pay_lane, exp_word[i], exp_lane[i]);
          end
        end
      end
      if (found == 0) begin
        pay_errors = pay_errors + 1;
        if (pay_errors < 10)
          $display("unexpected payload byte member %0d data %0h", pay_member, pay_data);
      end
      if (pay_group != cfg_group[pay_member] || pay_sequence != cfg_sq[pay_member])
        pay_errors = pay_errors + 1;
      pay_count[pay_member] = pay_count[pay_member] + 1;
    end
    if (event_lom)
      lom_events = lom_events + 1;
    if (event_sqm)
      sqm_events = sqm_events + 1;
    if (event_oor)
      oor_events = oor_events + 1;
    if (scan_commit && scan_group < 16) begin
      g_running[scan_group] <= scan_running;
      g_bound[scan_group] <= scan_bound;
      g_commits[scan_group] = g_commits[scan_group] + 1;
      if (scan_restart)
        g_restarts[scan_group] = g_restarts[scan_group] + 1;
    end
  end

  // MEMBER REGISTER ACCESS
  reg [1:0]  result;
  reg [31:0] rdata;

  task mreg;
    input       write;
    input [8:0] member;
    input       status;
    input [31:0] wdata;
    begin
      @(negedge clk);
      mreg_req = 1'b1;
      mreg_write = write;
      mreg_member = member;
      mreg_status_sel = status;
      mreg_wdata = wdata;
      @(posedge clk);
      while (!mreg_ack)
        @(posedge clk);
      result = mreg_result;
      rdata = mreg_rdata;
      @(negedge clk);
      mreg_req = 1'b0;
    end
  endtask

  task configure;
    input [8:0] member;
    input       enable;
    input [5:0] group;
    input [5:0] sq;
    begin
      cfg_group[member] = group;
      cfg_sq[member] = sq;
      mreg(1'b1, member, 1'b0, {enable, 17'd0, group, 2'd0, sq});
    end
  endtask

  // BUS GENERATION
  integer acc = 0;
  integer full_load = 0;

  function integer member_of;
    input integer a;
    input integer k;
    input integer l;
    input integer n;
    begin
      member_of = vt ? 84 * a + 28 * k + 4 * l + n : 63 * a + 21 * k + 3 * l + n;
    end
  endfunction

  // position of a member's byte within a round
  function integer bus_key;
    input integer m;
    integer a;
    integer r;
    begin
      a = m / (vt ? 84 : 63);
      r = m % (vt ? 84 : 63);
      bus_key = ((((r % (vt ? 28 : 21)) % tu_columns) * 7 + (r % (vt ? 28 : 21)) / tu_columns) * 3 + r / (vt ? 28 : 21)) * 4 + a;
    end
  endfunction

  function [7:0] k4_value;
    input integer member;
    input integer x;
    integer f;
    integer mfi;
    reg bit1;
    reg bit2;
    begin
      f = (x / vcb) % 32;
      mfi = (x / (32 * vcb)) % 32;
      bit1 = (f >= 1 && f <= 9);
      if (corrupt[member])
        bit1 = !bit1;
      bit2 = 1'b0;
      if (f <= 4)
        bit2 = (mfi >> (4 - f)) & 1;
      else if (f <= 10)
        bit2 = (sent_sq[member] >> (10 - f)) & 1;
      k4_value = {bit1, bit2, 6'd0};
    end
  endfunction

  task push;
    input [1:0]  kind;
    input integer member;
    input integer tumf;
    input integer slot;
    input [7:0]  data;
    integer mfv;
    begin
      mfv = tumf % 96;
      if (full_load != 0) begin
        while (acc < 10300) begin
          @(negedge clk);
          acc = acc + 7776;
        end
        acc = acc - 10300;
      end else begin
        @(negedge clk);
      end
      fifo_q[fifo_tail[15:0]] = {3'd0, kind, member[8:0], mfv[6:0], slot[7:0], data};
      fifo_tail = fifo_tail + 1;
    end
  endtask

  // a member's byte at one VC slot, or its justification
  task member_byte;
    input integer member;
    input integer tumf;
    input integer slot;
    input integer v3;
    integer x;
    integer b;
    integer pidx;
    integer mfx;
    reg [7:0] data;
    reg [1:0] kind;
    begin
      if (v3 == 0 && slot == v3_slot && justify[member] == 1) begin
        push(2'b11, member, tumf, slot, 8'd0);
        delay[member] = delay[member] + 1;
        justify[member] = 0;
      end else begin
        x = tumf * vcb + slot - delay[member];
        b = x % vcb;
        kind = (v3 != 0) ? 2'b10 : (b == 0) ? 2'b01 : 2'b00;
        data = (b == k4b) ? k4_value(member, x) : (x * 7 + member) % 256;
        if (b != 0 && b != j2b && b != n2b && b != k4b) begin
          pidx = b - 1 - (b > j2b) - (b > n2b) - (b > k4b);
          mfx = (x / vcb) % 96;
          exp_member[exp_count] = member[8:0];
          exp_data[exp_count] = data;
          if (vt) begin
            exp_word[exp_count] = (mfx / 2) * 25 + (100 * (mfx % 2) + pidx) / 8;
            exp_lane[exp_count] = (100 * (mfx % 2) + pidx) % 8;
          end else begin
            exp_word[exp_count] = (mfx % 32) * 17 + pidx / 8;
            exp_lane[exp_count] = pidx % 8;
          end
          exp_fifo[exp_count] = fifo_tail;
          exp_count = exp_count + 1;
        end
        push(kind, member, tumf, slot, data);
        if (v3 != 0) begin
          delay[member] = delay[member] - 1;
          justify[member] = 0;
        end
      end
    end
  endtask

  // one round: every present member in bus order
  task round;
    input integer tumf;
    input integer t;
    input integer all;
    integer a;
    integer k;
    integer l;
    integer n;
    integer m;
    integer slot;
    begin
      slot = t - 1 - t / tu_row;
      for (n = 0; n < tu_columns; n = n + 1)
        for (l = 0; l < 7; l = l + 1)
          for (k = 0; k < 3; k = k + 1)
            for (a = 0; a < 4; a = a + 1) begin
              m = member_of(a, k, l, n);
              if (present[m] || all != 0) begin
                if (t == 2 * tu_row) begin
                  if (justify[m] == -1)
                    member_byte(m, tumf, v3_slot, 1);
                end else if (t % tu_row != 0) begin
                  member_byte(m, tumf, slot, 0);
                end
              end
            end
      if (full_load == 0)
        repeat (3) @(negedge clk);
    end
  endtask

  integer burst_v5;

  function near;
    input integer slot;
    input integer centre;
    begin
      near = slot >= centre - 2 && slot <= centre + 2;
    end
  endfunction

  // TU multiframes; burst rounds carry all members at bus rate
  task multiframes;
    input integer first;
    input integer count;
    input integer burst;
    integer tumf;
    integer t;
    integer slot;
    integer all;
    begin
      for (tumf = first; tumf < first + count; tumf = tumf + 1)
        for (t = 0; t < 4 * tu_row; t = t + 1) begin
          slot = t - 1 - t / tu_row;
          all = burst != 0 && (near(slot, burst_v5) || near(slot, (burst_v5 + k4b) % vcb) || near(slot, v3_slot) || t == 2 * tu_row);
          full_load = all;
          round(tumf, t, all);
          full_load = 0;
        end
    end
  endtask


  // TEST SEQUENCE
  integer tumf_now;
  integer m;
  integer aligned_count;
  integer tie;
  integer last;
  integer enabled;
  reg [4:0] burst_mfi;

  initial begin
    for (m = 0; m < 512; m = m + 1)
      ctx_mem[m] = {32'hdeadbeef, m[31:0]};
    for (m = 0; m < 336; m = m + 1) begin
      delay[m] = 0;
      justify[m] = 0;
      present[m] = 1'b0;
      corrupt[m] = 1'b0;
      sent_sq[m] = 6'd0;
      cfg_group[m] = 6'd0;
      cfg_sq[m] = 6'd0;
      pay_count[m] = 0;
      shift[m] = 0;
    end
    for (m = 0; m < 16; m = m + 1) begin
      g_commits[m] = 0;
      g_restarts[m] = 0;
      g_running[m] = 1'b0;
      g_bound[m] = 9'd0;
    end

    // reset and clear
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    mreg(1'b0, 9'd3, 1'b0, 32'd0);
    check(result == 2'b10, "member register busy while clearing");
    repeat (600) @(negedge clk);
    mreg(1'b0, 9'd3, 1'b0, 32'd0);
    check(result == 2'b01 && rdata == 32'd0, "member config cleared");

    // group 1: least 0, ties 63 and 130 as the most delayed, 200 wrong SQ, 251 out of range
    configure(0, 1'b1, 6'd1, 6'd0);
    configure(5, 1'b1, 6'd1, 6'd1);
    configure(63, 1'b1, 6'd1, 6'd2);
    configure(130, 1'b1, 6'd1, 6'd3);
    configure(200, 1'b1, 6'd1, 6'd4);
    configure(251, 1'b1, 6'd1, 6'd5);
    configure(7, 1'b1, 6'd2, 6'd0);
    mreg(1'b0, 9'd130, 1'b0, 32'd0);
    check(rdata == {1'b1, 17'd0, 6'd1, 2'd0, 6'd3}, "member config read back");
    delay[0] = 1010;
    delay[5] = 1050;
    delay[63] = 1100;
    delay[130] = 1100;
    delay[200] = 1020;
    delay[251] = 1400;
    delay[7] = 1030;
    sent_sq[0] = 6'd0;
    sent_sq[5] = 6'd1;
    sent_sq[63] = 6'd2;
    sent_sq[130] = 6'd3;
    sent_sq[200] = 6'd9;
    sent_sq[251] = 6'd5;
    sent_sq[7] = 6'd0;
    present[0] = 1'b1;
    present[5] = 1'b1;
    present[63] = 1'b1;
    present[130] = 1'b1;
    present[200] = 1'b1;
    present[251] = 1'b1;
    present[7] = 1'b1;

    // start close to the alignment signal: member multiframe 24 of 32
    tumf_now = 32 * 6;
    while ((tumf_now - delay[0] / vcb) % 32 != 0)
      tumf_now = tumf_now + 1;
    tie = bus_key(63) > bus_key(130) ? 63 : 130;
    multiframes(tumf_now, 40, 0);
    tumf_now = tumf_now + 40;

    $display("group 1 commits %0d restarts %0d running %0d bound %0d; group 2 commits %0d running %0d bound %0d", g_commits[1], g_restarts[1], g_running[1], g_bound[1], g_commits[2], g_running[2], g_bound[2]);
    $display("payload counts %0d %0d %0d %0d %0d %0d %0d", pay_count[0], pay_count[5], pay_count[63], pay_count[130], pay_count[200], pay_count[251], pay_count[7]);
    mreg(1'b0, 9'd0, 1'b1, 32'd0);
    check(rdata[31] && !rdata[30] && !rdata[29] && !rdata[28], "member 0 aligned");
    check(rdata[13:8] == 6'd0, "member 0 received SQ");
    mreg(1'b0, 9'd130, 1'b1, 32'd0);
    check(rdata[31] && !rdata[29] && !rdata[28] && rdata[13:8] == 6'd3, "member 130 aligned");
    mreg(1'b0, 9'd200, 1'b1, 32'd0);
    check(rdata[31] && rdata[29], "member 200 in SQM");
    mreg(1'b0, 9'd251, 1'b1, 32'd0);
    check(rdata[31] && rdata[28], "member 251 out of range");
    check(sqm_events >= 1, "SQM event");
    check(oor_events >= 1, "OOR event");
    check(g_running[1] && g_bound[1] == tie, "group 1 bound is the tie latest in the round");
    check(shift[0] == shift[5] && shift[0] == shift[63] && shift[0] == shift[130], "one 16 ms third across the group");
    check(g_running[2] && g_bound[2] == 9'd7, "group 2 bound");
    check(pay_count[0] > 100 && pay_count[63] > 100 && pay_count[130] > 100, "aligned members write");
    check(pay_count[200] == 0 && pay_count[251] == 0, "SQM and OOR members write nothing");

    // justifications: 130 positive, 63 negative; positions must follow
    justify[130] = 1;
    justify[63] = -1;
    multiframes(tumf_now, 24, 0);
    tumf_now = tumf_now + 24;
    check(g_running[1] && g_bound[1] == 9'd130, "bound after justification");
    check(pay_count[63] > 0, "member 63 still writes");
    check(pay_errors == 0, "payload positions through justification");

    // loss of multiframe: member 5 loses the alignment signal for two 16 ms multiframes
    corrupt[5] = 1'b1;
    multiframes(tumf_now, 70, 0);
    tumf_now = tumf_now + 70;
    mreg(1'b0, 9'd5, 1'b1, 32'd0);
    check(!rdata[31] && rdata[30], "member 5 in LOM");
    check(lom_events >= 1, "LOM event");
    corrupt[5] = 1'b0;

    // ingress reset: alignment lost, configuration kept
    @(negedge clk);
    ingress_reset = 1'b1;
    repeat (400) @(negedge clk);
    ingress_reset = 1'b0;
    mreg(1'b0, 9'd130, 1'b1, 32'd0);
    check(!rdata[31] && !rdata[30], "ingress reset clears alignment");
    mreg(1'b0, 9'd130, 1'b0, 32'd0);
    check(rdata == {1'b1, 17'd0, 6'd1, 2'd0, 6'd3}, "ingress reset keeps configuration");

    // burst: every member on the bus with equal delays, the first 256 enabled in groups by member modulo 4
    burst_v5 = vt ? 20 : 102;
    enabled = 0;
    last = 0;
    for (m = 0; m < members; m = m + 1) begin
      configure(m[8:0], 1'b0, 6'd1, 6'd0);
      if (m < 256) begin
        configure(m[8:0], 1'b1, m[5:0] & 6'd3, m[7:2]);
        enabled = enabled + 1;
        if (m % 4 == 0 && bus_key(m) > bus_key(last))
          last = m;
      end
      delay[m] = 14 * vcb + burst_v5;
      sent_sq[m] = m[7:2];
      present[m] = 1'b0;
      justify[m] = 0;
    end
    exp_ptr = exp_count;
    while ((tumf_now - 14) % 32 != 31)
      tumf_now = tumf_now + 1;
    multiframes(tumf_now, 20, 1);
    tumf_now = tumf_now + 20;
    aligned_count = 0;
    mreg(1'b0, 9'd0, 1'b1, 32'd0);
    burst_mfi = rdata[20:16];
    for (m = 0; m < 256 && m < members; m = m + 1) begin
      mreg(1'b0, m[8:0], 1'b1, 32'd0);
      if (rdata[31] && !rdata[29] && !rdata[28] && rdata[20:16] == burst_mfi)
        aligned_count = aligned_count + 1;
    end
    check(aligned_count == enabled, "every V5 of the burst taken, all aligned in the first 16 ms");
    multiframes(tumf_now, 30, 1);
    tumf_now = tumf_now + 30;
    for (m = 0; m < members; m = m + 1)
      justify[m] = 1;
    multiframes(tumf_now, 3, 1);
    tumf_now = tumf_now + 3;
    aligned_count = 0;
    for (m = 0; m < 256 && m < members; m = m + 1) begin
      mreg(1'b0, m[8:0], 1'b1, 32'd0);
      if (rdata[31] && !rdata[29] && !rdata[28])
        aligned_count = aligned_count + 1;
    end
    check(aligned_count == enabled, "all members aligned after the burst");
    check(g_running[0] && g_bound[0] == last, "group 0 bound with all members tied");
    check(fifo_max <= 16, "FIFO within 16 entries");
    check(pay_errors == 0, "payload positions");

    $display("fifo max %0d, payload bytes checked %0d, errors %0d", fifo_max, exp_ptr, pay_errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module truckee_ddc_tb;

  import ddc_reference_pkg::*;
  import ddc_bench_pkg::*;

  // REGISTERS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] IRQ_STATUS = 16'h0002;
  localparam logic [15:0] IRQ_MASK = 16'h0003;
  localparam logic [15:0] PARITY_COUNT = 16'h0004;
  localparam logic [15:0] GROUP_CONFIG = 16'h0100;
  localparam logic [15:0] GROUP_STATUS = 16'h0200;
  localparam logic [15:0] MEMBER_CONFIG = 16'h1000;
  localparam logic [15:0] MEMBER_STATUS = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h0DDC_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DDC_0001;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] DONE = 2'b01;
  localparam logic [1:0] BUSY = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int GROUPS_CHIP = 32;            // GROUPS of this chip
  localparam real FRAME_NS = 3840.0;          // one ring frame and its idle gap
  localparam real SETTLE_NS = 2_050_000.0;    // re-evaluation bound and margin

  // CLOCKS
  real  clk_period;
  real  ing_period;
  real  ring_period;
  bit   clk_run, ing_run, ring_run;
  logic clk, ing_clk, ring_clk;
  wire  tck;

  initial begin
    clk_period = 9.708;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    ing_period = 12.86;
    ring_period = 40.0;
    {clk_run, ing_run, ring_run} = 3'b111;
    {clk, ing_clk, ring_clk} = 3'b000;
  end

  initial begin
    #(1.0 + (plan_seed_value() % 97) * 0.05);
    forever begin
      #(clk_period / 2.0);
      if (clk_run)
        clk = ~clk;
    end
  end

  initial begin
    #(2.0 + (plan_seed_value() % 89) * 0.07);
    forever begin
      #(ing_period / 2.0);
      if (ing_run)
        ing_clk = ~ing_clk;
    end
  end

  initial begin
    #(3.0 + (plan_seed_value() % 83) * 0.3);
    forever begin
      #(ring_period / 2.0);
      if (ring_run)
        ring_clk = ~ring_clk;
    end
  end

  function automatic int unsigned plan_seed_value();
    int unsigned seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    return seed * 2654435761;
  endfunction

  // PINS
  logic        rst_n;
  logic [7:0]  model_data;
  logic        model_dp, model_spe, model_v1, model_v5;
  logic        master_din, mapper_ready;
  logic        tap_tms, tap_tdi, tap_trst_n;
  bit          hold_inputs;               // pins below replace the models' outputs
  logic [7:0]  held_data;
  logic        held_dp, held_spe, held_v1, held_v5, held_ready, held_din, held_tms, held_tdi;
  bit          hold_tap;

  wire  [7:0]  ing_data = hold_inputs ? held_data : model_data;
  wire         ing_dp = hold_inputs ? held_dp : model_dp;
  wire         ing_spe = hold_inputs ? held_spe : model_spe;
  wire         ing_v1 = hold_inputs ? held_v1 : model_v1;
  wire         ing_v5 = hold_inputs ? held_v5 : model_v5;
  wire         egr_ready = hold_inputs ? held_ready : mapper_ready;
  wire         ring_din = hold_inputs ? held_din : master_din;
  wire         tms = hold_tap ? held_tms : tap_tms;
  wire         tdi = hold_tap ? held_tdi : tap_tdi;
  wire         trst_n = tap_trst_n;
  logic        scan_en, test_mode;

  // Outputs are pulled up so that a pad that is not driven reads 1
  wire         egr_clk, egr_par, egr_valid, ring_dout, irq, tdo;
  wire  [15:0] egr_data;
  wire  [5:0]  egr_tag;
  pullup (egr_clk);
  pullup (egr_par);
  pullup (egr_valid);
  pullup (ring_dout);
  pullup (irq);
  pullup (tdo);
  for (genvar i = 0; i < 16; i++) begin : data_pull
    pullup (egr_data[i]);
  end
  for (genvar i = 0; i < 6; i++) begin : tag_pull
    pullup (egr_tag[i]);
  end

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    {held_data, held_dp, held_spe, held_v1, held_v5, held_ready, held_din, held_tms, held_tdi} = '0;
  end

  // DESIGN
  truckee_ddc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_clk   (ing_clk),
    .ing_data  (ing_data),
    .ing_dp    (ing_dp),
    .ing_spe   (ing_spe),
    .ing_v1    (ing_v1),
    .ing_v5    (ing_v5),
    .egr_clk   (egr_clk),
    .egr_data  (egr_data),
    .egr_tag   (egr_tag),
    .egr_par   (egr_par),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // MODELS
  ddc_reference framer (
    .ing_clk  (ing_clk),
    .ing_data (model_data),
    .ing_dp   (model_dp),
    .ing_spe  (model_spe),
    .ing_v1   (model_v1),
    .ing_v5   (model_v5)
  );

  ddc_mapper mapper (
    .egr_clk   (egr_clk),
    .egr_data  (egr_data),
    .egr_tag   (egr_tag),
    .egr_par   (egr_par),
    .egr_valid (egr_valid),
    .egr_ready (mapper_ready)
  );

  ddc_ring_master ring (
    .ring_clk  (ring_clk),
    .ring_din  (master_din),
    .ring_dout (ring_dout)
  );

  ddc_tap_driver tap (
    .tck    (tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .trst_n (tap_trst_n),
    .tdo    (tdo)
  );

  // PLAN
  bit      vt;
  int      plan_group [MEMBERS_MAX];    // -1 for a member left disabled
  int      plan_sequence [MEMBERS_MAX];
  int      plan_lag [MEMBERS_MAX];      // rounds behind its group's reference
  int      plan_round [MEMBERS_MAX];    // round of its multiframe-0 V5
  realtime plan_aligned [MEMBERS_MAX];  // when its multiframe-10 K4 is sent
  int      group_n [GROUPS_MAX];
  int      group_base [GROUPS_MAX];
  int      group_mfi [GROUPS_MAX];
  int      group_round [GROUPS_MAX];    // fixed reference round, -1 to follow the configuration
  bit      group_first [GROUPS_MAX];    // enabled ahead of the other groups
  realtime cleared_at;                  // last reset that clears the context memory
  realtime group_settled [GROUPS_MAX];
  int      order [MEMBERS_MAX];
  int      order_count;
  int      spare_members [$];           // left disabled, for refused member writes
  int      register_reads;
  int      refusals_tried;
  string   test_name;

  class bench;

    static task automatic clear_plan();
      for (int m = 0; m < MEMBERS_MAX; m++) begin
        plan_group[m] = -1;
        plan_sequence[m] = 0;
        plan_lag[m] = 0;
        plan_round[m] = 0;
        plan_aligned[m] = 0.0;
      end
      for (int g = 0; g < GROUPS_MAX; g++) begin
        group_n[g] = 0;
        group_base[g] = 0;
        group_mfi[g] = 0;
        group_round[g] = -1;
        group_first[g] = 1'b0;
        group_settled[g] = 0.0;
      end
    endtask

    static task automatic plan_groups(input int count, input int n, input int mfi);
      for (int g = 0; g < count; g++) begin
        group_n[g] = n;
        group_base[g] = g * n * slot_words(vt);
        group_mfi[g] = (mfi + 7 * g) % 32;
      end
    endtask

    // Lags spread over [low, high], with both ends taken and no whole multiframe
    static task automatic spread_lags(input int group, input int low, input int high);
      int first, last;
      first = -1;
      last = -1;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group) begin
          if (first < 0)
            first = m;
          last = m;
          plan_lag[m] = plan_range(low, high);
          if (plan_lag[m] > 0 && plan_lag[m] % vc_bytes(vt) == 0)
            plan_lag[m]++;
        end
      if (first >= 0) begin
        plan_lag[first] = low;
        plan_lag[last] = high;
      end
    endtask

    static function automatic int members_of(input int group);
      int count;
      count = 0;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group)
          count++;
      return count;
    endfunction

    static function automatic int member_with(input int group, input int sequence_number);
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] == group && plan_sequence[m] == sequence_number)
          return m;
      return -1;
    endfunction

    // Enable class: 0 for groups enabled first, 1 for the rest, 2 for groups on a fixed round
    static function automatic int enable_class(input int group);
      if (group_round[group] >= 0)
        return 2;
      return group_first[group] ? 0 : 1;
    endfunction

    static function automatic int order_key(input int member);
      return enable_class(plan_group[member]) * 1_000_000 + plan_lag[member];
    endfunction

    // Enable order: by class, then least lag first
    static task automatic build_order();
      int key, m, j;
      order_count = 0;
      for (m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] >= 0) begin
          order[order_count] = m;
          order_count++;
        end
      for (int i = 1; i < order_count; i++) begin
        m = order[i];
        key = order_key(m);
        j = i - 1;
        while (j >= 0 && order_key(order[j]) > key) begin
          order[j + 1] = order[j];
          j--;
        end
        order[j + 1] = m;
      end
    endtask

    // Phases so that each member sees a V5 after its enable and before its alignment signal.
    // frames_before is the number of ring frames ahead of the first member write.
    static task automatic seed_members(input realtime start, input int frames_before, input real per_member_ns = FRAME_NS);
      int reference [2];
      int candidate, m, c;
      realtime enabled_at;
      build_order();
      reference = '{0, 0};
      for (int i = 0; i < order_count; i++) begin
        m = order[i];
        c = enable_class(plan_group[m]);
        if (c < 2) begin
          enabled_at = start + frames_before * FRAME_NS + (i + 1) * per_member_ns + 30_000.0;
          candidate = framer.round_after(m, enabled_at) - plan_lag[m];
          if (candidate > reference[c])
            reference[c] = candidate;
        end
      end
      for (int g = 0; g < GROUPS_MAX; g++)
        group_settled[g] = 0.0;
      for (int i = 0; i < order_count; i++) begin
        m = order[i];
        c = enable_class(plan_group[m]);
        plan_round[m] = ((c == 2) ? group_round[plan_group[m]] : reference[c]) + plan_lag[m];
        framer.seed(m, plan_group[m], plan_sequence[m], plan_round[m], group_mfi[plan_group[m]]);
        plan_aligned[m] = framer.round_time(m, plan_round[m] + 10 * vc_bytes(vt) + k4_index(vt));
        if (plan_aligned[m] + SETTLE_NS > group_settled[plan_group[m]])
          group_settled[plan_group[m]] = plan_aligned[m] + SETTLE_NS;
      end
      note($sformatf("members seeded: reference rounds %0d and %0d, last alignment expected at %0.1f us",
                     reference[0], reference[1], (max_settled() - SETTLE_NS) / 1000.0));
    endtask

    static function automatic realtime max_settled();
      realtime latest;
      latest = 0.0;
      for (int g = 0; g < GROUPS_MAX; g++)
        if (group_n[g] > 0 && group_settled[g] > latest)
          latest = group_settled[g];
      return latest;
    endfunction

    static function automatic int groups_used();
      int count;
      count = 0;
      for (int g = 0; g < GROUPS_MAX; g++)
        if (group_n[g] > 0)
          count++;
      return count;
    endfunction

    static function automatic logic [31:0] group_word(input int group);
      return {1'b1, 8'd0, group_n[group][6:0], 3'd0, group_base[group][12:0]};
    endfunction

    static function automatic logic [31:0] member_word(input int member);
      return {1'b1, 17'd0, plan_group[member][5:0], 2'd0, plan_sequence[member][5:0]};
    endfunction

    // Write the plan: mode, mask, groups, then members in enable order; busy answers are repeated
    static task automatic write_config(input logic [31:0] mask = 32'h0000_0000);
      int ids [$];
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      logic [1:0] status;
      logic [31:0] data;
      addresses.push_back(CONTROL);
      values.push_back({31'd0, vt});
      addresses.push_back(IRQ_MASK);
      values.push_back(mask);
      for (int g = 0; g < GROUPS_MAX; g++)
        if (group_n[g] > 0) begin
          addresses.push_back(GROUP_CONFIG + g);
          values.push_back(group_word(g));
        end
      for (int i = 0; i < order_count; i++) begin
        addresses.push_back(MEMBER_CONFIG + order[i]);
        values.push_back(member_word(order[i]));
      end
      foreach (addresses[i])
        ids.push_back(ring.ops::post(OP_WRITE, addresses[i], values[i]));
      foreach (ids[i]) begin
        ring.ops::collect(ids[i], status, data);
        if (status == BUSY) begin
          if ($realtime - cleared_at > 40_000.0)
            note($sformatf("configuration write 0x%04h answered busy %0.1f us after the last reset, repeated",
                           addresses[i], ($realtime - cleared_at) / 1000.0));
          else
            note($sformatf("configuration write 0x%04h answered busy during the context clear, repeated", addresses[i]));
          ring.ops::write(addresses[i], values[i]);
        end
        else if (status != DONE)
          fail($sformatf("configuration write 0x%04h <= 0x%08h: status %b", addresses[i], values[i], status));
      end
    endtask

    static task automatic arm_mapper();
      mapper.vt = vt;
      mapper.egress_period = 2.0 * clk_period;
      for (int g = 0; g < GROUPS_MAX; g++)
        if (group_n[g] > 0) begin
          mapper.set_group(g, group_n[g]);
          mapper.judge_from[g] = group_settled[g];
          mapper.jumps_until[g] = group_settled[g];
        end else
          mapper.members[g] = 0;
    endtask

    static task automatic configure(input logic [31:0] mask = 32'h0000_0000);
      seed_members($realtime, 2 + groups_used());
      arm_mapper();
      write_config(mask);
    endtask

    // WAITS
    static task automatic wait_until(input realtime t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    // Rows judged right, or with judged clear any whole block
    static function automatic int sent(input int group, input bit judged);
      return judged ? mapper.rows[group] : mapper.blocks[group];
    endfunction

    static task automatic wait_rows(input logic [63:0] groups, input int count, input realtime deadline, input string what,
                                    input bit judged = 1'b1);
      int start [GROUPS_MAX];
      bit ready;
      logic [31:0] status;
      for (int g = 0; g < GROUPS_MAX; g++)
        start[g] = sent(g, judged);
      forever begin
        ready = 1'b1;
        for (int g = 0; g < GROUPS_MAX; g++)
          if (groups[g] && sent(g, judged) - start[g] < count)
            ready = 1'b0;
        if (ready)
          break;
        if ($realtime > deadline) begin
          for (int g = 0; g < GROUPS_MAX; g++)
            if (groups[g] && sent(g, judged) - start[g] < count) begin
              ring.ops::read(GROUP_STATUS + g, status);
              fail($sformatf("%s: group %0d sent %0d rows, expected %0d by %0.1f us (%0d blocks, %0d words in all, port judged %0d, GROUP_STATUS 0x%08h)",
                             what, g, sent(g, judged) - start[g], count, deadline / 1000.0, mapper.blocks[g], mapper.words,
                             mapper.enable, status));
            end
          break;
        end
        #(10_000.0);
      end
    endtask

    static function automatic logic [63:0] used_groups();
      logic [63:0] groups;
      groups = 64'd0;
      for (int g = 0; g < GROUPS_MAX; g++)
        if (group_n[g] > 0)
          groups[g] = 1'b1;
      return groups;
    endfunction

    // RESETS
    static task automatic check_reset_pins(input string when);
      if (egr_valid !== 1'b0 || egr_data !== 16'd0 || egr_tag !== 6'd0 || egr_par !== 1'b1 ||
          egr_clk !== 1'b0 || ring_dout !== 1'b0 || irq !== 1'b0)
        fail($sformatf("%s: pins during rst_n: egr_valid %b egr_data 0x%04h egr_tag %0d egr_par %b egr_clk %b ring_dout %b irq %b",
                       when, egr_valid, egr_data, egr_tag, egr_par, egr_clk, ring_dout, irq));
    endtask

    // rst_n low for length_ns, pins checked throughout
    static task automatic pulse_reset(input real length_ns, input string when);
      mapper.enable = 1'b0;
      rst_n = 1'b0;
      ring.ops::abort();
      #0.5;
      for (real t = 0.5; t < length_ns; t += 5.0) begin
        check_reset_pins(when);
        #5.0;
      end
      rst_n = 1'b1;
      cleared_at = $realtime;
      ring.ops::abort();
      mapper.flush();
    endtask

    static task automatic start_mapper_after_reset();
      @(posedge egr_clk);
      @(posedge egr_clk);
      mapper.last_rise = 0.0;
      mapper.enable = 1'b1;
    endtask

    // Reset at the start of a run; the design comes up from whatever state it had
    static task automatic power_up();
      tap.trst_n = 1'b0;
      rst_n = 1'b0;
      #60;
      tap.trst_n = 1'b1;
      #90;
      rst_n = 1'b1;
      cleared_at = $realtime;
      ring.ops::abort();
      ring.receive_enable = 1'b1;
      #200;
      start_mapper_after_reset();
      tap.check_edges = 1'b1;
    endtask

    // MEMBER STATUS
    static task automatic check_member(input int member, input bit aligned, input bit lom, input bit sqm, input bit oor,
                                       input string what);
      logic [31:0] status;
      string wrong;
      ring.ops::read(MEMBER_STATUS + member, status);
      wrong = "";
      if (status[31:28] != {aligned, lom, sqm, oor})
        wrong = $sformatf(" aligned/LOM/SQM/OOR %b, expected %b;", status[31:28], {aligned, lom, sqm, oor});
      if (status[31] && !status[29] && status[13:8] != plan_sequence[member][5:0])
        wrong = {wrong, $sformatf(" received SQ %0d, expected %0d;", status[13:8], plan_sequence[member])};
      if (status[31] && !mfi_expected(member, status[20:16]))
        wrong = {wrong, $sformatf(" received MFI %0d, expected %0d;", status[20:16],
                                  ((framer.base[member] + framer.round_now()) / vc_bytes(vt) / 32) % 32)};
      if (wrong != "")
        fail($sformatf("%s: member %0d MEMBER_STATUS 0x%08h:%s", what, member, status, wrong));
    endtask

    // The MFI of the far end's current 16 ms multiframe, or of the one before
    static function automatic bit mfi_expected(input int member, input logic [4:0] mfi);
      int now;
      now = ((framer.base[member] + framer.round_now()) / vc_bytes(vt) / 32) % 32;
      return mfi == now[4:0] || mfi == now[4:0] - 5'd1;
    endfunction

    static task automatic check_irq_status(input logic [6:0] care, input logic [6:0] value, input string what);
      logic [31:0] status;
      ring.ops::read(IRQ_STATUS, status);
      if ((status[6:0] & care) != (value & care))
        fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, status[6:0], value, care));
    endtask

    // THROUGHPUT
    static task automatic measure_throughput(input real window_ns);
      longint offered, delivered;
      int group, row;
      realtime start;
      string figure;
      start = $realtime;
      framer.open_window();
      mapper.start_measure();
      $display("FIGURE measure_start_ns %0.0f", start);
      #(window_ns);
      framer.close_window();
      $display("FIGURE measure_end_ns %0.0f", $realtime);
      #(950_000.0);
      offered = 0;
      delivered = 0;
      for (int m = 0; m < MEMBERS_MAX; m++)
        if (plan_group[m] >= 0) begin
          group = plan_group[m];
          for (int j = 0; j < framer.window_count[m]; j++) begin
            row = ((framer.window_first[m] + j) / 8) % lap_words(vt);
            offered++;
            if (mapper.delivered[group][row])
              delivered++;
          end
        end
      mapper.measuring = 1'b0;
      if (offered == 0)
        figure = "0";
      else if (delivered == offered)
        figure = "100";
      else
        figure = $sformatf("%0.3f", $floor(100000.0 * delivered / offered) / 1000.0);
      $display("FIGURE throughput_pct %s", figure);
      note($sformatf("payload bytes offered %0d, delivered in order %0d, in %0.0f us", offered, delivered, window_ns / 1000.0));
      if (offered == 0 || delivered != offered)
        fail($sformatf("throughput %s%%, expected 100%%", figure));
    endtask

    // TESTS

    `include "truckee_ddc_tests.svh"

  endclass

  initial begin
    real limit_ms;
    int unsigned seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    plan_seed(seed);
    rst_n = 1'b1;
    cleared_at = 0.0;
    hold_inputs = 1'b0;
    hold_tap = 1'b0;
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":    limit_ms = 16.0;
      "vt15":        limit_ms = 32.0;
      "zero_lag":    limit_ms = 24.0;
      "access":      limit_ms = 5.0;
      "mbist_exit":  limit_ms = 3.0;
      "passing_frames": limit_ms = 3.0;
      "justify_all": limit_ms = 14.0;
      "mfi_change":  limit_ms = 30.0;
      "mfi_change_vt15": limit_ms = 30.0;
      "justify_steady": limit_ms = 14.0;
      "bound_switch": limit_ms = 12.0;
      "justify_opposite": limit_ms = 22.0;
      "justify_opposite_vt15": limit_ms = 22.0;
      default:       limit_ms = 1.0;
    endcase
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    watchdog_ns = limit_ms * 1_000_000.0;

    // Start after a delay: writes from class tasks entered at time zero are lost in this simulator
    #0.1;
    case (test_name)
      "workload":    bench::test_workload();
      "vt15":        bench::test_vt15();
      "zero_lag":    bench::test_zero_lag();
      "access":      bench::test_access();
      "mbist_exit":  bench::test_mbist_exit();
      "passing_frames": bench::test_passing_frames();
      "justify_all": bench::test_justify_all();
      "mfi_change":  bench::test_mfi_change(1'b0);
      "mfi_change_vt15": bench::test_mfi_change(1'b1);
      "justify_steady": bench::test_justify_steady();
      "bound_switch": bench::test_bound_switch();
      "justify_opposite": bench::test_justify_opposite(1'b0);
      "justify_opposite_vt15": bench::test_justify_opposite(1'b1);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // WATCHDOG
  real watchdog_ns = 40_000_000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ns / 1.0e6));
    finish_bench();
  end

  task automatic finish_bench();
    mapper.report();
    note($sformatf("simulated %0.3f ms; ring frames %0d, longest turnaround %0.1f cycles, %0d past 32, shortest gap %0d cycles, %0d under 32",
                   $realtime / 1.0e6, ring.frames_returned, ring.longest_turnaround, ring.slow_frames, ring.shortest_gap,
                   ring.close_frames));
    if (ring.close_frames > 3)
      fail($sformatf("%0d ring frames returned less than 32 idle cycles after the previous one", ring.close_frames));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule

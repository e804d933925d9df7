`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_HALF = 4.854;
  localparam real TCK_HALF = 25.0;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST = 4'b1000;

  // PINS
  // ing_clk and ring_clk stay low, so their domains sit in reset and only the
  // clk tree costs simulation time while the BIST runs.
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ing_clk = 1'b0;
  reg  [7:0]  ing_data = 8'h00;
  reg         ing_dp = 1'b1;
  reg         ing_spe = 1'b0;
  reg         ing_v1 = 1'b0;
  reg         ing_v5 = 1'b0;
  reg         egr_ready = 1'b1;
  reg         ring_clk = 1'b0;
  reg         ring_din = 1'b0;
  reg         tck = 1'b0;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  reg         trst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;

  wire [15:0] egr_data;
  wire [5:0]  egr_tag;
  wire        egr_par;
  wire        egr_valid;
  wire        egr_clk;
  wire        ring_dout;
  wire        irq;
  wire        tdo;

  truckee_ddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_clk(ing_clk),
    .ing_data(ing_data),
    .ing_dp(ing_dp),
    .ing_spe(ing_spe),
    .ing_v1(ing_v1),
    .ing_v5(ing_v5),
    .egr_ready(egr_ready),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .egr_data(egr_data),
    .egr_tag(egr_tag),
    .egr_par(egr_par),
    .egr_valid(egr_valid),
    .egr_clk(egr_clk),
    .ring_dout(ring_dout),
    .irq(irq),
    .tdo(tdo)
  );

  always #(CLK_HALF) clk = ~clk;

  // Fault sites, written by the run script from the netlist
  `include "fault_sites.vh"

  // RESULTS
  integer errors = 0;
  integer checks = 0;

  task expect_field;
    input [8*24-1:0] name;
    input [3:0] seen;
    input [3:0] expected;
    begin
      checks = checks + 1;
      if (seen !== expected) begin
        errors = errors + 1;
        $display("MBIST MISS %0s is %0d, must be %0d (%0t)", name, seen, expected, $time);
      end
    end
  endtask

  // TAP DRIVER
  // tck runs only while the TAP is in use and rests low in Run-Test/Idle.
  // tdo is read just before the rising edge.
  reg         seen_tdo;

  task tap_cycle;
    input mode;
    input data;
    begin
      tms = mode;
      tdi = data;
      #(TCK_HALF);
      seen_tdo = tdo;
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
    end
  endtask

  task shift_ir;
    input [3:0] value;
    integer k;
    begin
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
      tap_cycle(1'b0, 1'b0);
      for (k = 0; k < 4; k = k + 1)
        tap_cycle(k == 3, value[k]);
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
    end
  endtask

  reg  [31:0] shifted_out;

  task shift_dr;
    input [31:0] value;
    input integer length;
    integer k;
    begin
      shifted_out = 32'd0;
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
      tap_cycle(1'b0, 1'b0);
      for (k = 0; k < length; k = k + 1) begin
        tap_cycle(k == length - 1, value[k]);
        shifted_out[k] = seen_tdo;
      end
      tap_cycle(1'b1, 1'b0);
      tap_cycle(1'b0, 1'b0);
    end
  endtask

  // BIST register: start, done, fail, fail_index[3:0], zero
  reg  [7:0]  status;

  task read_status;
    begin
      shift_dr(32'h01, 8);
      status = shifted_out[7:0];
    end
  endtask

  // RUN
  integer fault_memory;
  integer fault_value;
  integer expected_index;
  integer poll_us;
  integer timeout_us;
  integer polls;
  real    started_ns;

  initial begin
    if (!$value$plusargs("fault_memory=%d", fault_memory))
      fault_memory = -1;
    if (!$value$plusargs("fault_value=%d", fault_value))
      fault_value = 1;
    if (!$value$plusargs("expect_index=%d", expected_index))
      expected_index = fault_memory < 0 ? 0 : fault_memory;
    if (!$value$plusargs("poll_us=%d", poll_us))
      poll_us = 10;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 4000;

    if (fault_memory >= 0) begin
      inject_fault(fault_memory, fault_value);
      $display("MBIST fault: %0s read data bit %0d stuck at %0d", memory_name(fault_memory), `FAULT_BIT, fault_value);
    end

    // Resets
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0);

    // The context memory is cleared through its own port after reset
    #8000;

    // Start
    shift_ir(IR_MBIST);
    read_status;
    expect_field("done before start", status[1], 1'b0);
    expect_field("fail before start", status[2], 1'b0);
    started_ns = $realtime;

    // Poll done
    polls = 0;
    while (!status[1] && $realtime - started_ns < timeout_us * 1000.0) begin
      #(poll_us * 1000.0);
      read_status;
      polls = polls + 1;
      if (polls % 10 == 0) begin
        $display("poll %0d, %.0f us after start: status %b", polls, ($realtime - started_ns) / 1000.0, status);
        $fflush;
      end
    end
    checks = checks + 1;
    if (!status[1]) begin
      errors = errors + 1;
      $display("MBIST MISS done not seen within %0d us", timeout_us);
    end else begin
      $display("MBIST done seen after %0d polls, %.0f us after start", polls, ($realtime - started_ns) / 1000.0);
    end

    // Result
    read_status;
    $display("MBIST status %b: done %b, fail %b, fail_index %0d", status, status[1], status[2], status[6:3]);
    expect_field("start", status[0], 1'b1);
    expect_field("done", status[1], 1'b1);
    expect_field("fail", status[2], fault_memory >= 0);
    expect_field("fail_index", status[6:3], expected_index);
    expect_field("bit 7", status[7], 1'b0);

    // Leaving MBIST resets the clk domain, result included
    shift_ir(IR_IDCODE);
    shift_dr(32'd0, 32);
    checks = checks + 1;
    if (shifted_out !== 32'h1DDC0001) begin
      errors = errors + 1;
      $display("MBIST MISS IDCODE after MBIST is %h", shifted_out);
    end
    #1000;
    shift_ir(IR_MBIST);
    read_status;
    expect_field("done after exit reset", status[1], 1'b0);
    expect_field("fail after exit reset", status[2], 1'b0);

    if (errors == 0)
      $display("MBIST PASS %0d checks", checks);
    else
      $display("MBIST FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule

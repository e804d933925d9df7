`timescale 1ns/1ps

module truckee_ddc_bist_tb;

  import ddc_bench_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] LAST_MEMORY = 4'd12;  // transposer_hi
  localparam int LAST_READS = 5 * 256;          // read elements of March C- times its words
  localparam int PASSES = 5;

  // CLOCKS
  // ing_clk and ring_clk stay low: MBIST holds the core, and only clk and tck
  // matter to the status register.
  real  clk_period;
  logic clk;
  wire  tck;

  initial begin
    clk_period = 9.708;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    clk = 1'b0;
    #1.3;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // PINS
  logic        rst_n;
  wire         tap_tms, tap_tdi, tap_trst_n;
  wire         egr_clk, egr_par, egr_valid, ring_dout, irq, tdo;
  wire  [15:0] egr_data;
  wire  [5:0]  egr_tag;
  pullup (tdo);

  // tms and tdi reach the chip through a mux that is switched at run time.
  // Wired straight to the TAP driver, Verilator left the TAP's next-state
  // logic a tck edge behind the driver.
  bit          hold_tap;
  wire         tms = hold_tap ? 1'b1 : tap_tms;
  wire         tdi = hold_tap ? 1'b0 : tap_tdi;

  truckee_ddc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_clk   (1'b0),
    .ing_data  (8'h00),
    .ing_dp    (1'b1),
    .ing_spe   (1'b0),
    .ing_v1    (1'b0),
    .ing_v5    (1'b0),
    .egr_clk   (egr_clk),
    .egr_data  (egr_data),
    .egr_tag   (egr_tag),
    .egr_par   (egr_par),
    .egr_valid (egr_valid),
    .egr_ready (1'b1),
    .ring_clk  (1'b0),
    .ring_din  (1'b0),
    .ring_dout (ring_dout),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (tap_trst_n),
    .tdo       (tdo),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  ddc_tap_driver tap (
    .tck    (tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .trst_n (tap_trst_n),
    .tdo    (tdo)
  );

  // READ FAULT ON THE LAST MEMORY
  // The macro takes a BIST read at edge P, at the end of the cycle in which the
  // wrapper sees it, and the wrapper registers its data at P+1, so the data
  // sits in b_dout between edges P+1 and P+2. Only the last March read of the
  // last memory is spoiled, and edge P+2 is kept for the sweep. Requests are
  // counted on the falling edge, clear of the registers' own edge.
  bit      fault_armed;
  int      last_reads;
  realtime spoiled_edge;

  initial begin
    fault_armed = 1'b0;
    last_reads = 0;
    spoiled_edge = 0.0;
  end

  always @(negedge clk)
    if (fault_armed && dut.u_core.u_transposer_hi_ram.bist_en && dut.u_core.u_transposer_hi_ram.b_bist_men) begin
      last_reads++;
      if (last_reads == LAST_READS)
        spoil_read();
    end

  task automatic spoil_read();
    @(posedge clk);
    @(posedge clk);
    #1.0;
    force dut.u_core.u_transposer_hi_ram.b_dout = 32'hFFFF_FFFF;
    #(clk_period - 2.0);
    release dut.u_core.u_transposer_hi_ram.b_dout;
    @(posedge clk);
    spoiled_edge = $realtime;
  endtask

  // BIST REGISTER
  // Capture-DR loads the status as the synchronizers held it at the first tck
  // rise of Select-DR, which comes 75 ns after a scan is called with tck stopped.
  localparam real SAMPLE_NS = 75.0;

  function automatic string status_text(input logic [7:0] status);
    return $sformatf("0x%02h (done %b fail %b index %0d)", status, status[1], status[2], status[6:3]);
  endfunction

  task automatic read_status(output logic [7:0] status);
    logic [127:0] out;
    tap.ops::scan_dr(128'h00, 8, out);
    status = out[7:0];
    #200;
  endtask

  // Start on a fixed phase of clk, so that every pass reaches its last read at
  // the same distance from the start
  task automatic start_bist(output realtime started);
    logic [127:0] out;
    tap.ops::scan_dr(128'h00, 8, out);
    #200;
    @(posedge clk);
    #3.0;
    started = $realtime;
    last_reads = 0;
    spoiled_edge = 0.0;
    fault_armed = 1'b1;
    tap.ops::scan_dr(128'h01, 8, out);
    #200;
  endtask

  task automatic judge(input logic [7:0] seen, input logic [7:0] final_status, input string when);
    if (seen[1] && seen[6:2] != final_status[6:2])
      fail($sformatf("%s: status %s with done set, but %s later", when, status_text(seen), status_text(final_status)));
  endtask

  task automatic test_mbist_status();
    logic [3:0] captured;
    logic [127:0] out;
    logic [7:0] seen, final_status;
    realtime started, distance, sample_at;
    int lead_seen;
    hold_tap = 1'b1;
    tap.trst_n = 1'b0;
    rst_n = 1'b0;
    #60;
    hold_tap = 1'b0;
    tap.trst_n = 1'b1;
    #90;
    rst_n = 1'b1;
    #500;
    tap.check_edges = 1'b1;
    tap.ops::idle(1);
    tap.ops::scan_ir(IR_MBIST, captured);
    #500;

    // First pass: poll until done and time the spoiled read
    start_bist(started);
    seen = 8'h00;
    for (int poll = 0; poll < 40 && !seen[1]; poll++) begin
      #100_000;
      read_status(seen);
    end
    check(seen[1], "BIST not done within 4 ms");
    check(spoiled_edge > 0.0, $sformatf("the last read of memory %0d never came (%0d reads)", LAST_MEMORY, last_reads));
    #2000;
    read_status(final_status);
    check(final_status[7:1] == {1'b0, LAST_MEMORY, 2'b11},
          $sformatf("status %s after the spoiled last read, expected done, fail, index %0d", status_text(final_status), LAST_MEMORY));
    judge(seen, final_status, "first poll with done");
    distance = spoiled_edge - started;
    note($sformatf("spoiled read data left the wrapper %0.3f us after start, done seen at %0.1f us",
                   distance / 1000.0, ($realtime - started) / 1000.0));

    // Later passes: one capture in each clk cycle from one before that edge to
    // three after it
    lead_seen = 0;
    for (int pass = 1; pass < PASSES; pass++) begin
      start_bist(started);
      sample_at = started + distance + (pass - 1.5) * clk_period;
      #(sample_at - SAMPLE_NS - $realtime);
      tap.ops::scan_dr(128'h00, 8, out);
      seen = out[7:0];
      check(spoiled_edge - started - distance < 0.01 && started + distance - spoiled_edge < 0.01,
            $sformatf("pass %0d: spoiled read %0.3f ns from start, %0.3f ns in the first pass", pass, spoiled_edge - started, distance));
      #2000;
      read_status(final_status);
      note($sformatf("pass %0d: sampled %0.1f clk cycles after the spoiled read: %s, later %s",
                     pass, pass - 1.5, status_text(seen), status_text(final_status)));
      check(final_status[7:1] == {1'b0, LAST_MEMORY, 2'b11}, $sformatf("pass %0d: final status %s", pass, status_text(final_status)));
      judge(seen, final_status, $sformatf("pass %0d", pass));
      if (pass == 1)
        check(seen[2:1] == 2'b00, $sformatf("status %s before the spoiled read was compared", status_text(seen)));
      if (!seen[1] && seen[6:2] == final_status[6:2])
        lead_seen++;
    end

    // done follows the last compare by a clk cycle, so one capture must see the failure without done
    check(lead_seen > 0, "no capture saw fail and index 12 before done: done rises on the edge of the last compare");
    fault_armed = 1'b0;
    tap.ops::scan_ir(IR_IDCODE, captured);
  endtask

  // RUN
  string test_name;

  initial begin
    rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mbist_status";
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    #0.1;
    case (test_name)
      "mbist_status": test_mbist_status();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  initial begin
    #7_000_000;
    fail($sformatf("watchdog: test %s still running after 7 ms", test_name));
    finish_bench();
  end

  task automatic finish_bench();
    note($sformatf("simulated %0.3f ms", $realtime / 1.0e6));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule

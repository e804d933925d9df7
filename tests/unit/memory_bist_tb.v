// Unit testbench for memory_bist: a clean run, a stuck bit in each memory, and a failure on the very last read.
`timescale 1ns/1ps
module memory_bist_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          start = 1'b0;
  wire         done;
  wire         fail;
  wire [3:0]   fail_index;
  wire [12:0]  bist_en;
  wire         bist_men;
  wire         bist_write;
  wire         bist_read;
  wire [9:0]   bist_addr;
  wire         bist_data;

  always #4.854 clk = ~clk;

  // MEMORY MODELS
  // Every word holds one background bit, so each memory is a bit per address.
  // A word is read on the edge that ends the port cycle and reaches the
  // wrapper's output register on the next edge, as through the wrappers.
  reg          store [0:12][0:1023];
  reg  [63:0]  macro_out [0:12];
  reg  [63:0]  dout [0:12];

  integer      fault_memory = -1;   // stuck-at-1 bit in one word
  integer      fault_address = 0;
  integer      fault_bit = 0;
  integer      last_read_memory = -1;
  integer      reads = 0;
  integer      last_read_number = -1;
  integer      m;
  integer      a;

  always @(posedge clk) begin
    for (m = 0; m < 13; m = m + 1) begin
      dout[m] <= macro_out[m];
      if (bist_en[m] && bist_men && bist_write) begin
        store[m][bist_addr] <= bist_data;
      end
      if (bist_en[m] && bist_men && bist_read) begin
        macro_out[m] <= {64{store[m][bist_addr]}};
        if (m == fault_memory && bist_addr == fault_address) begin
          macro_out[m][fault_bit] <= 1'b1;
        end
        if (m == last_read_memory && reads == last_read_number) begin
          macro_out[m][7] <= ~store[m][bist_addr];
        end
        reads = reads + 1;
      end
    end
  end

  memory_bist dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .fail_index(fail_index),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .context_dout(dout[0]),
    .staging_lo_dout(dout[1][31:0]),
    .staging_hi_dout(dout[2][31:0]),
    .bank_dout({dout[10], dout[9], dout[8], dout[7], dout[6], dout[5], dout[4], dout[3]}),
    .transposer_lo_dout(dout[11][31:0]),
    .transposer_hi_dout(dout[12][31:0])
  );

  integer passed = 0;
  integer failed = 0;

  task check;
    input        condition;
    input [8*64-1:0] label;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", label, $time);
      end
    end
  endtask

  // RESULT MONITOR
  // done must never rise on the edge that changes fail or fail_index. The
  // clear at start changes all three together.
  reg          done_q = 1'b0;
  reg          fail_q = 1'b0;
  reg  [3:0]   index_q = 4'd0;
  integer      cycle = 0;
  integer      last_result_cycle = -1;
  integer      done_cycle = -1;
  integer      last_read_cycle = -1;
  integer      same_edge = 0;

  always @(posedge clk) begin
    #1;
    cycle = cycle + 1;
    if (bist_read) begin
      last_read_cycle = cycle;
    end
    if (fail != fail_q || fail_index != index_q) begin
      last_result_cycle = cycle;
    end
    if (done && !done_q) begin
      done_cycle = cycle;
      if (fail != fail_q || fail_index != index_q) begin
        same_edge = same_edge + 1;
      end
    end
    done_q = done;
    fail_q = fail;
    index_q = fail_index;
  end

  task run;
    input [8*64-1:0] label;
    begin
      same_edge = 0;
      done_cycle = -1;
      last_result_cycle = -1;
      reads = 0;
      for (m = 0; m < 13; m = m + 1) begin
        for (a = 0; a < 1024; a = a + 1) begin
          store[m][a] = 1'bx;
        end
      end
      @(negedge clk);
      start = 1'b1;
      repeat (2) @(negedge clk);
      check(!done && !fail && fail_index == 4'd0, "results cleared at start");
      wait (done);
      repeat (4) @(negedge clk);
      start = 1'b0;
      check(same_edge == 0, "done never rises with fail or fail_index");
      check(done_cycle == last_read_cycle + 5, "done five cycles after the last read port cycle");
      if (done_cycle != last_read_cycle + 5) begin
        $display("  %0s: done in cycle %0d, last read in %0d", label, done_cycle, last_read_cycle);
      end
    end
  endtask

  // SEQUENCE
  integer      k;
  integer      total_reads;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run("clean");
    check(!fail && fail_index == 4'd0, "clean run passes");
    total_reads = reads;
    check(total_reads == 51200, "March C- reads of all thirteen memories");

    for (k = 0; k < 13; k = k + 1) begin
      fault_memory = k;
      fault_address = 3 + 17 * k;
      fault_bit = (k * 5) % 32;
      run("stuck bit");
      check(fail && fail_index == k[3:0], "stuck bit found in its memory");
      if (!fail || fail_index != k[3:0]) begin
        $display("  memory %0d: fail %b index %0d", k, fail, fail_index);
      end
    end
    fault_memory = -1;

    // Only the last read of transposer_hi is wrong.
    last_read_memory = 12;
    last_read_number = total_reads - 1;
    run("last read");
    check(fail && fail_index == 4'd12, "last read of the last memory fails");
    check(done_cycle == last_result_cycle + 1, "done one cycle after the last result");
    last_read_memory = -1;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

// Unit testbench for register_ring: forwarding by hop count, reads, writes, busy, the forwarding deadline and a clk-side reset mid-access.
`timescale 1ns/1ps
module register_ring_tb;

  reg         ring_clk = 1'b0;
  reg         clk = 1'b0;
  reg         rst_pad_n = 1'b0;
  wire        ring_rst_n;
  reg         rst_n = 1'b0;
  wire        handshake_rst_n;
  reg         ring_din = 1'b0;
  wire        ring_dout;
  wire        reg_req;
  wire        reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  reg         reg_ack = 1'b0;
  reg  [1:0]  reg_result = 2'b00;
  reg  [31:0] reg_rdata = 32'd0;

  always #20 ring_clk = ~ring_clk;
  always #4.854 clk = ~clk;

  reset_synchronizer u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(rst_pad_n),
    .test_mode(1'b0),
    .rst_sync_n(ring_rst_n)
  );

  // The chip releases the ring half of the handshake from the clk domain reset.
  reset_synchronizer u_handshake_reset_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(handshake_rst_n)
  );

  register_ring dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .handshake_rst_n(handshake_rst_n),
    .line_rst_n(rst_pad_n),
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

  integer passed = 0;
  integer failed = 0;

  task check;
    input        condition;
    input [8*48-1:0] label;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", label, $time);
      end
    end
  endtask

  // REGISTER FILE MODEL
  reg  [31:0] store [0:15];
  integer     delay_cycles = 3;
  reg  [1:0]  answer = 2'b01;
  integer     requests = 0;
  integer     k;

  initial begin
    for (k = 0; k < 16; k = k + 1) begin
      store[k] = 32'd0;
    end
  end

  integer     countdown = -1;
  reg         pending_write;
  reg  [15:0] pending_addr;
  reg  [31:0] pending_data;

  // Like the register file, the model clears its access and result in reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown = -1;
      reg_ack <= 1'b0;
      reg_result <= 2'b00;
      reg_rdata <= 32'd0;
    end else begin
    reg_ack <= 1'b0;
    if (reg_req) begin
      requests = requests + 1;
      pending_write = reg_write;
      pending_addr = reg_addr;
      pending_data = reg_wdata;
      countdown = delay_cycles;
    end else if (countdown > 0) begin
      countdown = countdown - 1;
    end else if (countdown == 0) begin
      countdown = -1;
      reg_result <= answer;
      if (answer == 2'b01) begin
        if (pending_write) begin
          store[pending_addr[3:0]] = pending_data;
        end else begin
          reg_rdata <= store[pending_addr[3:0]];
        end
      end
      reg_ack <= 1'b1;
    end
    end
  end

  // RING DRIVER AND MONITOR
  integer     cycle = 0;
  integer     last_in_cycle = 0;
  integer     first_out_cycle = 0;
  integer     last_out_cycle = -1000;
  integer     out_gap = 1000;
  reg  [63:0] received;
  reg         got = 1'b0;
  integer     bits = 0;
  reg         collecting = 1'b0;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    #1;
    if (!collecting && ring_dout) begin
      collecting = 1'b1;
      first_out_cycle = cycle;
      out_gap = cycle - last_out_cycle - 1;
      received = 64'd1;
      bits = 1;
    end else if (collecting) begin
      received = {received[62:0], ring_dout};
      bits = bits + 1;
      if (bits == 64) begin
        collecting = 1'b0;
        last_out_cycle = cycle;
        got = 1'b1;
      end
    end
  end

  task send;
    input [63:0] frame;
    integer      n;
    begin
      for (n = 63; n >= 0; n = n - 1) begin
        @(negedge ring_clk);
        ring_din = frame[n];
      end
      @(posedge ring_clk);
      last_in_cycle = cycle;
      @(negedge ring_clk);
      ring_din = 1'b0;
    end
  endtask

  task idle;
    input integer count;
    integer       n;
    begin
      for (n = 0; n < count; n = n + 1) begin
        @(negedge ring_clk);
      end
    end
  endtask

  task expect_frame;
    input [63:0] frame;
    input [8*48-1:0] label;
    integer      n;
    begin
      n = 0;
      while (!got && n < 200) begin
        @(posedge ring_clk);
        n = n + 1;
      end
      #2;
      check(got && received == frame, label);
      check(got && first_out_cycle - last_in_cycle <= 32, "forwarded within 32 cycles");
      check(got && out_gap >= 32, "32 idle cycles between frames sent");
      if (got && out_gap < 32) begin
        $display("  %0d idle cycles", out_gap);
      end
      if (got && received != frame) begin
        $display("  got %h expected %h", received, frame);
      end
      got = 1'b0;
    end
  endtask

  function [63:0] make_frame;
    input [3:0]  hop;
    input [1:0]  operation;
    input [15:0] address;
    input [31:0] data;
    input [1:0]  status;
    begin
      make_frame = {1'b1, hop, operation, 7'd0, address, data, status};
    end
  endfunction

  // A frame that meets the reset is answered done with its data or busy, never with a cleared result.
  task expect_reset_answer;
    input integer phase;
    reg   [63:0]  done_frame;
    reg   [63:0]  busy_frame;
    integer       n;
    begin
      done_frame = make_frame(4'd0, 2'b01, 16'h0005, 32'hcafef00d, 2'b01);
      busy_frame = make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b10);
      n = 0;
      while (!got && n < 200) begin
        @(posedge ring_clk);
        n = n + 1;
      end
      #2;
      check(got && (received == done_frame || received == busy_frame), "done or busy across the reset");
      if (got && received != done_frame && received != busy_frame) begin
        $display("  phase %0d: got %h", phase, received);
      end
      got = 1'b0;
    end
  endtask

  // SEQUENCE
  integer requests_seen;
  integer reset_phase;

  initial begin
    // A frame in the first ring_clk cycle after rst_n rises
    @(negedge ring_clk);
    ring_din = 1'b1;
    repeat (3) @(negedge ring_clk);
    check(ring_dout == 1'b0, "ring_din ignored in reset");
    ring_din = 1'b0;
    repeat (8) @(negedge ring_clk);
    @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    rst_pad_n = 1'b1;
    send(make_frame(4'd2, 2'b01, 16'h0009, 32'h00000009, 2'b00));
    expect_frame(make_frame(4'd1, 2'b01, 16'h0009, 32'h00000009, 2'b00), "frame at once after reset");
    idle(40);

    // Hop count above zero: count lowered, nothing executed
    requests_seen = requests;
    send(make_frame(4'd3, 2'b10, 16'h0005, 32'hdeadbeef, 2'b00));
    expect_frame(make_frame(4'd2, 2'b10, 16'h0005, 32'hdeadbeef, 2'b00), "hop 3 forwarded as hop 2");
    check(requests == requests_seen && store[5] == 32'd0, "hop 3 not executed");
    idle(40);

    // Status already set: unchanged
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h12345678, 2'b11));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'h12345678, 2'b11), "executed frame passed unchanged");
    check(requests == requests_seen, "executed frame not executed again");
    idle(40);

    // Write, then read back
    send(make_frame(4'd0, 2'b10, 16'h0005, 32'hcafef00d, 2'b00));
    expect_frame(make_frame(4'd0, 2'b10, 16'h0005, 32'hcafef00d, 2'b01), "write done");
    check(store[5] == 32'hcafef00d, "write reached the register file");
    idle(32);
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'hcafef00d, 2'b01), "read fills data");
    idle(32);

    // Busy answer from the register file
    answer = 2'b10;
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h0badf00d, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'h0badf00d, 2'b10), "busy answer keeps data");
    answer = 2'b01;
    idle(32);

    // No operation at hop zero
    requests_seen = requests;
    send(make_frame(4'd0, 2'b00, 16'h0005, 32'h11111111, 2'b00));
    expect_frame(make_frame(4'd0, 2'b00, 16'h0005, 32'h11111111, 2'b01), "no operation answered done");
    check(requests == requests_seen, "no operation makes no access");
    idle(32);

    // Frames 32 idle cycles apart, one held while the next arrives
    send(make_frame(4'd1, 2'b01, 16'h0001, 32'h00000001, 2'b00));
    idle(31);
    send(make_frame(4'd0, 2'b10, 16'h0002, 32'h00000002, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0001, 32'h00000001, 2'b00), "first of two close frames");
    expect_frame(make_frame(4'd0, 2'b10, 16'h0002, 32'h00000002, 2'b01), "second of two close frames");
    check(store[2] == 32'h00000002, "second close frame executed");
    idle(32);

    // Output gap after an executed frame followed by a forwarded one
    send(make_frame(4'd0, 2'b01, 16'h0002, 32'h00000000, 2'b00));
    idle(31);
    send(make_frame(4'd2, 2'b01, 16'h0002, 32'h00000000, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0002, 32'h00000002, 2'b01), "executed frame before a forwarded one");
    expect_frame(make_frame(4'd1, 2'b01, 16'h0002, 32'h00000000, 2'b00), "forwarded frame after an executed one");
    idle(32);

    // Slow register file: answered busy at the deadline
    delay_cycles = 2000;
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b10), "deadline answers busy");
    idle(32);
    requests_seen = requests;
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b10), "busy while the late access is open");
    check(requests == requests_seen, "no second request while one is open");
    delay_cycles = 3;
    repeat (2000) @(posedge clk);
    idle(8);
    send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
    expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'hcafef00d, 2'b01), "normal after the late acknowledge");
    idle(32);

    // A 16-cycle clk-side reset, as on leaving MBIST, in each clk cycle of an
    // access from the request to past the ring's view of the acknowledge
    for (reset_phase = 0; reset_phase < 24; reset_phase = reset_phase + 1) begin
      requests_seen = requests;
      fork
        send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
        begin
          wait (reg_req);
          repeat (reset_phase) @(posedge clk);
          #1;
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
      join
      expect_reset_answer(reset_phase);
      check(requests - requests_seen <= 1, "at most one request per frame across the reset");
      if (requests - requests_seen > 1) begin
        $display("  phase %0d: %0d requests", reset_phase, requests - requests_seen);
      end
      idle(40);
      send(make_frame(4'd0, 2'b01, 16'h0005, 32'h00000000, 2'b00));
      expect_frame(make_frame(4'd0, 2'b01, 16'h0005, 32'hcafef00d, 2'b01), "normal access after the reset");
      idle(32);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

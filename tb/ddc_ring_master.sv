`timescale 1ns/1ps

module ddc_ring_master (
  input  logic ring_clk,
  output logic ring_din,
  input  logic ring_dout
);

  import ddc_bench_pkg::*;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] DONE = 2'b01;
  localparam logic [1:0] BUSY = 2'b10;
  localparam logic [1:0] REFUSED = 2'b11;
  localparam logic [1:0] LOST = 2'b00;

  // TRANSMIT QUEUE
  logic [63:0] transmit_frames [$];
  int          transmit_ids [$];

  // OUTSTANDING FRAMES, OLDEST FIRST
  logic [63:0] pending_frames [$];
  int          pending_ids [$];
  realtime     pending_ends [$];

  // RESULTS BY IDENTIFIER
  logic [63:0] answers [int];
  bit          answered [int];

  event    kick;
  int      next_id;
  int      idle_cycles;
  bit      sending;
  bit      receive_enable;
  int      receive_count;
  logic [63:0] receive_shift;
  realtime receive_start;
  realtime last_bit_time;
  int      frames_returned;
  int      frames_sent;
  int      slow_frames;
  real     longest_turnaround;
  longint  receive_edges;
  longint  receive_last_end;          // edge of the last bit of the previous frame, -1 if none
  int      shortest_gap;
  int      close_frames;

  initial begin
    ring_din = 1'b0;
    next_id = 0;
    idle_cycles = 0;
    sending = 1'b0;
    receive_enable = 1'b0;
    receive_count = 0;
    receive_shift = 64'd0;
    frames_returned = 0;
    frames_sent = 0;
    slow_frames = 0;
    longest_turnaround = 0.0;
    receive_edges = 0;
    receive_last_end = -1;
    shortest_gap = 1000;
    close_frames = 0;
  end

  class ops;

    static function automatic logic [63:0] make_frame(input logic [1:0] op, input logic [15:0] address,
                                                      input logic [31:0] data, input logic [3:0] hop,
                                                      input logic [1:0] status);
      return {1'b1, hop, op, 7'd0, address, data, status};
    endfunction

    // Queue a frame and return its identifier
    static function automatic int post(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                       input logic [3:0] hop = 4'd0, input logic [1:0] status = 2'b00);
      int id;
      id = next_id;
      next_id++;
      transmit_frames.push_back(make_frame(op, address, data, hop, status));
      transmit_ids.push_back(id);
      answered[id] = 1'b0;
      ->kick;
      return id;
    endfunction

    // Wait for a frame to come back; a frame dropped by a reset comes back LOST
    static task automatic collect(input int id, output logic [1:0] status, output logic [31:0] data);
      int guard, limit;
      guard = 0;
      limit = 400 + 100 * (transmit_frames.size() + pending_frames.size());
      while (!answered[id]) begin
        @(negedge ring_clk);
        guard++;
        if (guard > limit) begin
          fail($sformatf("ring frame %0d never returned", id));
          answered[id] = 1'b1;
          answers[id] = 64'd0;
        end
      end
      status = answers[id][1:0];
      data = answers[id][33:2];
      answered.delete(id);
      answers.delete(id);
    endtask

    static task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                 output logic [1:0] status, output logic [31:0] read_data);
      int id;
      id = post(op, address, data);
      collect(id, status, read_data);
    endtask

    // Retry while busy, expect done
    static task automatic write(input logic [15:0] address, input logic [31:0] data);
      logic [1:0] status;
      logic [31:0] unused;
      for (int attempt = 0; attempt < 200; attempt++) begin
        access(OP_WRITE, address, data, status, unused);
        if (status != BUSY)
          break;
      end
      if (status != DONE)
        fail($sformatf("ring write 0x%04h <= 0x%08h: status %b, expected done", address, data, status));
    endtask

    static task automatic read(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] status;
      for (int attempt = 0; attempt < 200; attempt++) begin
        access(OP_READ, address, 32'd0, status, data);
        if (status != BUSY)
          break;
      end
      if (status != DONE)
        fail($sformatf("ring read 0x%04h: status %b, expected done", address, status));
    endtask

    static task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                      input string what);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, address, data, value, mask));
    endtask

    // Wait until every queued frame has come back
    static task automatic drain();
      while (transmit_frames.size() != 0 || pending_frames.size() != 0 || sending)
        @(negedge ring_clk);
    endtask

    // Forget frames that a reset of the chip has cut, and allow a frame at once
    static task automatic abort();
      while (pending_ids.size() != 0) begin
        answers[pending_ids[0]] = {62'd0, LOST};
        answered[pending_ids[0]] = 1'b1;
        void'(pending_ids.pop_front());
        void'(pending_frames.pop_front());
        void'(pending_ends.pop_front());
      end
      receive_count = 0;
      receive_last_end = -1;
      idle_cycles = 32;
    endtask

  endclass

  // SENDER
  always @(posedge ring_clk)
    if (!sending && idle_cycles < 1000)
      idle_cycles++;

  initial begin : sender
    logic [63:0] frame;
    forever begin
      while (transmit_frames.size() == 0 || idle_cycles < 32)
        if (transmit_frames.size() == 0)
          @(kick);
        else
          @(posedge ring_clk or kick);
      frame = transmit_frames.pop_front();
      sending = 1'b1;
      pending_frames.push_back(frame);
      pending_ids.push_back(transmit_ids.pop_front());
      pending_ends.push_back(0.0);
      // The start bit leaves 2 ns after an edge like every other bit, because
      // a wake-up from kick can fall on an edge and be sampled twice.
      @(posedge ring_clk);
      #2;
      ring_din = frame[63];
      for (int i = 62; i >= 0; i--) begin
        @(posedge ring_clk);
        #2;
        ring_din = frame[i];
      end
      @(posedge ring_clk);
      last_bit_time = $realtime;
      frames_sent++;
      if (pending_ends.size() != 0)
        pending_ends[pending_ends.size() - 1] = $realtime;
      #2;
      ring_din = 1'b0;
      idle_cycles = 0;
      sending = 1'b0;
    end
  end

  // RECEIVER
  // The next device on the ring takes this chip's output under the same rule
  // as its input, so every gap between returned frames is checked.
  always @(negedge ring_clk) begin
    receive_edges++;
    if (!receive_enable) begin
      receive_count = 0;
      receive_last_end = -1;
    end else if (receive_count == 0) begin
      if (ring_dout === 1'b1) begin
        receive_shift = 64'd1;
        receive_count = 1;
        receive_start = $realtime;
        if (receive_last_end >= 0)
          gap_seen(receive_edges - receive_last_end - 1);
      end
    end else begin
      receive_shift = {receive_shift[62:0], ring_dout === 1'b1};
      receive_count++;
      if (receive_count == 64) begin
        returned(receive_shift);
        receive_count = 0;
        receive_last_end = receive_edges;
      end
    end
  end

  task automatic gap_seen(input longint gap);
    if (gap < shortest_gap)
      shortest_gap = gap;
    if (gap < 32) begin
      if (close_frames < 3)
        fail($sformatf("ring frame returned %0d idle cycles after the previous one (at least 32)", gap));
      close_frames++;
    end
  endtask

  task automatic returned(input logic [63:0] frame);
    logic [63:0] sent;
    real turnaround;
    int id;
    frames_returned++;
    if (pending_frames.size() == 0) begin
      fail($sformatf("ring frame 0x%016h arrived with none outstanding", frame));
      return;
    end
    sent = pending_frames.pop_front();
    id = pending_ids.pop_front();
    turnaround = (receive_start - pending_ends.pop_front()) / 40.0;
    if (turnaround > longest_turnaround)
      longest_turnaround = turnaround;
    if (turnaround > 33.0) begin
      if (slow_frames == 0)
        fail($sformatf("ring frame 0x%016h forwarded %0.1f cycles after its last bit (at most 32)", sent, turnaround));
      slow_frames++;
    end
    if (sent[62:59] != 4'd0) begin
      if (frame != {sent[63], sent[62:59] - 4'd1, sent[58:0]})
        fail($sformatf("ring frame 0x%016h with a hop count came back as 0x%016h", sent, frame));
    end else if (sent[1:0] != 2'b00) begin
      if (frame != sent)
        fail($sformatf("ring frame 0x%016h with a status came back changed as 0x%016h", sent, frame));
    end else begin
      if (frame[62:34] != sent[62:34])
        fail($sformatf("ring frame 0x%016h came back with its header changed: 0x%016h", sent, frame));
      if ((sent[58:57] == OP_READ || sent[58:57] == OP_WRITE) && frame[1:0] == 2'b00)
        fail($sformatf("ring frame 0x%016h came back not executed", sent));
    end
    answers[id] = frame;
    answered[id] = 1'b1;
  endtask

endmodule

// Serial register ring: receives, executes and forwards 64-bit frames, with a handshake into clk.
module register_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        handshake_rst_n, // ring_clk, also asserted with the clk domain reset
  input  wire        line_rst_n,      // rst_n from its pad, not synchronized
  input  wire        ring_din,
  output reg         ring_dout,
  input  wire        clk,
  input  wire        rst_n,
  output reg         reg_req,         // pulse in clk
  output reg         reg_write,       // held while the request is open
  output reg  [15:0] reg_addr,
  output reg  [31:0] reg_wdata,
  input  wire        reg_ack,         // pulse in clk
  input  wire [1:0]  reg_result,      // held by the register file until its next request
  input  wire [31:0] reg_rdata
);

  localparam [1:0] STATUS_NONE = 2'b00;
  localparam [1:0] STATUS_DONE = 2'b01;
  localparam [1:0] STATUS_BUSY = 2'b10;

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_DECIDE = 3'd1;
  localparam [2:0] STATE_WAIT   = 3'd2;
  localparam [2:0] STATE_HOLD   = 3'd3;
  localparam [2:0] STATE_SEND   = 3'd4;

  // A frame must leave within 32 cycles of its last bit. An access still open
  // at this count is answered busy, and its request is withdrawn once the
  // late acknowledge arrives. Every frame leaves at this count, answered or
  // forwarded, so that frames leave as far apart as they came.
  localparam [5:0] DEADLINE = 6'd24;

  // INPUT LINE
  // A frame may start from the second ring_clk edge after rst_n rises, while
  // the ring domain is still held by its reset synchronizer. The input line is
  // cleared by rst_n itself and is three stages long, so the receiver, once
  // released, still sees that first bit, and never a bit from before the
  // release. A start bit at the first edge can fall within the line's reset
  // recovery time and be lost.
  reg  [2:0]  din_line;
  wire        din_q = din_line[2];

  always @(posedge ring_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      din_line <= 3'b000;
    end else begin
      din_line <= {din_line[1:0], ring_din};
    end
  end

  // RECEIVE
  reg         receiving;
  reg  [5:0]  rx_count;
  reg  [62:0] rx_shift;
  wire        frame_done = receiving && (rx_count == 6'd63);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      rx_count <= 6'd0;
    end else begin
      if (receiving) begin
        rx_count <= rx_count + 6'd1;
        if (rx_count == 6'd63) begin
          receiving <= 1'b0;
        end
      end else if (din_q) begin
        receiving <= 1'b1;
        rx_count <= 6'd1;
      end
    end
  end

  always @(posedge ring_clk) begin
    rx_shift <= {rx_shift[61:0], din_q};
  end

  // FRAME HANDLING
  reg  [2:0]  state;
  reg  [5:0]  count;
  reg  [63:0] frame;
  reg         req;
  wire        ack_synced;
  wire        req_synced;
  reg         pending;
  reg         ack;
  wire [3:0]  hop = frame[62:59];
  wire [1:0]  operation = frame[58:57];
  wire [1:0]  status = frame[1:0];
  wire        access = (operation == 2'b01) || (operation == 2'b10);
  wire        execute = (status == STATUS_NONE) && (hop == 4'd0) && access;
  wire        start_access = (state == STATE_DECIDE) && execute && !req && !ack_synced;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
      count <= 6'd0;
      ring_dout <= 1'b0;
    end else if (frame_done) begin
      state <= STATE_DECIDE;
      count <= 6'd0;
      ring_dout <= 1'b0;
    end else begin
      case (state)
        STATE_DECIDE: begin
          count <= count + 6'd1;
          if (start_access) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_HOLD;
          end
        end
        STATE_WAIT: begin
          count <= count + 6'd1;
          if (count == DEADLINE) begin
            state <= STATE_SEND;
            count <= 6'd0;
          end else if (ack_synced) begin
            state <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          count <= count + 6'd1;
          if (count == DEADLINE) begin
            state <= STATE_SEND;
            count <= 6'd0;
          end
        end
        STATE_SEND: begin
          count <= count + 6'd1;
          ring_dout <= frame[63];
          if (count == 6'd63) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          ring_dout <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (frame_done) begin
      frame <= {rx_shift, din_q};
    end else begin
      case (state)
        STATE_DECIDE: begin
          if (status == STATUS_NONE) begin
            if (hop != 4'd0) begin
              frame[62:59] <= hop - 4'd1;
            end else if (!access) begin
              frame[1:0] <= STATUS_DONE;
            end else if (req || ack_synced) begin
              frame[1:0] <= STATUS_BUSY;
            end
          end
        end
        STATE_WAIT: begin
          if (ack_synced) begin
            frame[1:0] <= reg_result;
            if (!reg_write && reg_result == STATUS_DONE) begin
              frame[33:2] <= reg_rdata;
            end
          end else if (count == DEADLINE) begin
            frame[1:0] <= STATUS_BUSY;
          end
        end
        STATE_SEND: begin
          frame <= {frame[62:0], 1'b0};
        end
        default: ;
      endcase
    end
  end

  // REQUEST
  // The address, data and direction stay still from the request until the
  // acknowledge has come back, so the clk side reads them directly.
  // req and u_ack_sync are cleared by handshake_rst_n, which follows every
  // reset of the clk side, including the one on leaving MBIST. An access still
  // open then runs out to the deadline and is answered busy, so it is never
  // answered from a cleared reg_result or requested a second time.
  always @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req <= 1'b0;
    end else if (start_access && !frame_done) begin
      req <= 1'b1;
    end else if (ack_synced) begin
      req <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (state == STATE_DECIDE && !req) begin
      reg_write <= (operation == 2'b10);
      reg_addr <= frame[49:34];
      reg_wdata <= frame[33:2];
    end
  end

  synchronizer u_ack_sync (
    .clk(ring_clk),
    .rst_n(handshake_rst_n),
    .d(ack),
    .q(ack_synced)
  );

  // CLK SIDE
  synchronizer u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_synced)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_req <= req_synced && !pending && !ack;
      if (req_synced && !pending && !ack) begin
        pending <= 1'b1;
      end else if (reg_ack) begin
        pending <= 1'b0;
      end
      if (reg_ack) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

endmodule

// Register file behind the ring: chip registers, group and member access, refusal checks and irq.
module register_file #(
  parameter GROUPS = 32
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [1:0]  reg_result,
  output reg  [31:0] reg_rdata,

  output reg         mode,
  output reg         ingress_reset,
  output reg         egress_reset,
  output reg         irq,

  output reg         grp_write,
  output wire [5:0]  grp_index,
  output wire [31:0] grp_wdata,
  output reg  [5:0]  grp_read_index,
  input  wire [63:0] grp_rdata,

  output reg         mreg_req,
  output reg         mreg_write,
  output wire [8:0]  mreg_member,
  output wire        mreg_status_sel,
  output wire [31:0] mreg_wdata,
  input  wire        mreg_ack,
  input  wire [1:0]  mreg_result,
  input  wire [31:0] mreg_rdata,

  input  wire        event_parity,
  input  wire        event_overflow,
  input  wire        event_alignment,
  input  wire        event_lom,
  input  wire        event_sqm,
  input  wire        event_oor
);

  localparam [31:0] CHIP_ID = 32'h0DDC0100;

  localparam [1:0] RESULT_DONE    = 2'b01;
  localparam [1:0] RESULT_REFUSED = 2'b11;

  localparam [2:0] STATE_IDLE         = 3'd0;
  localparam [2:0] STATE_GROUP_READ   = 3'd1;
  localparam [2:0] STATE_GROUP_CHECK  = 3'd2;
  localparam [2:0] STATE_GROUP_WALK   = 3'd3;
  localparam [2:0] STATE_MEMBER_READ  = 3'd4;
  localparam [2:0] STATE_MEMBER_GROUP = 3'd5;
  localparam [2:0] STATE_MEMBER_WRITE = 3'd6;

  // ADDRESS DECODE
  // The ring holds address, data and direction still until the acknowledge.
  wire [8:0]  member_limit = mode ? 9'd336 : 9'd252;
  wire        group_exists = (reg_addr[7:0] < GROUPS);
  wire        member_exists = (reg_addr[11:9] == 3'd0) && (reg_addr[8:0] < member_limit);
  wire        select_id = (reg_addr == 16'h0000);
  wire        select_control = (reg_addr == 16'h0001);
  wire        select_irq_status = (reg_addr == 16'h0002);
  wire        select_irq_mask = (reg_addr == 16'h0003);
  wire        select_parity = (reg_addr == 16'h0004);
  wire        select_group_config = (reg_addr[15:8] == 8'h01) && group_exists;
  wire        select_group_status = (reg_addr[15:8] == 8'h02) && group_exists;
  wire        select_member_config = (reg_addr[15:12] == 4'h1) && member_exists;
  wire        select_member_status = (reg_addr[15:12] == 4'h2) && member_exists;

  assign grp_index = reg_addr[5:0];
  assign grp_wdata = reg_wdata;
  assign mreg_member = reg_addr[8:0];
  assign mreg_status_sel = select_member_status;
  assign mreg_wdata = reg_wdata;

  // REGION ARITHMETIC
  // A group owns n*L words, with L = 32 (VC-12) or 24 (VT1.5).
  function [13:0] region_end;
    input [12:0] base;
    input [6:0]  count;
    input        vt15;
    reg   [11:0] size;
    begin
      if (vt15) begin
        size = {1'b0, count, 4'd0} + {2'd0, count, 3'd0};
      end else begin
        size = {count, 5'd0};
      end
      region_end = {1'b0, base} + {2'd0, size};
    end
  endfunction

  wire        new_enable = reg_wdata[31];
  wire [6:0]  new_count = reg_wdata[22:16];
  wire [12:0] new_base = reg_wdata[12:0];
  wire [13:0] new_end = region_end(new_base, new_count, mode);
  wire        new_region_bad = (new_count == 7'd0) || (new_count > 7'd64) || (new_end > 14'd8192);
  wire        group_enabled = grp_rdata[31];
  wire        group_changed = (grp_rdata[22:16] != new_count) || (grp_rdata[12:0] != new_base);
  wire [5:0]  new_member_group = reg_wdata[13:8];
  wire [5:0]  new_sequence = reg_wdata[5:0];
  wire        member_enabled = mreg_rdata[31];
  wire        member_changed = (mreg_rdata[13:8] != new_member_group) || (mreg_rdata[5:0] != new_sequence);
  wire [13:0] group_end = region_end(grp_rdata[12:0], grp_rdata[22:16], mode);

  // ACCESS SEQUENCE
  reg  [2:0]  state;
  reg         read_wait;              // group status arrives two cycles after its index
  reg         member_check;           // member read is the first step of a config write
  reg  [6:0]  walk_issue;
  reg  [1:0]  walk_valid;
  reg  [5:0]  walk_index;
  reg         walk_other;
  reg  [12:0] walk_base;
  reg  [13:0] walk_end;
  reg         walk_overlap;
  reg  [6:0]  irq_status;
  reg  [6:0]  irq_mask;
  reg  [15:0] parity_count;
  reg         refused;
  wire        walk_done = (walk_issue == GROUPS) && (walk_valid == 2'd0) && !read_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      read_wait <= 1'b0;
      member_check <= 1'b0;
      walk_issue <= 7'd0;
      walk_valid <= 2'd0;
      reg_ack <= 1'b0;
      reg_result <= 2'b00;
      reg_rdata <= 32'd0;
      grp_write <= 1'b0;
      grp_read_index <= 6'd0;
      mreg_req <= 1'b0;
      mreg_write <= 1'b0;
      refused <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      grp_write <= 1'b0;
      mreg_req <= 1'b0;
      refused <= 1'b0;
      read_wait <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            if (select_group_config || (select_group_status && !reg_write)) begin
              grp_read_index <= reg_addr[5:0];
              read_wait <= 1'b1;
              state <= STATE_GROUP_READ;
            end else if (select_member_config || (select_member_status && !reg_write)) begin
              mreg_req <= 1'b1;
              mreg_write <= 1'b0;
              member_check <= reg_write;
              state <= STATE_MEMBER_READ;
            end else begin
              reg_ack <= 1'b1;
              reg_result <= RESULT_DONE;
              if (select_id) begin
                reg_rdata <= CHIP_ID;
              end else if (select_control) begin
                reg_rdata <= {26'd0, egress_reset, ingress_reset, 3'd0, mode};
              end else if (select_irq_status) begin
                reg_rdata <= {25'd0, irq_status};
              end else if (select_irq_mask) begin
                reg_rdata <= {25'd0, irq_mask};
              end else if (select_parity) begin
                reg_rdata <= {16'd0, parity_count};
              end else begin
                reg_rdata <= 32'd0;
              end
            end
          end
        end

        STATE_GROUP_READ: begin
          if (!read_wait) begin
            if (!reg_write) begin
              reg_ack <= 1'b1;
              reg_result <= RESULT_DONE;
              reg_rdata <= select_group_status ? grp_rdata[63:32] : grp_rdata[31:0];
              state <= STATE_IDLE;
            end else if (group_enabled && group_changed) begin
              reg_ack <= 1'b1;
              reg_result <= RESULT_REFUSED;
              refused <= 1'b1;
              state <= STATE_IDLE;
            end else if (new_enable && !group_enabled) begin
              state <= STATE_GROUP_CHECK;
            end else begin
              grp_write <= 1'b1;
              reg_ack <= 1'b1;
              reg_result <= RESULT_DONE;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_GROUP_CHECK: begin
          if (new_region_bad) begin
            reg_ack <= 1'b1;
            reg_result <= RESULT_REFUSED;
            refused <= 1'b1;
            state <= STATE_IDLE;
          end else begin
            walk_issue <= 7'd0;
            state <= STATE_GROUP_WALK;
          end
        end

        // Every other enabled group is read in turn and its region compared.
        STATE_GROUP_WALK: begin
          walk_valid <= {walk_valid[0], read_wait};
          if (walk_issue != GROUPS) begin
            grp_read_index <= walk_issue[5:0];
            walk_issue <= walk_issue + 7'd1;
            read_wait <= 1'b1;
          end else if (walk_done) begin
            reg_ack <= 1'b1;
            state <= STATE_IDLE;
            if (walk_overlap) begin
              reg_result <= RESULT_REFUSED;
              refused <= 1'b1;
            end else begin
              reg_result <= RESULT_DONE;
              grp_write <= 1'b1;
            end
          end
        end

        STATE_MEMBER_READ: begin
          if (mreg_ack) begin
            if (!member_check || mreg_result != RESULT_DONE) begin
              reg_ack <= 1'b1;
              reg_result <= mreg_result;
              reg_rdata <= mreg_rdata;
              state <= STATE_IDLE;
            end else if (member_enabled && member_changed) begin
              reg_ack <= 1'b1;
              reg_result <= RESULT_REFUSED;
              refused <= 1'b1;
              state <= STATE_IDLE;
            end else if (new_enable && !member_enabled) begin
              if (new_member_group < GROUPS) begin
                grp_read_index <= new_member_group;
                read_wait <= 1'b1;
                state <= STATE_MEMBER_GROUP;
              end else begin
                reg_ack <= 1'b1;
                reg_result <= RESULT_REFUSED;
                refused <= 1'b1;
                state <= STATE_IDLE;
              end
            end else begin
              mreg_req <= 1'b1;
              mreg_write <= 1'b1;
              state <= STATE_MEMBER_WRITE;
            end
          end
        end

        STATE_MEMBER_GROUP: begin
          if (!read_wait) begin
            if ({1'b0, new_sequence} < grp_rdata[22:16]) begin
              mreg_req <= 1'b1;
              mreg_write <= 1'b1;
              state <= STATE_MEMBER_WRITE;
            end else begin
              reg_ack <= 1'b1;
              reg_result <= RESULT_REFUSED;
              refused <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_MEMBER_WRITE: begin
          if (mreg_ack) begin
            reg_ack <= 1'b1;
            reg_result <= mreg_result;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // OVERLAP WALK
  // Stage 1 takes the other group's region as it arrives, stage 2 compares.
  // Stage 1 loads only on walk_valid[0], inside an open ring access, because
  // walk_other samples the ring's address.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index <= 6'd0;
      walk_other <= 1'b0;
      walk_base <= 13'd0;
      walk_end <= 14'd0;
      walk_overlap <= 1'b0;
    end else begin
      walk_index <= grp_read_index;
      if (state == STATE_GROUP_CHECK) begin
        walk_overlap <= 1'b0;
      end else if (walk_valid[1] && walk_other && ({1'b0, new_base} < walk_end) && ({1'b0, walk_base} < new_end)) begin
        walk_overlap <= 1'b1;
      end
      if (walk_valid[0]) begin
        walk_other <= group_enabled && (walk_index != reg_addr[5:0]);
        walk_base <= grp_rdata[12:0];
        walk_end <= group_end;
      end
    end
  end

  // CHIP REGISTERS
  wire        write_now = (state == STATE_IDLE) && reg_req && reg_write;
  wire [6:0]  irq_events = {refused, event_oor, event_sqm, event_lom, event_alignment, event_overflow, event_parity};
  wire [6:0]  irq_clear = (write_now && select_irq_status) ? reg_wdata[6:0] : 7'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 1'b0;
      ingress_reset <= 1'b0;
      egress_reset <= 1'b0;
      irq_status <= 7'd0;
      irq_mask <= 7'd0;
      parity_count <= 16'd0;
      irq <= 1'b0;
    end else begin
      if (write_now && select_control) begin
        mode <= reg_wdata[0];
        ingress_reset <= reg_wdata[4];
        egress_reset <= reg_wdata[5];
      end
      if (write_now && select_irq_mask) begin
        irq_mask <= reg_wdata[6:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_now && select_parity) begin
        parity_count <= {15'd0, event_parity};
      end else if (event_parity && parity_count != 16'hffff) begin
        parity_count <= parity_count + 16'd1;
      end
      irq <= |(irq_status & irq_mask);
    end
  end

endmodule

// Per-group read state, readiness and the round-robin row grant.
module group_tracker #(
  parameter GROUPS = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mode,
  input  wire        egress_reset,

  input  wire        grp_write,
  input  wire [5:0]  grp_index,
  input  wire [31:0] grp_wdata,
  input  wire [5:0]  grp_read_index,
  output reg  [63:0] grp_rdata,

  input  wire        scan_commit,
  input  wire [5:0]  scan_group,
  input  wire        scan_running,
  input  wire [8:0]  scan_bound,
  input  wire        scan_restart,
  input  wire [10:0] scan_read_pointer,
  input  wire [GROUPS-1:0] group_hold,   // bound search wanted
  input  wire        round_tick,           // bus round boundary

  input  wire        wr_done,
  input  wire [5:0]  wr_done_group,
  input  wire [10:0] wr_done_position,
  input  wire        wr_done_generation,

  input  wire [5:0]  lookup_group,
  output wire [12:0] lookup_base,
  output wire [6:0]  lookup_count,
  output wire [8:0]  lookup_bound,
  output wire        lookup_running,
  output wire        lookup_generation,

  input  wire [3:0]  row_free,
  input  wire        row_last,
  output reg         row_grant,
  output reg  [1:0]  row_buffer,
  output reg  [5:0]  row_group,
  output wire [6:0]  row_count,
  output wire [12:0] row_base,
  output wire [10:0] row_pointer
);

  // LAP ARITHMETIC

  function [10:0] lap_next;
    input [10:0] position;
    input        vt15;
    begin
      if (position == (vt15 ? 11'd1199 : 11'd543))
        lap_next = 11'd0;
      else
        lap_next = position + 11'd1;
    end
  endfunction

  // Group selects are predecoded in two halves of three bits.
  function [63:0] decode;
    input [5:0] index;
    reg   [7:0] high;
    reg   [7:0] low;
    integer k;
    begin
      high = 8'd1 << index[5:3];
      low = 8'd1 << index[2:0];
      for (k = 0; k < 64; k = k + 1)
        decode[k] = high[k / 8] & low[k % 8];
    end
  endfunction

  // BOUND WRITE STAGE

  // A completion is taken one cycle late so that the arming compare reads
  // the group's pointer through a registered index, away from the grant loop.
  reg        wr_seen;
  reg [5:0]  wr_group;
  reg [10:0] wr_position;
  reg [10:0] wr_next_position;
  reg        wr_generation;

  wire [10:0] wr_done_next = lap_next(wr_done_position, mode);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
      wr_group <= 6'd0;
      wr_position <= 11'd0;
      wr_next_position <= 11'd0;
      wr_generation <= 1'b0;
    end else begin
      wr_seen <= wr_done;
      wr_group <= wr_done_group;
      wr_position <= wr_done_position;
      wr_next_position <= wr_done_next;
      wr_generation <= wr_done_generation;
    end
  end

  // SCAN AND CONFIGURATION STAGE

  // Commits and writes are also taken one cycle late, so that the grant
  // loop starts and ends on this unit's registers only. The config registers
  // load only on grp_write, because grp_index and grp_wdata are the ring's
  // address and data, which hold still only while an access is open.
  reg        config_seen;
  reg [5:0]  config_group;
  reg        config_enable;
  reg [6:0]  config_count;
  reg [12:0] config_base;
  reg        scan_seen;
  reg [5:0]  scan_target;
  reg        scan_run;
  reg [8:0]  scan_member;
  reg        scan_restarting;
  reg [10:0] scan_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
      config_group <= 6'd0;
      config_enable <= 1'b0;
      config_count <= 7'd0;
      config_base <= 13'd0;
      scan_seen <= 1'b0;
      scan_target <= 6'd0;
      scan_run <= 1'b0;
      scan_member <= 9'd0;
      scan_restarting <= 1'b0;
      scan_pointer <= 11'd0;
    end else begin
      config_seen <= grp_write;
      if (grp_write) begin
        config_group <= grp_index;
        config_enable <= grp_wdata[31];
        config_count <= grp_wdata[22:16];
        config_base <= grp_wdata[12:0];
      end
      scan_seen <= scan_commit;
      scan_target <= scan_group;
      scan_run <= scan_running;
      scan_member <= scan_bound;
      scan_restarting <= scan_restart;
      scan_pointer <= scan_read_pointer;
    end
  end

  // GRANT LOOP REGISTERS

  reg [GROUPS-1:0] grant_onehot;
  reg [GROUPS-1:0] priority_mask;
  reg              row_active;
  reg              row_cancelled;
  reg [1:0]        alloc_buffer;
  reg [10:0]       granted_pointer;

  wire [10:0] advanced_pointer = lap_next(granted_pointer, mode);

  // PER-GROUP STATE

  wire [GROUPS-1:0] request;
  wire [GROUPS-1:0] cancel_hit;

  wire [12:0] base_of    [0:63];
  wire [6:0]  count_of   [0:63];
  wire [10:0] pointer_of [0:63];
  wire [8:0]  bound_of   [0:63];
  wire [63:0] enable_vec;
  wire [63:0] running_vec;
  wire [63:0] generation_vec;

  // After a restart the group arms on the bound write of the word before its
  // pointer, or of the pointer's own word when that earlier write came before
  // the restart (members of equal delay), and then has that row to read.
  wire [10:0] wr_pointer = pointer_of[wr_group];
  wire        arm_match  = (wr_next_position == wr_pointer);
  wire        arm_row    = (wr_position == wr_pointer);

  wire [63:0] config_select = decode(config_group);
  wire [63:0] scan_select   = decode(scan_target);
  wire [63:0] wr_select     = decode(wr_group);

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      reg        enable;
      reg [6:0]  member_count;
      reg [12:0] base;
      reg [10:0] read_pointer;
      reg [5:0]  unread_rows;
      reg        written_valid;
      reg        written_follow;
      reg [8:0]  bound_member;
      reg        running;
      reg        generation;   // flips at every restart
      reg        young;        // row completed while held
      reg [1:0]  young_age;    // bus rounds since

      wire config_hit  = config_seen & config_select[g];
      wire scan_hit    = scan_seen & scan_select[g];
      wire restart_hit = scan_hit & scan_restarting;
      // A bound write looked up before the last restart may belong to the old
      // bound member, so it only counts if its generation matches the group's.
      // One bit is enough because a group's commits are a scan visit apart,
      // far longer than any write takes to reach its bank.
      wire bound_write = wr_seen & wr_select[g] & (wr_generation == generation);
      wire advancing   = grant_onehot[g] & row_last;
      wire advance     = advancing & ~row_cancelled;
      wire row_added   = bound_write & written_valid & ~(&unread_rows);

      // While a bound search is wanted the bound member may be about to change
      // to a member whose word completes up to two rounds later plus the
      // write latency, so a row that its write completes waits four round
      // boundaries, or until the search ends, before it can be read. Rows
      // complete at least eight rounds apart, so one is young at a time.
      wire held        = group_hold[g];
      wire young_ripe  = young & (~held | (round_tick & (&young_age)));
      wire young_new   = row_added & held;
      wire row_ready   = row_added & ~held;
      wire promote     = (young_ripe | (young & young_new)) & ~(&unread_rows[5:1]);
      wire arm_young   = bound_write & ~written_valid & ~written_follow & ~arm_match & arm_row & held;

      // A choice is made only with the engine idle or at a row's last
      // member, so the granted group of an active row is counted with that
      // row already taken, and row_last stays out of the request logic.
      wire in_row    = grant_onehot[g] & row_active;
      wire rows_left = in_row ? (|unread_rows[5:1]) : (|unread_rows);

      assign request[g]    = enable & running & written_valid & rows_left & ~config_hit & ~restart_hit;
      assign cancel_hit[g] = grant_onehot[g] & (config_hit | restart_hit);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable <= 1'b0;
          member_count <= 7'd0;
          base <= 13'd0;
          running <= 1'b0;
          bound_member <= 9'd0;
          generation <= 1'b0;
        end else if (config_hit) begin
          enable <= config_enable;
          member_count <= config_count;
          base <= config_base;
          running <= 1'b0;
          bound_member <= 9'd0;
        end else if (scan_hit) begin
          running <= scan_run;
          bound_member <= scan_member;
          if (scan_restarting)
            generation <= ~generation;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pointer <= 11'd0;
          unread_rows <= 6'd0;
          written_valid <= 1'b0;
          written_follow <= 1'b1;
        end else if (config_hit) begin
          read_pointer <= 11'd0;
          unread_rows <= 6'd0;
          written_valid <= 1'b0;
          written_follow <= 1'b1;
        end else if (restart_hit) begin
          read_pointer <= scan_pointer;
          unread_rows <= 6'd0;
          written_valid <= 1'b0;
          written_follow <= 1'b0;
        end else if (egress_reset && written_valid) begin
          read_pointer <= 11'd0;
          unread_rows <= 6'd0;
          written_valid <= 1'b0;
          written_follow <= 1'b1;
        end else if (bound_write && !written_valid) begin
          // follow takes the next bound write as the group's position,
          // otherwise the group waits for the restart pointer to come up
          if (written_follow) begin
            read_pointer <= wr_next_position;
            written_valid <= 1'b1;
            written_follow <= 1'b0;
          end else if (arm_match) begin
            written_valid <= 1'b1;
          end else if (arm_row) begin
            written_valid <= 1'b1;
            unread_rows <= held ? 6'd0 : 6'd1;
          end
        end else begin
          if (advance)
            read_pointer <= advanced_pointer;
          unread_rows <= unread_rows + {5'd0, row_ready} + {5'd0, promote} - {5'd0, advance};
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          young <= 1'b0;
          young_age <= 2'd0;
        end else if (config_hit || restart_hit || (egress_reset && written_valid)) begin
          young <= 1'b0;
        end else if (young_new || arm_young) begin
          young <= 1'b1;
          young_age <= 2'd0;
        end else if (young_ripe) begin
          young <= 1'b0;
        end else if (young && round_tick && !(&young_age)) begin
          young_age <= young_age + 2'd1;
        end
      end

      assign base_of[g]     = base;
      assign count_of[g]    = member_count;
      assign pointer_of[g]  = read_pointer;
      assign bound_of[g]    = bound_member;
      assign enable_vec[g]  = enable;
      assign running_vec[g] = running;
      assign generation_vec[g] = generation;
    end

    for (g = GROUPS; g < 64; g = g + 1) begin : absent
      assign base_of[g]     = 13'd0;
      assign count_of[g]    = 7'd0;
      assign pointer_of[g]  = 11'd0;
      assign bound_of[g]    = 9'd0;
      assign enable_vec[g]  = 1'b0;
      assign running_vec[g] = 1'b0;
      assign generation_vec[g] = 1'b0;
    end
  endgenerate

  // ROUND-ROBIN ARBITER

  // Inclusive prefix OR in log2(GROUPS) levels, so every bit at or above the
  // lowest request is set. The lowest request wins, first among those above
  // the previous grant.
  reg [GROUPS-1:0] masked_request;
  reg [GROUPS-1:0] masked_prefix;
  reg [GROUPS-1:0] request_prefix;
  integer step;

  always @* begin
    masked_request = request & priority_mask;
    masked_prefix = masked_request;
    request_prefix = request;
    for (step = 1; step < GROUPS; step = step * 2) begin
      masked_prefix = masked_prefix | (masked_prefix << step);
      request_prefix = request_prefix | (request_prefix << step);
    end
  end

  wire any_masked  = masked_prefix[GROUPS-1];
  wire any_request = request_prefix[GROUPS-1];

  wire [GROUPS-1:0] masked_choice  = masked_request & ~(masked_prefix << 1);
  wire [GROUPS-1:0] request_choice = request & ~(request_prefix << 1);
  wire [GROUPS-1:0] choice_onehot  = any_masked ? masked_choice : request_choice;
  wire [GROUPS-1:0] choice_mask    = any_masked ? (masked_prefix << 1) : (request_prefix << 1);

  wire engine_free = ~row_active | row_last;
  wire choose = engine_free & row_free[alloc_buffer] & any_request & ~egress_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_onehot <= {GROUPS{1'b0}};
      priority_mask <= {GROUPS{1'b0}};
      row_active <= 1'b0;
      row_cancelled <= 1'b0;
      alloc_buffer <= 2'd0;
      row_grant <= 1'b0;
      row_buffer <= 2'd0;
    end else if (egress_reset) begin
      grant_onehot <= {GROUPS{1'b0}};
      row_active <= 1'b0;
      row_cancelled <= 1'b0;
      alloc_buffer <= 2'd0;
      row_grant <= 1'b0;
    end else begin
      row_grant <= choose;
      if (choose) begin
        grant_onehot <= choice_onehot;
        priority_mask <= choice_mask;
        row_active <= 1'b1;
        row_cancelled <= 1'b0;
        alloc_buffer <= alloc_buffer + 2'd1;
        row_buffer <= alloc_buffer;
      end else begin
        if (row_last)
          row_active <= 1'b0;
        if (|cancel_hit)
          row_cancelled <= 1'b1;
      end
    end
  end

  // GRANTED ROW

  integer index;

  always @* begin
    row_group = 6'd0;
    for (index = 0; index < GROUPS; index = index + 1)
      if (grant_onehot[index])
        row_group = row_group | index[5:0];
  end

  assign row_count   = count_of[row_group];
  assign row_base    = base_of[row_group];
  assign row_pointer = pointer_of[row_group];

  // Taken at the grant and written back, one on, at the row's last member.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      granted_pointer <= 11'd0;
    else if (row_grant)
      granted_pointer <= row_pointer;
  end

  // STAGER LOOKUP

  assign lookup_base    = base_of[lookup_group];
  assign lookup_count   = count_of[lookup_group];
  assign lookup_bound   = bound_of[lookup_group];
  assign lookup_running = running_vec[lookup_group];
  assign lookup_generation = generation_vec[lookup_group];

  // REGISTER READ

  // The read has its own multiplexer and loads in every cycle, because the
  // register file takes grp_rdata two cycles after it sets grp_read_index,
  // with a new index in every cycle of its overlap walk.
  reg        read_running;
  reg [8:0]  read_bound;
  reg [10:0] read_pointer_value;
  reg        read_enable;
  reg [6:0]  read_count;
  reg [12:0] read_base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_bound <= 9'd0;
      read_pointer_value <= 11'd0;
      read_enable <= 1'b0;
      read_count <= 7'd0;
      read_base <= 13'd0;
    end else begin
      read_running <= running_vec[grp_read_index];
      read_bound <= bound_of[grp_read_index];
      read_pointer_value <= pointer_of[grp_read_index];
      read_enable <= enable_vec[grp_read_index];
      read_count <= count_of[grp_read_index];
      read_base <= base_of[grp_read_index];
    end
  end

  // GROUP_STATUS in 63:32, GROUP_CONFIG in 31:0
  always @* begin
    grp_rdata = 64'd0;
    grp_rdata[63] = read_running;
    grp_rdata[56:48] = read_bound;
    grp_rdata[42:32] = read_pointer_value;
    grp_rdata[31] = read_enable;
    grp_rdata[22:16] = read_count;
    grp_rdata[12:0] = read_base;
  end

endmodule

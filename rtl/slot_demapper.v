// Slot demapper: member context, delay and position of every VC byte, K4 alignment and the delay scan.
module slot_demapper #(
  parameter GROUPS = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mode,
  input  wire        ingress_reset,
  input  wire        core_hold,
  input  wire        fifo_valid,
  input  wire [36:0] fifo_data,
  output reg         fifo_pop,
  output wire        ctx_men,
  output wire        ctx_wen,
  output wire [8:0]  ctx_addr,
  output wire [63:0] ctx_din,
  output wire [63:0] ctx_bm,
  input  wire [63:0] ctx_dout,
  output reg         pay_valid,
  output reg  [8:0]  pay_member,
  output reg  [5:0]  pay_group,
  output reg  [5:0]  pay_sequence,
  output wire [10:0] pay_position,
  output wire [2:0]  pay_lane,
  output reg  [7:0]  pay_data,
  output reg         scan_commit,
  output reg  [5:0]  scan_group,
  output reg         scan_running,
  output reg  [8:0]  scan_bound,
  output reg         scan_restart,
  output reg  [10:0] scan_read_pointer,
  output wire [GROUPS-1:0] group_hold,
  output reg         round_tick,
  input  wire        mreg_req,
  input  wire        mreg_write,
  input  wire [8:0]  mreg_member,
  input  wire        mreg_status_sel,
  input  wire [31:0] mreg_wdata,
  output reg         mreg_ack,
  output reg  [1:0]  mreg_result,
  output reg  [31:0] mreg_rdata,
  output reg         event_parity,
  output reg         event_overflow,
  output reg         event_alignment,
  output reg         event_lom,
  output reg         event_sqm,
  output reg         event_oor
);

  // CONTEXT ENTRY
  localparam E_EN = 63;
  localparam E_GRP = 57;
  localparam E_PSQ = 51;
  localparam E_ST = 49;
  localparam E_LOM = 48;
  localparam E_SQM = 47;
  localparam E_OOR = 46;
  localparam E_W = 45;
  localparam E_MISS = 44;
  localparam E_ERR = 43;
  localparam E_DM = 36;
  localparam E_DB = 28;
  localparam E_SH1 = 17;
  localparam E_SH2 = 6;
  localparam E_MT = 0;

  localparam [63:0] M_CONFIG = 64'h1fff << E_PSQ;
  localparam [63:0] M_ST = 64'h3 << E_ST;
  localparam [63:0] M_LOM = 64'h1 << E_LOM;
  localparam [63:0] M_SQM = 64'h1 << E_SQM;
  localparam [63:0] M_OOR = 64'h1 << E_OOR;
  localparam [63:0] M_W = 64'h1 << E_W;
  localparam [63:0] M_MISS = 64'h1 << E_MISS;
  localparam [63:0] M_ERR = 64'h1 << E_ERR;
  localparam [63:0] M_DM = 64'h7f << E_DM;
  localparam [63:0] M_DB = 64'hff << E_DB;
  localparam [63:0] M_SH = 64'h3fffff << E_SH2;
  localparam [63:0] M_MT = 64'h3 << E_MT;
  localparam [63:0] M_ALARMS = M_ST | M_LOM | M_SQM | M_OOR | M_MISS | M_ERR;
  localparam [63:0] M_STATE = M_ALARMS | M_DM | M_DB | M_SH | M_MT;

  // group entries sit above the members, at 448 + group
  localparam G_DIRTY = 10;
  localparam G_BV = 9;
  localparam [63:0] M_GROUP = 64'h7ff;
  localparam [63:0] M_DIRTY = 64'h1 << G_DIRTY;

  localparam [1:0] ST_PTR = 2'd0;
  localparam [1:0] ST_MFH = 2'd1;
  localparam [1:0] ST_UNRES = 2'd2;
  localparam [1:0] ST_ALIGNED = 2'd3;

  localparam [10:0] MFAS = 11'b011_1111_1110;

  // MODE CONSTANTS
  wire [7:0]  vc_bytes = mode ? 8'd104 : 8'd140;
  wire [7:0]  j2_byte = mode ? 8'd26 : 8'd35;
  wire [7:0]  n2_byte = mode ? 8'd52 : 8'd70;
  wire [7:0]  k4_byte = mode ? 8'd78 : 8'd105;
  wire [8:0]  delay_range = mode ? 9'd187 : 9'd252;
  wire [10:0] lap_last = mode ? 11'd1199 : 11'd543;

  // DELAY ARITHMETIC
  // A delay is a multiframe number (0 to 95) and a VC slot (0 to vc_bytes-1).
  function [7:0] slot_diff;
    input [7:0] a;
    input [7:0] b;
    input [7:0] cycle;
    begin
      if (a < b)
        slot_diff = a + cycle - b;
      else
        slot_diff = a - b;
    end
  endfunction

  function [6:0] mf_diff;
    input [6:0] a;
    input [6:0] b;
    input       borrow;
    reg   [7:0] raw;
    begin
      raw = {1'b0, a} - {1'b0, b} - {7'd0, borrow};
      if (raw[7])
        mf_diff = raw[6:0] + 7'd96;
      else
        mf_diff = raw[6:0];
    end
  endfunction

  function [14:0] delay_step;
    input [6:0] dm;
    input [7:0] db;
    input       step;
    input       negative;
    input [7:0] cycle;
    begin
      delay_step = {dm, db};
      if (step && !negative) begin
        if (db == cycle - 8'd1)
          delay_step = {(dm == 7'd95) ? 7'd0 : dm + 7'd1, 8'd0};
        else
          delay_step = {dm, db + 8'd1};
      end
      if (step && negative) begin
        if (db == 8'd0)
          delay_step = {(dm == 7'd0) ? 7'd95 : dm - 7'd1, cycle - 8'd1};
        else
          delay_step = {dm, db - 8'd1};
      end
    end
  endfunction

  // subtract a whole number of 16 ms thirds (32 multiframes)
  function [6:0] mf_less_thirds;
    input [6:0] a;
    input [1:0] thirds;
    begin
      case (thirds)
        2'd1:
          mf_less_thirds = (a >= 7'd32) ? a - 7'd32 : a + 7'd64;
        2'd2:
          mf_less_thirds = (a >= 7'd64) ? a - 7'd64 : a + 7'd32;
        default:
          mf_less_thirds = a;
      endcase
    end
  endfunction

  // MFI CHECK
  // A member's MFI is stored with the 16 ms third (multiframe 10, 42 or 74 of
  // its stream) whose K4 completed it. Both change in one fold, so comparing
  // MFIs through their stored thirds holds at every moment, whenever the
  // folds are written.
  function [1:0] third_sum;
    input [1:0] a;
    input [1:0] b;
    reg   [2:0] sum;
    begin
      sum = {1'b0, a} + {1'b0, b};
      third_sum = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
    end
  endfunction

  // The MFI must follow the least-delayed member's by the MFI updates
  // between their thirds.
  function mfi_wrong;
    input [4:0] mfi;
    input [1:0] third;
    input [4:0] least;
    input [1:0] least_third;
    reg   [4:0] updates;
    begin
      if (third == least_third)
        updates = 5'd0;
      else if (third == third_sum(least_third, 2'd1))
        updates = 5'd1;
      else
        updates = 5'd31;
      mfi_wrong = mfi - least - updates != 5'd0;
    end
  endfunction

  // WRITE MASK FIELDS
  // Every mask the engine writes sets or clears whole groups of bits, so one
  // register bit per group is kept. A new mask that splits a group needs a
  // field of its own here.
  function [9:0] mask_fields;
    input [63:0] mask;
    begin
      mask_fields = {|mask[63:51], |{mask[50:49], mask[46]}, mask[48], |{mask[47], mask[44:43]}, mask[45],
                     |mask[42:36], |mask[35:11], mask[10], |mask[9:6], |mask[5:0]};
    end
  endfunction

  function [63:0] field_mask;
    input [9:0] fields;
    begin
      field_mask = {{13{fields[9]}}, {2{fields[8]}}, fields[7], fields[6], fields[8], fields[5], {2{fields[6]}},
                    {7{fields[4]}}, {25{fields[3]}}, fields[2], {4{fields[1]}}, {6{fields[0]}}};
    end
  endfunction

  // STATIC CONTROLS
  reg ingress_reset_q;
  reg core_hold_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_reset_q <= 1'b0;
      core_hold_q <= 1'b0;
    end else begin
      ingress_reset_q <= ingress_reset;
      core_hold_q <= core_hold;
    end
  end

  wire flush = ingress_reset_q;

  // CLEAR AND SWEEP
  // After reset every entry is zeroed; an ingress reset rewrites the state
  // fields of every member with a masked write and keeps the configuration.
  localparam [1:0] CTL_CLEAR = 2'd0;
  localparam [1:0] CTL_RUN = 2'd1;
  localparam [1:0] CTL_SWEEP = 2'd2;

  reg  [1:0] ctl;
  reg  [8:0] ctl_addr;
  reg        swept;
  wire       clear_access = ctl == CTL_CLEAR;
  wire       sweep_access;
  wire       run_ok = ctl == CTL_RUN && !flush && !core_hold_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl <= CTL_CLEAR;
      ctl_addr <= 9'd0;
      swept <= 1'b0;
    end else begin
      if (!ingress_reset_q)
        swept <= 1'b0;
      case (ctl)
        CTL_CLEAR: begin
          ctl_addr <= ctl_addr + 9'd1;
          if (ctl_addr == 9'd511)
            ctl <= CTL_RUN;
        end
        CTL_RUN: begin
          if (ingress_reset_q && !swept) begin
            ctl <= CTL_SWEEP;
            ctl_addr <= 9'd0;
            swept <= 1'b1;
          end
        end
        default: begin
          if (sweep_access) begin
            ctl_addr <= ctl_addr + 9'd1;
            if (ctl_addr == 9'd335)
              ctl <= CTL_RUN;
          end
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fifo_pop <= 1'b0;
    else
      fifo_pop <= clear_access || (ctl == CTL_RUN && !ingress_reset && !ingress_reset_q && !core_hold);
  end

  // ENGINE AND SCAN DECLARATIONS
  localparam [3:0] ES_IDLE = 4'd0;
  localparam [3:0] ES_RD = 4'd1;
  localparam [3:0] ES_W1 = 4'd2;
  localparam [3:0] ES_W2 = 4'd3;
  localparam [3:0] ES_CAP = 4'd4;
  localparam [3:0] ES_C1 = 4'd5;
  localparam [3:0] ES_C2 = 4'd6;
  localparam [3:0] ES_C3 = 4'd7;
  localparam [3:0] ES_C4 = 4'd8;
  localparam [3:0] ES_WR = 4'd9;

  localparam [2:0] OP_V5 = 3'd0;
  localparam [2:0] OP_MRD = 3'd1;
  localparam [2:0] OP_MWR = 3'd2;
  localparam [2:0] OP_FOLD = 3'd3;
  localparam [2:0] OP_SUPD = 3'd4;
  localparam [2:0] OP_COMMIT = 3'd5;
  localparam [2:0] OP_DIRTY = 3'd6;
  localparam [2:0] OP_BOUND = 3'd7;

  localparam [2:0] SC_P1 = 3'd0;
  localparam [2:0] SC_P2 = 3'd1;
  localparam [2:0] SC_DRAIN = 3'd2;
  localparam [2:0] SC_REQ = 3'd3;
  localparam [2:0] SC_WAIT = 3'd4;

  reg  [3:0]  eng_state;
  reg  [2:0]  eng_op;
  reg  [8:0]  eng_addr;
  reg  [63:0] eng_wdata;
  reg  [9:0]  eng_mask_fields;
  wire [63:0] eng_wmask;
  reg         eng_second;
  reg  [5:0]  eng_group;               // group entry of the second write
  wire        eng_wants = eng_state == ES_RD || eng_state == ES_WR;
  wire        scan_wants;
  wire [8:0]  scan_member;

  // CONTEXT PORT
  // Priority: clear, datapath, engine, sweep, scan. The datapath takes one
  // read for each FIFO entry and nothing else.
  reg         s1_valid;
  reg  [8:0]  s1_member;
  wire        dp_read = s1_valid;
  wire        eng_grant = eng_wants && !dp_read && !clear_access;
  wire        scan_grant = scan_wants && !dp_read && !eng_wants && ctl == CTL_RUN;
  assign      sweep_access = ctl == CTL_SWEEP && !eng_wants;

  localparam [63:0] SWEEP_MASK = M_STATE;

  assign ctx_men = clear_access | sweep_access | dp_read | eng_grant | scan_grant;
  assign ctx_wen = clear_access | sweep_access | (eng_grant && eng_state == ES_WR);
  assign ctx_addr = (clear_access || sweep_access) ? ctl_addr :
                    dp_read ? s1_member :
                    eng_grant ? eng_addr : scan_member;
  assign ctx_din = (clear_access || sweep_access) ? 64'd0 : eng_wdata;
  assign eng_wmask = field_mask(eng_mask_fields);
  assign ctx_bm = clear_access ? {64{1'b1}} : sweep_access ? SWEEP_MASK : eng_wmask;

  // DATAPATH S1: POPPED ENTRY, CONTEXT READ
  // Entries that arrive while the context is cleared after reset are popped
  // and dropped, so the FIFO cannot overflow before any member is enabled.
  wire take = fifo_pop && fifo_valid && !clear_access;

  reg        s1_overflow;
  reg        s1_align;
  reg        s1_parity;
  reg  [1:0] s1_kind;
  reg  [6:0] s1_mf;
  reg  [7:0] s1_slot;
  reg  [7:0] s1_data;
  wire       s1_j_valid;
  wire       s1_j_negative;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= take && !flush;
  end

  always @(posedge clk) begin
    if (take) begin
      s1_overflow <= fifo_data[36];
      s1_align <= fifo_data[35];
      s1_parity <= fifo_data[34];
      s1_kind <= fifo_data[33:32];
      s1_member <= fifo_data[31:23];
      s1_mf <= fifo_data[22:16];
      s1_slot <= fifo_data[15:8];
      s1_data <= fifo_data[7:0];
    end
  end

  // latest round seen, for the folds and the read pointer
  reg  [6:0] r_mf;
  reg  [7:0] r_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_mf <= 7'd0;
      r_slot <= 8'd0;
    end else if (s1_valid) begin
      r_mf <= s1_mf;
      r_slot <= s1_slot;
    end
  end

  // A delay steps here. The correction is flagged at once, so the member's
  // next read sees it however soon it follows; scan passes that see it are
  // repeated.
  wire justify_seen = s1_valid && s1_kind[1];
  wire j_set = justify_seen && !flush;

  // DATAPATH S2 TO S4: WAIT FOR THE READ
  // bus: kind, member, multiframe, slot, data, pending correction
  localparam PW = 36;
  reg  [2:0]    sp_valid;
  reg  [PW-1:0] s2_bus;
  reg  [PW-1:0] s3_bus;
  reg  [PW-1:0] s4_bus;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sp_valid <= 3'd0;
    else if (flush)
      sp_valid <= 3'd0;
    else
      sp_valid <= {sp_valid[1:0], s1_valid};
  end

  always @(posedge clk) begin
    s2_bus <= {s1_kind, s1_member, s1_mf, s1_slot, s1_data, s1_j_valid, s1_j_negative};
    s3_bus <= s2_bus;
    s4_bus <= s3_bus;
  end

  wire       s4_valid = sp_valid[2];
  wire [1:0] s4_kind = s4_bus[35:34];
  wire [8:0] s4_member = s4_bus[33:25];
  wire [6:0] s4_mf = s4_bus[24:18];
  wire [7:0] s4_slot = s4_bus[17:10];
  wire [7:0] s4_data = s4_bus[9:2];
  wire       s4_j_valid = s4_bus[1];
  wire       s4_j_negative = s4_bus[0];

  // DATAPATH S5: EFFECTIVE DELAY
  reg        s5_valid;
  reg  [1:0] s5_kind;
  reg  [8:0] s5_member;
  reg  [6:0] s5_mf;
  reg  [7:0] s5_slot;
  reg  [7:0] s5_data;
  reg        s5_en;
  reg  [5:0] s5_grp;
  reg  [5:0] s5_psq;
  reg  [1:0] s5_st;
  reg        s5_sqm;
  reg        s5_w;
  reg  [6:0] s5_dm;
  reg  [7:0] s5_db;
  reg        s5_j_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid && !flush;
  end

  always @(posedge clk) begin
    s5_kind <= s4_kind;
    s5_member <= s4_member;
    s5_mf <= s4_mf;
    s5_slot <= s4_slot;
    s5_data <= s4_data;
    s5_en <= ctx_dout[E_EN];
    s5_grp <= ctx_dout[E_GRP +: 6];
    s5_psq <= ctx_dout[E_PSQ +: 6];
    s5_st <= ctx_dout[E_ST +: 2];
    s5_sqm <= ctx_dout[E_SQM];
    s5_w <= ctx_dout[E_W];
    s5_j_valid <= s4_j_valid;
    {s5_dm, s5_db} <= delay_step(ctx_dout[E_DM +: 7], ctx_dout[E_DB +: 8], s4_j_valid, s4_j_negative, vc_bytes);
  end

  wire s5_writing = s5_en && s5_st == ST_ALIGNED && s5_w && !s5_sqm;

  // DATAPATH S6: STREAM POSITION
  reg        s6_valid;
  reg  [1:0] s6_kind;
  reg  [8:0] s6_member;
  reg  [6:0] s6_mf;
  reg  [7:0] s6_slot;
  reg  [7:0] s6_data;
  reg        s6_en;
  reg  [5:0] s6_grp;
  reg  [5:0] s6_psq;
  reg  [1:0] s6_st;
  reg        s6_writing;
  reg  [7:0] s6_b;
  reg  [6:0] s6_mfm;
  reg        s6_j_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid && !flush;
  end

  always @(posedge clk) begin
    s6_kind <= s5_kind;
    s6_member <= s5_member;
    s6_mf <= s5_mf;
    s6_slot <= s5_slot;
    s6_data <= s5_data;
    s6_en <= s5_en;
    s6_grp <= s5_grp;
    s6_psq <= s5_psq;
    s6_st <= s5_st;
    s6_j_valid <= s5_j_valid;
    s6_writing <= s5_writing;
    s6_b <= slot_diff(s5_slot, s5_db, vc_bytes);
    s6_mfm <= mf_diff(s5_mf, s5_dm, s5_slot < s5_db);
  end

  // DATAPATH S6: DECISIONS
  wire s6_overhead = s6_b == 8'd0 || s6_b == j2_byte || s6_b == n2_byte || s6_b == k4_byte;
  wire s6_vc_byte = s6_valid && !s6_kind[0];
  wire s6_payload = s6_vc_byte && s6_writing && !s6_overhead;
  wire k4_set = s6_vc_byte && s6_en && s6_st != ST_PTR && s6_b == k4_byte;
  wire v5_event = s6_valid && s6_en && s6_kind == 2'b01 && (s6_st == ST_PTR || s6_b != 8'd0);

  // V5 QUEUE
  // A V5 that restarts a member's count is written without a read. When the
  // queue is full the V5 is kept as a burst flag below. A correction still
  // pending from before the V5 is dropped with the write.
  reg  [25:0] v5_queue [0:7];
  reg  [2:0]  v5_wr;
  reg  [2:0]  v5_rd;
  reg  [3:0]  v5_count;
  wire        v5_push = v5_event && v5_count != 4'd8;
  wire        v5_pop;
  wire [25:0] v5_head = v5_queue[v5_rd];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_wr <= 3'd0;
      v5_rd <= 3'd0;
      v5_count <= 4'd0;
    end else if (flush) begin
      v5_wr <= 3'd0;
      v5_rd <= 3'd0;
      v5_count <= 4'd0;
    end else begin
      if (v5_push)
        v5_wr <= v5_wr + 3'd1;
      if (v5_pop)
        v5_rd <= v5_rd + 3'd1;
      v5_count <= v5_count + {3'd0, v5_push} - {3'd0, v5_pop};
    end
  end

  always @(posedge clk) begin
    if (v5_push)
      v5_queue[v5_wr] <= {s6_j_valid, s6_st[1], s6_member, s6_mf, s6_slot};
  end

  // V5 BURST
  // With equal pointers every member's V5 falls in one round, far more than the
  // queue holds. Those V5s share the round's delay, so each takes a pending flag
  // and the delay is held once. A V5 of another round, or of another alignment
  // state, while flags remain is dropped and the member takes its next one.
  // A flagged member's next V5 is a multiframe later, long after its write.
  reg  [15:0] v5_burst;               // LOM bit and delay of the flagged round
  reg  [8:0]  v5_flags;               // flags set
  reg  [8:0]  v5_ptr;
  wire        v5_here;
  wire        v5_same = v5_flags == 9'd0 || v5_burst == {s6_st[1], s6_mf, s6_slot};
  wire        v5_mark = v5_event && !v5_push && v5_same;
  wire        v5_clear;

  // the pointer waits on a member until its V5 has been written. u_pending
  // forms v5_valid a cycle ahead and expects the pointer to step whenever it is low.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v5_flags <= 9'd0;
      v5_ptr <= 9'd0;
    end else if (flush) begin
      v5_flags <= 9'd0;
    end else begin
      v5_flags <= v5_flags + {8'd0, v5_mark} - {8'd0, v5_clear};
      if (!v5_here)
        v5_ptr <= (v5_ptr == 9'd335) ? 9'd0 : v5_ptr + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (v5_mark)
      v5_burst <= {s6_st[1], s6_mf, s6_slot};
  end

  // DATAPATH S7, S8: WORD POSITION AND PAYLOAD OUT
  reg        s7_valid;
  reg  [8:0] s7_member;
  reg  [5:0] s7_grp;
  reg  [5:0] s7_psq;
  reg  [7:0] s7_data;

  slot_demapper_position u_position (
    .clk(clk),
    .mode(mode),
    .multiframe(s6_mfm),
    .byte_number(s6_b),
    .word(pay_position),
    .lane(pay_lane)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      pay_valid <= 1'b0;
    end else begin
      s7_valid <= s6_payload && !flush;
      pay_valid <= s7_valid && !flush;
    end
  end

  always @(posedge clk) begin
    s7_member <= s6_member;
    s7_grp <= s6_grp;
    s7_psq <= s6_psq;
    s7_data <= s6_data;
    pay_member <= s7_member;
    pay_group <= s7_grp;
    pay_sequence <= s7_psq;
    pay_data <= s7_data;
  end

  // PENDING K4 BITS AND CORRECTIONS
  reg  [8:0] fold_ptr;
  wire       fold_valid;
  wire       fold_k4_valid;
  wire [1:0] fold_k4_bits;
  wire       fold_j_valid;
  wire       fold_j_negative;
  wire       any_j;
  wire       pend_clear;
  reg        eng_k4_valid;
  reg  [1:0] eng_k4_bits;
  reg        eng_j_valid;
  reg        eng_j_negative;
  reg        eng_v5_flagged;
  wire       eng_v5_burst = eng_op == OP_V5 && eng_v5_flagged;

  slot_demapper_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .k4_set(k4_set),
    .k4_member(s6_member),
    .k4_bits(s6_data[7:6]),
    .v5_set(v5_mark),
    .j_set(j_set),
    .j_member(s1_member),
    .j_negative(!s1_kind[0]),
    .clear(pend_clear),
    .clear_member(eng_addr),
    .clear_k4(eng_op == OP_FOLD && eng_k4_valid),
    .clear_j(eng_j_valid),
    .clear_v5(eng_v5_burst),
    .read_member(s1_member),
    .read_j_valid(s1_j_valid),
    .read_j_negative(s1_j_negative),
    .fold_member(fold_ptr),
    .fold_valid(fold_valid),
    .fold_k4_valid(fold_k4_valid),
    .fold_k4_bits(fold_k4_bits),
    .fold_j_valid(fold_j_valid),
    .fold_j_negative(fold_j_negative),
    .v5_member(v5_ptr),
    .v5_valid(v5_here),
    .any_j(any_j)
  );

  // the pointer waits on a member until its fold has been written. u_pending
  // forms fold_valid a cycle ahead and expects the pointer to step whenever it is low.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fold_ptr <= 9'd0;
    else if (!fold_valid)
      fold_ptr <= (fold_ptr == 9'd335) ? 9'd0 : fold_ptr + 9'd1;
  end

  // MEMBER REGISTER REQUESTS
  reg        mr_pending;
  reg        mr_write;
  reg  [8:0] mr_member;
  reg        mr_status;
  reg        mr_en;
  reg  [5:0] mr_grp;
  reg  [5:0] mr_psq;
  wire       mr_busy = clear_access || core_hold_q;
  wire       mr_accept = mreg_req && !mr_pending && !mreg_ack;
  wire       mr_done;
  wire [31:0] mr_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mr_pending <= 1'b0;
      mreg_ack <= 1'b0;
      mreg_result <= 2'b00;
    end else begin
      mreg_ack <= 1'b0;
      if (mr_accept && mr_busy) begin
        mreg_ack <= 1'b1;
        mreg_result <= 2'b10;
      end else if (mr_accept) begin
        mr_pending <= 1'b1;
      end
      if (mr_done) begin
        mr_pending <= 1'b0;
        mreg_ack <= 1'b1;
        mreg_result <= 2'b01;
      end
    end
  end

  always @(posedge clk) begin
    if (mr_accept) begin
      mr_write <= mreg_write;
      mr_member <= mreg_member;
      mr_status <= mreg_status_sel;
      mr_en <= mreg_wdata[31];
      mr_grp <= mreg_wdata[13:8];
      mr_psq <= mreg_wdata[5:0];
    end
    if (mr_done)
      mreg_rdata <= mr_rdata;
  end

  // SCAN UPDATE QUEUE
  // Updates wait here for the engine. Once the pass has seen a justification
  // its comparisons may mix delays from both sides of a step, so the updates
  // not yet taken are dropped and no more are queued. The pass is then
  // repeated, or its group marked dirty if a taken update changed W.
  wire       sc_justified;             // seen in the pass or in this cycle
  wire       sc_repeat;
  reg  [9:0] uq [0:7];
  reg  [2:0] uq_wr;
  reg  [2:0] uq_rd;
  reg  [3:0] uq_count;
  wire       uq_push;
  wire [9:0] uq_push_data;
  wire       uq_pop;
  wire       scan_abort = flush || ctl != CTL_RUN;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uq_wr <= 3'd0;
      uq_rd <= 3'd0;
      uq_count <= 4'd0;
    end else if (scan_abort || sc_justified) begin
      uq_wr <= 3'd0;
      uq_rd <= 3'd0;
      uq_count <= 4'd0;
    end else begin
      if (uq_push)
        uq_wr <= uq_wr + 3'd1;
      if (uq_pop)
        uq_rd <= uq_rd + 3'd1;
      uq_count <= uq_count + {3'd0, uq_push} - {3'd0, uq_pop};
    end
  end

  always @(posedge clk) begin
    if (uq_push)
      uq[uq_wr] <= uq_push_data;
  end

  // SCAN STATE
  reg  [2:0] sc_state;
  reg  [5:0] sc_group;
  reg        sc_bad;
  reg        sc_changed;
  reg        sc_free_used;
  reg        least_valid;
  reg  [6:0] least_dm;
  reg  [7:0] least_db;
  reg  [4:0] least_mfi;
  reg  [1:0] least_third;
  reg        bound_valid;
  reg  [8:0] bound_member;
  reg  [14:0] bound_key;
  reg  [6:0] rp_dm;
  reg  [7:0] rp_db;
  reg  [10:0] rp_next;

  // BOUND SEARCH STATE
  reg  [1:0]  search_state;
  reg  [5:0]  search_group;
  reg  [7:0]  search_slot;             // slot of the last byte seen
  reg         search_found;
  reg  [8:0]  search_member;
  reg  [6:0]  search_dm;
  reg  [7:0]  search_db;
  reg  [6:0]  search_lead_dm;
  reg  [7:0]  search_lead_db;
  reg         bound_op_valid;
  reg         bound_op_again;
  reg  [5:0]  bound_op_group;
  reg  [8:0]  bound_op_member;
  reg  [6:0]  bound_op_lead_dm;
  reg  [7:0]  bound_op_lead_db;

  // ENGINE
  // One operation at a time, so a read-modify-write never meets another
  // write to the same entry. Pending flags are cleared in the cycle the
  // write is issued, which keeps datapath reads consistent with them.
  reg  [63:0] eng_entry;
  reg         eng_free;
  reg  [6:0]  c1_dm;
  reg  [7:0]  c1_db;
  reg  [7:0]  c1_dbd;
  reg  [6:0]  c1_dm0;
  reg  [7:0]  c2_b;
  reg  [6:0]  c2_mfm;
  reg  [6:0]  c2_dmd;
  reg  [6:0]  c2_dmres;
  reg         c2_resolve;
  reg  [1:0]  c2_thirds_taken;
  reg  [6:0]  c3_k;
  reg         c3_oor;
  reg         c3_writing;

  wire        e_en = eng_entry[E_EN];
  wire [5:0]  e_grp = eng_entry[E_GRP +: 6];
  wire [5:0]  e_psq = eng_entry[E_PSQ +: 6];
  wire [1:0]  e_st = eng_entry[E_ST +: 2];
  wire        e_lom = eng_entry[E_LOM];
  wire        e_sqm = eng_entry[E_SQM];
  wire        e_oor = eng_entry[E_OOR];
  wire        e_w = eng_entry[E_W];
  wire        e_miss = eng_entry[E_MISS];
  wire        e_err = eng_entry[E_ERR];
  wire [6:0]  e_dm = eng_entry[E_DM +: 7];
  wire [7:0]  e_db = eng_entry[E_DB +: 8];
  wire [10:0] e_sh1 = eng_entry[E_SH1 +: 11];
  wire [10:0] e_sh2 = eng_entry[E_SH2 +: 11];
  wire [1:0]  e_mt = eng_entry[E_MT +: 2];

  wire v5_queued = v5_count != 4'd0;
  wire pick_v5 = run_ok && (v5_queued || v5_here);
  wire pick_bound = !pick_v5 && run_ok && bound_op_valid;
  wire pick_mreg = !pick_v5 && !pick_bound && mr_pending && ctl != CTL_CLEAR;
  wire pick_fold = !pick_v5 && !pick_bound && !pick_mreg && run_ok && fold_valid;
  wire pick_supd = !pick_v5 && !pick_bound && !pick_mreg && !pick_fold && run_ok && uq_count != 4'd0 && !sc_justified;
  wire pick_scan = !pick_v5 && !pick_bound && !pick_mreg && !pick_fold && !pick_supd && run_ok && sc_state == SC_REQ && !sc_repeat;
  wire eng_idle = eng_state == ES_IDLE;
  wire eng_abort = flush && eng_op != OP_MRD && eng_op != OP_MWR;

  assign v5_pop = eng_idle && pick_v5 && v5_queued;
  assign v5_clear = pend_clear && eng_v5_burst;
  assign uq_pop = eng_idle && pick_supd;
  assign pend_clear = eng_grant && eng_state == ES_WR && (eng_op == OP_FOLD || eng_op == OP_V5);
  assign mr_done = eng_state == ES_C4 && (eng_op == OP_MRD || eng_op == OP_MWR);

  wire eng_scan_done = eng_grant && eng_state == ES_WR && !eng_second && (eng_op == OP_COMMIT || eng_op == OP_DIRTY);

  // CALC 1: effective delay for folds, difference to the least delay for scan updates
  always @(posedge clk) begin
    if (eng_state == ES_C1) begin
      {c1_dm, c1_db} <= delay_step(e_dm, e_db, eng_j_valid, eng_j_negative, vc_bytes);
      c1_dbd <= slot_diff(e_db, least_db, vc_bytes);
      c1_dm0 <= mf_diff(e_dm, least_dm, e_db < least_db);
    end
  end

  // CALC 2: present stream position; the 16 ms third nearest the least delay
  wire [6:0] c2_near = (c1_dm0 >= 7'd80) ? c1_dm0 - 7'd80 : c1_dm0 + 7'd16;
  wire [1:0] c2_thirds = (!least_valid) ? 2'd0 : (c2_near >= 7'd64) ? 2'd2 : (c2_near >= 7'd32) ? 2'd1 : 2'd0;
  wire       c2_can_resolve = e_en && e_st == ST_UNRES && (least_valid || eng_free);

  always @(posedge clk) begin
    if (eng_state == ES_C2) begin
      c2_b <= slot_diff(r_slot, c1_db, vc_bytes);
      c2_mfm <= mf_diff(r_mf, c1_dm, r_slot < c1_db);
      c2_resolve <= c2_can_resolve;
      c2_dmd <= c2_can_resolve ? mf_less_thirds(c1_dm0, c2_thirds) : c1_dm0;
      c2_dmres <= mf_less_thirds(e_dm, c2_thirds);
      c2_thirds_taken <= c2_can_resolve ? c2_thirds : 2'd0;
    end
  end

  // CALC 3: multiframe of the latest K4; range and MFI checks
  wire       c3_aligned = e_en && (e_st == ST_ALIGNED || c2_resolve);
  wire       c3_neg = c2_dmd >= 7'd48;
  wire [8:0] c3_lin = (c2_dmd == 7'd0) ? {1'b0, c1_dbd} : {1'b0, c1_dbd} + {1'b0, vc_bytes};
  wire       c3_over = !c3_neg && (c2_dmd >= 7'd2 || c3_lin > delay_range);
  wire [1:0] c3_third = third_sum(e_mt, c2_thirds_taken);
  wire       c3_mfi_bad = mfi_wrong(e_sh2[10:6], c3_third, least_mfi, least_third);
  wire       c3_oor_now = c3_aligned && least_valid && (c3_over || c3_mfi_bad);

  always @(posedge clk) begin
    if (eng_state == ES_C3) begin
      c3_k <= (c2_b >= k4_byte) ? c2_mfm : (c2_mfm == 7'd0) ? 7'd95 : c2_mfm - 7'd1;
      c3_oor <= c3_oor_now;
      c3_writing <= c3_aligned && !e_sqm && !c3_oor_now;
    end
  end

  // CALC 4: fold of the K4 bits
  reg  [1:0]  f_st;
  reg         f_lom;
  reg         f_sqm;
  reg         f_oor;
  reg         f_miss;
  reg         f_err;
  reg  [6:0]  f_dm;
  reg  [10:0] f_sh1;
  reg  [10:0] f_sh2;
  reg  [1:0]  f_mt;
  reg         f_event_lom;
  reg         f_event_sqm;
  reg  [10:0] f_hist;
  reg  [7:0]  f_sum;
  reg         f_mismatch;
  reg         f_err_now;
  wire [4:0]  f_frame = c3_k[4:0];

  always @(*) begin
    f_st = e_st;
    f_lom = e_lom;
    f_sqm = e_sqm;
    f_oor = e_oor;
    f_miss = e_miss;
    f_err = e_err;
    f_dm = c1_dm;
    f_sh1 = e_sh1;
    f_sh2 = e_sh2;
    f_mt = e_mt;
    f_event_lom = 1'b0;
    f_event_sqm = 1'b0;
    f_hist = {e_sh1[9:0], eng_k4_bits[1]};
    f_sum = {1'b0, c1_dm} + {1'b0, c3_k};
    f_mismatch = eng_k4_bits[1] != (f_frame != 5'd0 && f_frame != 5'd10);
    f_err_now = (f_frame != 5'd0 && e_err) || f_mismatch;
    if (eng_k4_valid && e_en) begin
      if (e_st == ST_MFH) begin
        f_sh1 = f_hist;
        f_sh2 = {e_sh2[9:0], eng_k4_bits[0]};
        if (f_hist == MFAS) begin
          // the K4 just folded is multiframe 10 of its 16 ms multiframe
          f_st = ST_UNRES;
          if (f_sum >= 8'd106)
            f_dm = f_sum[6:0] - 7'd106;
          else if (f_sum >= 8'd10)
            f_dm = f_sum[6:0] - 7'd10;
          else
            f_dm = f_sum[6:0] + 7'd86;
          f_lom = 1'b0;
          f_oor = 1'b0;
          f_miss = 1'b0;
          f_err = 1'b0;
          f_sh1 = 11'd0;
          f_mt = 2'd0;
          f_sqm = f_sh2[5:0] != e_psq;
          f_event_sqm = f_sqm;
        end
      end else if (e_st[1] && f_frame <= 5'd10) begin
        f_sh1 = {(f_frame == 5'd0) ? 10'd0 : e_sh1[9:0], eng_k4_bits[0]};
        f_err = f_err_now;
        if (f_frame == 5'd10) begin
          f_sh2 = f_sh1;
          f_mt = c3_k[6:5];
          f_sqm = f_sh1[5:0] != e_psq;
          f_event_sqm = f_sqm && !e_sqm;
          f_err = 1'b0;
          f_miss = f_err_now;
          if (f_err_now && e_miss) begin
            f_st = ST_PTR;
            f_lom = 1'b1;
            f_sqm = 1'b0;
            f_oor = 1'b0;
            f_miss = 1'b0;
            f_event_lom = 1'b1;
            f_event_sqm = 1'b0;
          end
        end
      end
    end
  end

  wire [63:0] fold_data = {e_en, e_grp, e_psq, f_st, f_lom, f_sqm, f_oor, e_w, f_miss, f_err, f_dm, c1_db, f_sh1, f_sh2, 4'd0, f_mt};

  // CALC 4: member register
  wire        m_en = mr_en;
  wire [5:0]  m_grp = mr_grp;
  wire [5:0]  m_psq = mr_psq;
  wire        m_reset = m_en != e_en || !m_en;
  wire        m_drop = e_w && (!m_en || m_grp != e_grp);
  wire        m_aligned = e_st[1];
  wire [63:0] m_data = {m_en, m_grp, m_psq, 51'd0};
  wire [63:0] m_mask = M_CONFIG | (m_reset ? M_ALARMS : 64'd0) | (m_drop ? M_W : 64'd0);
  assign mr_rdata = mr_status ? {m_aligned, e_lom, e_sqm, e_oor, 7'd0, m_aligned ? e_sh2[10:6] : 5'd0, 2'd0, m_aligned ? e_sh2[5:0] : 6'd0, 8'd0}
                              : {e_en, 17'd0, e_grp, 2'd0, e_psq};

  // CALC 4: scan update and commit
  wire [1:0]  u_mt = c2_resolve ? third_sum(e_mt, c2_thirds_taken) : e_mt;
  wire [63:0] u_data = {13'd0, c2_resolve ? ST_ALIGNED : e_st, 1'b0, 1'b0, c3_oor, c3_writing, 2'd0, c2_resolve ? c2_dmres : e_dm, 34'd0, u_mt};
  wire [63:0] u_mask = M_ST | M_OOR | M_W | M_DM | M_MT;
  wire        g_dirty = eng_entry[G_DIRTY];
  wire        g_bv = eng_entry[G_BV];
  wire [8:0]  g_bound = eng_entry[8:0];
  wire        g_restart = sc_changed || g_dirty || bound_valid != g_bv || (bound_valid && bound_member != g_bound);
  wire        bound_switch = g_bv && bound_op_member != g_bound;
  wire        bound_op_done = eng_op == OP_BOUND && ((eng_state == ES_C4 && !bound_switch) || (eng_state == ES_WR && eng_grant));

  // A fold, scan update or member write that starts or stops a member's
  // writes is passed to the bound search of its group.
  wire        e_writing = e_en && e_st == ST_ALIGNED && e_w && !e_sqm;
  wire        f_writing = e_en && f_st == ST_ALIGNED && e_w && !f_sqm;
  wire        u_writing = e_en && (c2_resolve || e_st == ST_ALIGNED) && c3_writing && !e_sqm;
  wire        m_writing = e_writing && !m_reset && !m_drop;
  reg         eng_writer_change;
  reg  [5:0]  eng_writer_group;

  // ENGINE SEQUENCE
  reg eng_event_lom;
  reg eng_event_sqm;
  reg eng_event_oor;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state <= ES_IDLE;
      eng_op <= OP_V5;
      eng_second <= 1'b0;
      eng_event_lom <= 1'b0;
      eng_event_sqm <= 1'b0;
      eng_event_oor <= 1'b0;
      eng_writer_change <= 1'b0;
      scan_commit <= 1'b0;
    end else begin
      eng_event_lom <= 1'b0;
      eng_event_sqm <= 1'b0;
      eng_event_oor <= 1'b0;
      scan_commit <= 1'b0;
      if (eng_abort && !eng_idle) begin
        eng_state <= ES_IDLE;
        eng_second <= 1'b0;
        eng_writer_change <= 1'b0;
      end else begin
        case (eng_state)
          ES_IDLE: begin
            eng_second <= 1'b0;
            if (pick_v5) begin
              eng_op <= OP_V5;
              eng_state <= ES_WR;
            end else if (pick_bound) begin
              eng_op <= OP_BOUND;
              eng_state <= ES_RD;
            end else if (pick_mreg) begin
              eng_op <= (mr_write && !mr_status) ? OP_MWR : OP_MRD;
              eng_state <= ES_RD;
            end else if (pick_fold) begin
              eng_op <= OP_FOLD;
              eng_state <= ES_RD;
            end else if (pick_supd) begin
              eng_op <= OP_SUPD;
              eng_state <= ES_RD;
            end else if (pick_scan) begin
              eng_op <= sc_justified ? OP_DIRTY : OP_COMMIT;
              eng_state <= sc_justified ? ES_WR : ES_RD;
            end
          end
          ES_RD: begin
            if (eng_grant)
              eng_state <= ES_W1;
          end
          ES_W1: eng_state <= ES_W2;
          ES_W2: eng_state <= ES_CAP;
          ES_CAP: eng_state <= ES_C1;
          ES_C1: eng_state <= ES_C2;
          ES_C2: eng_state <= ES_C3;
          ES_C3: eng_state <= ES_C4;
          ES_C4: begin
            eng_writer_change <= (eng_op == OP_FOLD && f_writing != e_writing) ||
                                 (eng_op == OP_SUPD && u_writing != e_writing) ||
                                 (eng_op == OP_MWR && m_writing != e_writing);
            eng_writer_group <= e_grp;
            case (eng_op)
              OP_MRD:
                eng_state <= ES_IDLE;
              OP_MWR: begin
                eng_state <= ES_WR;
                eng_second <= m_drop;
              end
              OP_FOLD: begin
                eng_state <= ES_WR;
                eng_event_lom <= f_event_lom;
                eng_event_sqm <= f_event_sqm;
              end
              OP_SUPD: begin
                eng_state <= ES_WR;
                eng_event_oor <= c3_oor && !e_oor;
              end
              OP_BOUND: begin
                eng_state <= bound_switch ? ES_WR : ES_IDLE;
                scan_commit <= bound_switch;
              end
              default: begin
                eng_state <= ES_WR;
                scan_commit <= 1'b1;
              end
            endcase
          end
          default: begin
            if (eng_grant) begin
              eng_state <= eng_second ? ES_WR : ES_IDLE;
              eng_second <= 1'b0;
              eng_writer_change <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    case (eng_state)
      ES_IDLE: begin
        if (pick_v5) begin
          // restart the member's count at this V5; SH1 starts at all ones
          // because the alignment signal begins with a 0, and a history of
          // zeros would match it after ten K4 bytes with the MFI's first bit lost
          if (v5_queued) begin
            eng_addr <= v5_head[23:15];
            eng_v5_flagged <= 1'b0;
            eng_j_valid <= v5_head[25];
            eng_wdata <= {13'd0, ST_MFH, v5_head[24], 5'd0, v5_head[14:0], 11'h7ff, 17'd0};
            eng_mask_fields <= mask_fields((M_STATE & ~M_LOM) | (v5_head[24] ? M_LOM : 64'd0));
          end else begin
            // a flagged V5 is written a few rounds later, before any correction of the new count
            eng_addr <= v5_ptr;
            eng_v5_flagged <= 1'b1;
            eng_j_valid <= 1'b1;
            eng_wdata <= {13'd0, ST_MFH, v5_burst[15], 5'd0, v5_burst[14:0], 11'h7ff, 17'd0};
            eng_mask_fields <= mask_fields((M_STATE & ~M_LOM) | (v5_burst[15] ? M_LOM : 64'd0));
          end
        end else if (pick_bound) begin
          eng_addr <= {3'b111, bound_op_group};
        end else if (pick_mreg) begin
          eng_addr <= mr_member;
        end else if (pick_fold) begin
          eng_addr <= fold_ptr;
        end else if (pick_supd) begin
          eng_addr <= uq[uq_rd][9:1];
          eng_free <= uq[uq_rd][0];
        end else if (pick_scan) begin
          eng_addr <= {3'b111, sc_group};
          eng_wdata <= M_DIRTY;
          eng_mask_fields <= mask_fields(M_DIRTY);
        end
      end
      ES_RD: begin
        eng_k4_valid <= fold_k4_valid;
        eng_k4_bits <= fold_k4_bits;
        eng_j_valid <= eng_op == OP_FOLD && fold_j_valid;
        eng_j_negative <= fold_j_negative;
      end
      ES_CAP: begin
        eng_entry <= ctx_dout;
      end
      ES_C4: begin
        case (eng_op)
          OP_MWR: begin
            eng_wdata <= m_data;
            eng_mask_fields <= mask_fields(m_mask);
            eng_group <= e_grp;
          end
          OP_FOLD: begin
            eng_wdata <= fold_data;
            eng_mask_fields <= mask_fields(M_STATE);
          end
          OP_SUPD: begin
            eng_wdata <= u_data;
            eng_mask_fields <= mask_fields(u_mask);
          end
          OP_BOUND: begin
            eng_wdata <= {54'd0, 1'b1, bound_op_member};
            eng_mask_fields <= mask_fields(M_GROUP & ~M_DIRTY);
            scan_group <= bound_op_group;
            scan_running <= 1'b1;
            scan_bound <= bound_op_member;
            scan_restart <= 1'b1;
            scan_read_pointer <= rp_next;
          end
          default: begin
            eng_wdata <= {53'd0, 1'b0, bound_valid, bound_member};
            eng_mask_fields <= mask_fields(M_GROUP);
            scan_group <= sc_group;
            scan_running <= bound_valid;
            scan_bound <= bound_member;
            scan_restart <= g_restart;
            scan_read_pointer <= bound_valid ? rp_next : 11'd0;
          end
        endcase
      end
      ES_WR: begin
        if (eng_grant && eng_second) begin
          eng_addr <= {3'b111, eng_group};
          eng_wdata <= M_DIRTY;
          eng_mask_fields <= mask_fields(M_DIRTY);
        end
      end
      default: begin
      end
    endcase
  end

  // SCAN ISSUE
  // Members are read in bus order, so among equal delays the member whose
  // byte comes last in a round is the bound: its word completes last.
  reg  [1:0] dig_a;
  reg  [1:0] dig_k;
  reg  [2:0] dig_l;
  reg  [1:0] dig_n;
  reg        sc_issued;
  wire       dig_last = dig_a == 2'd3 && dig_k == 2'd2 && dig_l == 3'd6 && dig_n == (mode ? 2'd3 : 2'd2);
  wire [8:0] scan_vt15 = {7'd0, dig_a} * 9'd84 + {7'd0, dig_k} * 9'd28 + {4'd0, dig_l, 2'd0} + {7'd0, dig_n};
  wire [8:0] scan_vc12 = {7'd0, dig_a} * 9'd63 + {7'd0, dig_k} * 9'd21 + {6'd0, dig_l} * 9'd3 + {7'd0, dig_n};
  assign     scan_member = mode ? scan_vt15 : scan_vc12;

  reg  [2:0] sr_valid;
  reg  [8:0] sr_member [0:2];
  reg        sa_valid;
  reg        sb_valid;
  reg        sc_valid;
  reg        se_valid;
  wire       sd_push;
  assign     scan_wants = (sc_state == SC_P1 || sc_state == SC_P2) && !sc_issued && uq_count == 4'd0 && !sd_push && run_ok;
  wire       scan_pipe_busy = |sr_valid || sa_valid || sb_valid || sc_valid || se_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sr_valid <= 3'd0;
    else if (scan_abort)
      sr_valid <= 3'd0;
    else
      sr_valid <= {sr_valid[1:0], scan_grant};
  end

  always @(posedge clk) begin
    sr_member[0] <= scan_member;
    sr_member[1] <= sr_member[0];
    sr_member[2] <= sr_member[1];
  end

  // SCAN SA: CAPTURE
  reg  [8:0] sa_member;
  reg        sa_match;
  reg        sa_en;
  reg  [1:0] sa_st;
  reg        sa_sqm;
  reg        sa_oor;
  reg        sa_w;
  reg  [6:0] sa_dm;
  reg  [7:0] sa_db;
  reg  [4:0] sa_mfi;
  reg  [1:0] sa_mt;

  always @(posedge clk) begin
    sa_member <= sr_member[2];
    sa_match <= ctx_dout[E_GRP +: 6] == sc_group;
    sa_en <= ctx_dout[E_EN];
    sa_st <= ctx_dout[E_ST +: 2];
    sa_sqm <= ctx_dout[E_SQM];
    sa_oor <= ctx_dout[E_OOR];
    sa_w <= ctx_dout[E_W];
    sa_dm <= ctx_dout[E_DM +: 7];
    sa_db <= ctx_dout[E_DB +: 8];
    sa_mfi <= ctx_dout[E_SH2 + 6 +: 5];
    sa_mt <= ctx_dout[E_MT +: 2];
  end

  // SCAN SB: DIFFERENCE TO THE LEAST DELAY
  reg  [8:0] sb_member;
  reg        sb_match;
  reg        sb_en;
  reg  [1:0] sb_st;
  reg        sb_sqm;
  reg        sb_oor;
  reg        sb_w;
  reg  [6:0] sb_dm;
  reg  [7:0] sb_db;
  reg  [7:0] sb_dbd;
  reg  [6:0] sb_dm0;
  reg  [4:0] sb_mfi;
  reg  [1:0] sb_mt;

  always @(posedge clk) begin
    sb_member <= sa_member;
    sb_match <= sa_match;
    sb_en <= sa_en;
    sb_st <= sa_st;
    sb_sqm <= sa_sqm;
    sb_oor <= sa_oor;
    sb_w <= sa_w;
    sb_dm <= sa_dm;
    sb_db <= sa_db;
    sb_dbd <= slot_diff(sa_db, least_db, vc_bytes);
    sb_dm0 <= mf_diff(sa_dm, least_dm, sa_db < least_db);
    sb_mfi <= sa_mfi;
    sb_mt <= sa_mt;
  end

  // SCAN SC: NEAREST THIRD FOR UNRESOLVED MEMBERS
  reg  [8:0] sc_member;
  reg        sc_match;
  reg        sc_en;
  reg  [1:0] sc_st;
  reg        sc_sqm;
  reg        sc_oor;
  reg        sc_w;
  reg  [6:0] sc_dm;
  reg  [7:0] sc_db;
  reg  [7:0] sc_dbd;
  reg  [6:0] sc_dmd;
  reg  [4:0] sc_mfi;
  reg  [1:0] sc_third;

  wire [6:0] sb_near = (sb_dm0 >= 7'd80) ? sb_dm0 - 7'd80 : sb_dm0 + 7'd16;
  wire [1:0] sb_thirds = (sb_st != ST_UNRES) ? 2'd0 : (sb_near >= 7'd64) ? 2'd2 : (sb_near >= 7'd32) ? 2'd1 : 2'd0;

  always @(posedge clk) begin
    sc_member <= sb_member;
    sc_match <= sb_match;
    sc_en <= sb_en;
    sc_st <= sb_st;
    sc_sqm <= sb_sqm;
    sc_oor <= sb_oor;
    sc_w <= sb_w;
    sc_dm <= sb_dm;
    sc_db <= sb_db;
    sc_dbd <= sb_dbd;
    sc_dmd <= mf_less_thirds(sb_dm0, sb_thirds);
    sc_mfi <= sb_mfi;
    sc_third <= third_sum(sb_mt, sb_thirds);
  end

  // SCAN SE: RANGE
  reg  [8:0] se_member;
  reg        se_match;
  reg        se_en;
  reg  [1:0] se_st;
  reg        se_sqm;
  reg        se_oor;
  reg        se_w;
  reg  [6:0] se_dm;
  reg  [7:0] se_db;
  reg  [8:0] se_lin;
  reg  [14:0] se_key;
  reg        se_over;
  reg        se_mfi_bad;
  reg  [4:0] se_mfi;
  reg  [1:0] se_third;

  wire [8:0] sc_lin = (sc_dmd == 7'd0) ? {1'b0, sc_dbd} : {1'b0, sc_dbd} + {1'b0, vc_bytes};

  // Delay order key: the signed multiframe difference offset by 48, then the
  // slot difference. A newly resolved member may lie below the least delay.
  wire [6:0] sc_order = (sc_dmd >= 7'd48) ? sc_dmd - 7'd48 : sc_dmd + 7'd48;

  always @(posedge clk) begin
    se_member <= sc_member;
    se_match <= sc_match;
    se_en <= sc_en;
    se_st <= sc_st;
    se_sqm <= sc_sqm;
    se_oor <= sc_oor;
    se_w <= sc_w;
    se_dm <= sc_dm;
    se_db <= sc_db;
    se_lin <= sc_lin;
    se_key <= {sc_order, sc_dbd};
    se_over <= sc_dmd < 7'd48 && (sc_dmd >= 7'd2 || sc_lin > delay_range);
    se_mfi_bad <= mfi_wrong(sc_mfi, sc_third, least_mfi, least_third);
    se_mfi <= sc_mfi;
    se_third <= sc_third;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
      sb_valid <= 1'b0;
      sc_valid <= 1'b0;
      se_valid <= 1'b0;
    end else if (scan_abort) begin
      sa_valid <= 1'b0;
      sb_valid <= 1'b0;
      sc_valid <= 1'b0;
      se_valid <= 1'b0;
    end else begin
      sa_valid <= sr_valid[2];
      sb_valid <= sa_valid;
      sc_valid <= sb_valid;
      se_valid <= sc_valid;
    end
  end

  // SCAN SD: PASS 1 FINDS THE LEAST DELAY
  wire       sd_member = se_valid && se_match;
  wire       sd_resolved = se_en && se_st == ST_ALIGNED;
  wire [7:0] sd_raw = {1'b0, se_dm} - {1'b0, least_dm} - {7'd0, se_db < least_db};
  wire       sd_less = sd_raw[7] ? sd_raw >= 8'd208 : sd_raw >= 8'd48;
  wire       sd_least = sc_state == SC_P1 && sd_member && sd_resolved && (!least_valid || sd_less);

  // SCAN SD: PASS 2 DECIDES RANGE, WRITING AND BOUND
  wire       sd_aligned = se_en && se_st[1];
  wire       sd_unres = se_st == ST_UNRES;
  wire       sd_p2 = sc_state == SC_P2 && sd_member;
  wire       sd_free = sd_p2 && sd_aligned && sd_unres && !least_valid && !sc_free_used;
  wire       sd_resolve = sd_aligned && sd_unres && (least_valid || !sc_free_used);
  wire       sd_counted = sd_aligned && (!sd_unres || sd_resolve);
  wire       sd_oor = sd_counted && least_valid && (se_over || se_mfi_bad);
  wire       sd_writing = sd_counted && !se_sqm && !sd_oor;
  wire [14:0] sd_key = least_valid ? se_key : 15'd0;
  wire       sd_bound = sd_p2 && sd_writing && (!bound_valid || sd_key >= bound_key);
  assign     sd_push = sd_p2 && (sd_oor != se_oor || sd_writing != se_w || sd_resolve);
  assign     uq_push = sd_push && !scan_abort && !sc_justified;
  assign     uq_push_data = {se_member, sd_free};

  // SCAN SEQUENCE
  // A justification makes the pass's delays and bound stale up to the cycle
  // the commit is taken. A pass without a changed entry is then repeated,
  // one with changes marks its group dirty so that the next pass restarts it.
  assign     sc_justified = sc_bad || justify_seen || any_j;
  assign     sc_repeat = sc_justified && !sc_changed;
  wire       sc_next_group = sc_state == SC_WAIT && eng_scan_done && eng_op == OP_COMMIT;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_state <= SC_P1;
      sc_group <= 6'd0;
      sc_issued <= 1'b0;
      sc_bad <= 1'b0;
      sc_changed <= 1'b0;
      sc_free_used <= 1'b0;
      least_valid <= 1'b0;
      bound_valid <= 1'b0;
      bound_member <= 9'd0;
      dig_a <= 2'd0;
      dig_k <= 2'd0;
      dig_l <= 3'd0;
      dig_n <= 2'd0;
    end else if (scan_abort) begin
      sc_state <= SC_P1;
      sc_issued <= 1'b0;
      sc_bad <= 1'b0;
      least_valid <= 1'b0;
      dig_a <= 2'd0;
      dig_k <= 2'd0;
      dig_l <= 3'd0;
      dig_n <= 2'd0;
    end else begin
      if ((justify_seen || any_j) && sc_state != SC_WAIT)
        sc_bad <= 1'b1;

      if (scan_grant) begin
        dig_a <= dig_a + 2'd1;
        if (dig_a == 2'd3) begin
          dig_k <= (dig_k == 2'd2) ? 2'd0 : dig_k + 2'd1;
          if (dig_k == 2'd2) begin
            dig_l <= (dig_l == 3'd6) ? 3'd0 : dig_l + 3'd1;
            if (dig_l == 3'd6)
              dig_n <= dig_n + 2'd1;
          end
        end
        if (dig_last) begin
          sc_issued <= 1'b1;
          dig_n <= 2'd0;
        end
      end

      if (sd_least) begin
        least_valid <= 1'b1;
        least_dm <= se_dm;
        least_db <= se_db;
      end

      if (sd_free) begin
        sc_free_used <= 1'b1;
        rp_dm <= se_dm;
        rp_db <= se_db;
      end
      if (eng_grant && eng_state == ES_WR && eng_op == OP_SUPD && c3_writing != e_w)
        sc_changed <= 1'b1;
      if (sd_bound) begin
        bound_valid <= 1'b1;
        bound_member <= se_member;
        bound_key <= sd_key;
      end

      case (sc_state)
        SC_P1: begin
          if (sc_issued && !scan_pipe_busy) begin
            sc_state <= SC_P2;
            sc_issued <= 1'b0;
            sc_changed <= 1'b0;
            sc_free_used <= 1'b0;
            bound_valid <= 1'b0;
            bound_member <= 9'd0;
            rp_dm <= least_dm;
            rp_db <= least_db;
          end
        end
        SC_P2: begin
          if (sc_issued && !scan_pipe_busy)
            sc_state <= SC_DRAIN;
        end
        SC_DRAIN: begin
          if (uq_count == 4'd0 && !(eng_op == OP_SUPD && !eng_idle)) begin
            if (sc_repeat) begin
              sc_state <= SC_P1;
              sc_issued <= 1'b0;
              sc_bad <= 1'b0;
              least_valid <= 1'b0;
            end else begin
              sc_state <= SC_REQ;
            end
          end
        end
        SC_REQ: begin
          if (eng_idle && pick_scan) begin
            sc_state <= SC_WAIT;
          end else if (sc_repeat) begin
            sc_state <= SC_P1;
            sc_issued <= 1'b0;
            sc_bad <= 1'b0;
            least_valid <= 1'b0;
          end
        end
        default: begin
          if (eng_scan_done) begin
            sc_state <= SC_P1;
            sc_issued <= 1'b0;
            sc_bad <= 1'b0;
            least_valid <= 1'b0;
            if (sc_next_group)
              sc_group <= (sc_group == GROUPS - 1) ? 6'd0 : sc_group + 6'd1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (sd_least) begin
      least_mfi <= se_mfi;
      least_third <= se_third;
    end
  end

  // BOUND SEARCH
  // A justification of a writing member makes its group wanted until the
  // bound member has been found again from the bytes of one whole round.
  // Within a round the most delayed byte comes last in position, and on equal
  // delay the later byte wins, which is the bound member's rule. A changed
  // bound restarts the group through the commit port and is written to the
  // group entry, so the next scan commit agrees. One group is searched at a
  // time, the others wait in search_wanted. The tracker keeps a row that
  // completes while its group is wanted for four round boundaries, which
  // covers two members of the group justifying in opposite directions, so
  // the wait never holds rows that are already complete. A member that
  // starts or stops writing during a search makes its result stale, so the
  // search is run again, and a result not yet taken by the engine is dropped.
  localparam [1:0] SS_IDLE = 2'd0;
  localparam [1:0] SS_ARM = 2'd1;
  localparam [1:0] SS_RUN = 2'd2;

  function delay_below;
    input [6:0] a_dm;
    input [7:0] a_db;
    input [6:0] b_dm;
    input [7:0] b_db;
    reg   [7:0] raw;
    begin
      raw = {1'b0, a_dm} - {1'b0, b_dm} - {7'd0, a_db < b_db};
      delay_below = raw[7] ? raw >= 8'd208 : raw >= 8'd48;
    end
  endfunction

  reg  [GROUPS-1:0] search_wanted;
  reg  [GROUPS-1:0] search_free;
  reg  [5:0]        search_next;
  integer           pick;

  wire [GROUPS-1:0] search_busy = (search_state == SS_IDLE) ? {GROUPS{1'b0}} : {{(GROUPS-1){1'b0}}, 1'b1} << search_group;
  wire [GROUPS-1:0] op_busy = bound_op_valid ? {{(GROUPS-1){1'b0}}, 1'b1} << bound_op_group : {GROUPS{1'b0}};

  // lowest waiting group
  always @* begin
    search_free = search_wanted & ~search_busy & ~op_busy;
    search_next = 6'd0;
    for (pick = GROUPS - 1; pick >= 0; pick = pick - 1)
      if (search_free[pick])
        search_next = pick[5:0];
  end

  // A context write reaches the search's byte reads four cycles later, and
  // ops are further apart than that, so one group register suffices.
  reg  [3:0] writer_pipe;
  reg  [5:0] writer_group;
  wire       writer_changed = eng_grant && eng_state == ES_WR && eng_writer_change;
  wire       writer_seen = writer_pipe[3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      writer_pipe <= 4'd0;
    else
      writer_pipe <= {writer_pipe[2:0], writer_changed};
  end

  always @(posedge clk) begin
    if (writer_changed)
      writer_group <= eng_writer_group;
  end

  wire       bound_op_taken = (eng_op == OP_BOUND && !eng_idle) || (eng_idle && pick_bound);
  wire       search_stale = writer_seen && search_state != SS_IDLE && writer_group == search_group;
  wire       bound_op_stale = writer_seen && bound_op_valid && !bound_op_taken && writer_group == bound_op_group;

  wire       search_any = |search_free;
  wire       s5_justify = s5_valid && s5_kind[1] && s5_writing;
  wire       s5_round = s5_valid && s5_slot != search_slot;
  wire       search_again = s5_justify && search_state != SS_IDLE && s5_grp == search_group;
  wire       search_end = search_state == SS_RUN && s5_round && !search_again && !search_stale;
  wire       search_handover = search_end && !bound_op_valid;
  wire       search_start = (search_state == SS_ARM && s5_round && !search_again && !search_stale) || (search_handover && search_any);
  wire [5:0] search_target = search_end ? search_next : search_group;
  wire       search_hit = s5_valid && s5_kind != 2'b11 && s5_writing && s5_grp == search_target;
  wire       search_lags = !search_found || !delay_below(s5_dm, s5_db, search_dm, search_db);
  wire       search_leads = !search_found || delay_below(s5_dm, s5_db, search_lead_dm, search_lead_db);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SS_IDLE;
      search_group <= 6'd0;
      search_slot <= 8'd0;
      search_found <= 1'b0;
      search_wanted <= {GROUPS{1'b0}};
      bound_op_valid <= 1'b0;
      bound_op_again <= 1'b0;
    end else if (scan_abort) begin
      search_state <= SS_IDLE;
      search_found <= 1'b0;
      search_wanted <= {GROUPS{1'b0}};
      bound_op_valid <= 1'b0;
      bound_op_again <= 1'b0;
    end else begin
      if (s5_valid)
        search_slot <= s5_slot;

      // held groups
      for (pick = 0; pick < GROUPS; pick = pick + 1) begin
        if (search_handover && !search_found && search_group == pick[5:0])
          search_wanted[pick] <= 1'b0;
        if (bound_op_done && !bound_op_again && bound_op_group == pick[5:0])
          search_wanted[pick] <= 1'b0;
        if (s5_justify && s5_grp == pick[5:0])
          search_wanted[pick] <= 1'b1;
      end

      // search sequence
      case (search_state)
        SS_IDLE: begin
          if (search_any) begin
            search_state <= SS_ARM;
            search_group <= search_next;
          end
        end
        SS_ARM: begin
          if (s5_round)
            search_state <= SS_RUN;
        end
        default: begin
          if (search_end) begin
            if (bound_op_valid)
              search_state <= SS_ARM;
            else if (search_any)
              search_group <= search_next;
            else
              search_state <= SS_IDLE;
          end
        end
      endcase
      if (search_again || search_stale)
        search_state <= SS_ARM;

      // candidate
      if (search_start)
        search_found <= search_hit;
      else if (search_state == SS_RUN && search_hit)
        search_found <= 1'b1;

      // result handed to the engine
      if (search_handover)
        bound_op_valid <= search_found;
      else if (bound_op_done || bound_op_stale)
        bound_op_valid <= 1'b0;
      if (search_handover)
        bound_op_again <= 1'b0;
      else if (s5_justify && bound_op_valid && s5_grp == bound_op_group)
        bound_op_again <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (search_hit && (search_start || (search_state == SS_RUN && !search_end && search_lags))) begin
      search_member <= s5_member;
      search_dm <= s5_dm;
      search_db <= s5_db;
    end
    if (search_hit && (search_start || (search_state == SS_RUN && !search_end && search_leads))) begin
      search_lead_dm <= s5_dm;
      search_lead_db <= s5_db;
    end
    if (search_handover) begin
      bound_op_group <= search_group;
      bound_op_member <= search_member;
      bound_op_lead_dm <= search_lead_dm;
      bound_op_lead_db <= search_lead_db;
    end
  end

  assign group_hold = search_wanted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_tick <= 1'b0;
    else
      round_tick <= s5_round;
  end

  // READ POINTER AT RESTART
  // The least-delayed member's next whole word, computed all the time from
  // the latest round so that a commit takes it without waiting.
  reg  [7:0]  rp_b;
  reg  [6:0]  rp_mfm;
  wire [10:0] rp_word;

  // A bound switch takes the pointer from the search's least-delayed member.
  // The operation lasts longer than this pipeline, so each commit sees its own.
  wire        rp_search = eng_op == OP_BOUND;
  wire [6:0]  rp_from_dm = rp_search ? bound_op_lead_dm : rp_dm;
  wire [7:0]  rp_from_db = rp_search ? bound_op_lead_db : rp_db;

  always @(posedge clk) begin
    rp_b <= slot_diff(r_slot, rp_from_db, vc_bytes);
    rp_mfm <= mf_diff(r_mf, rp_from_dm, r_slot < rp_from_db);
    rp_next <= (rp_word == lap_last) ? 11'd0 : rp_word + 11'd1;
  end

  slot_demapper_position u_read_pointer (
    .clk(clk),
    .mode(mode),
    .multiframe(rp_mfm),
    .byte_number(rp_b),
    .word(rp_word),
    .lane()
  );

  // EVENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_parity <= 1'b0;
      event_overflow <= 1'b0;
      event_alignment <= 1'b0;
      event_lom <= 1'b0;
      event_sqm <= 1'b0;
      event_oor <= 1'b0;
    end else begin
      event_parity <= s1_valid && s1_parity;
      event_overflow <= s1_valid && s1_overflow;
      event_alignment <= s1_valid && s1_align;
      event_lom <= eng_event_lom || ((v5_push || v5_mark) && s6_st[1]);
      event_sqm <= eng_event_sqm;
      event_oor <= eng_event_oor;
    end
  end

endmodule

// Per-member K4 bits, justification corrections and V5 restarts waiting to be written into the context.
module slot_demapper_pending (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       flush,
  input  wire       k4_set,
  input  wire [8:0] k4_member,
  input  wire [1:0] k4_bits,
  input  wire       v5_set,          // member as for K4
  input  wire       j_set,
  input  wire [8:0] j_member,
  input  wire       j_negative,
  input  wire       clear,
  input  wire [8:0] clear_member,
  input  wire       clear_k4,
  input  wire       clear_j,
  input  wire       clear_v5,
  input  wire [8:0] read_member,
  output wire       read_j_valid,
  output wire       read_j_negative,
  input  wire [8:0] fold_member,
  output wire       fold_valid,
  output wire       fold_k4_valid,
  output wire [1:0] fold_k4_bits,
  output wire       fold_j_valid,
  output wire       fold_j_negative,
  input  wire [8:0] v5_member,
  output wire       v5_valid,
  output wire       any_j
);

  localparam MEMBERS = 336;

  reg [MEMBERS-1:0] k4_valid;
  reg [MEMBERS-1:0] k4_bit1;
  reg [MEMBERS-1:0] k4_bit2;
  reg [MEMBERS-1:0] j_valid;
  reg [MEMBERS-1:0] j_sign;
  reg [MEMBERS-1:0] v5_flag;

  // ONE-HOT DECODERS
  // Two-level: 21 blocks of 16 members, one AND gate per member and port.
  reg  [20:0] k4_block;
  reg  [20:0] v5_block;
  reg  [15:0] k4_word;
  reg  [20:0] j_block;
  reg  [15:0] j_word;
  reg  [20:0] clear_block;
  reg  [15:0] clear_word;
  integer d;

  always @(*) begin
    for (d = 0; d < 21; d = d + 1) begin
      k4_block[d] = k4_set && k4_member[8:4] == d[4:0];
      v5_block[d] = v5_set && k4_member[8:4] == d[4:0];
      j_block[d] = j_set && j_member[8:4] == d[4:0];
      clear_block[d] = clear && clear_member[8:4] == d[4:0];
    end
    for (d = 0; d < 16; d = d + 1) begin
      k4_word[d] = k4_member[3:0] == d[3:0];
      j_word[d] = j_member[3:0] == d[3:0];
      clear_word[d] = clear_member[3:0] == d[3:0];
    end
  end

  wire [MEMBERS-1:0] k4_hit;
  wire [MEMBERS-1:0] v5_hit;
  wire [MEMBERS-1:0] j_hit;
  wire [MEMBERS-1:0] clear_hit;
  genvar m;

  generate
    for (m = 0; m < MEMBERS; m = m + 1) begin : decode
      assign k4_hit[m] = k4_block[m / 16] && k4_word[m % 16];
      assign v5_hit[m] = v5_block[m / 16] && k4_word[m % 16];
      assign j_hit[m] = j_block[m / 16] && j_word[m % 16];
      assign clear_hit[m] = clear_block[m / 16] && clear_word[m % 16];
    end
  endgenerate

  wire [MEMBERS-1:0] k4_keep = k4_valid & ~(clear_k4 ? clear_hit : {MEMBERS{1'b0}});
  wire [MEMBERS-1:0] j_keep = j_valid & ~(clear_j ? clear_hit : {MEMBERS{1'b0}});
  wire [MEMBERS-1:0] v5_keep = v5_flag & ~(clear_v5 ? clear_hit : {MEMBERS{1'b0}});

  // FLAGS
  // A member justifies at most once a multiframe, long after its last fold.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k4_valid <= {MEMBERS{1'b0}};
      j_valid <= {MEMBERS{1'b0}};
      v5_flag <= {MEMBERS{1'b0}};
    end else if (flush) begin
      k4_valid <= {MEMBERS{1'b0}};
      j_valid <= {MEMBERS{1'b0}};
      v5_flag <= {MEMBERS{1'b0}};
    end else begin
      k4_valid <= k4_hit | k4_keep;
      j_valid <= j_hit | j_keep;
      v5_flag <= v5_hit | v5_keep;
    end
  end

  // VALUES

  generate
    for (m = 0; m < MEMBERS; m = m + 1) begin : member
      always @(posedge clk) begin
        if (k4_hit[m]) begin
          k4_bit1[m] <= k4_bits[1];
          k4_bit2[m] <= k4_bits[0];
        end
        if (j_hit[m])
          j_sign[m] <= j_negative;
      end
    end
  endgenerate

  // LOOKAHEAD
  // fold_valid and v5_valid select the engine's next operation, so both come
  // from flip-flops. Each is formed a cycle early from the next flag state at
  // its pointer and at the member after it. The owner of a pointer must step
  // it in exactly the cycles where its output is low, flush cycles aside.
  reg        fold_pending;
  reg        v5_pending;
  wire [8:0] fold_after = (fold_member == MEMBERS - 1) ? 9'd0 : fold_member + 9'd1;
  wire [8:0] v5_after = (v5_member == MEMBERS - 1) ? 9'd0 : v5_member + 9'd1;

  wire       fold_here_set = (k4_set && k4_member == fold_member) || (j_set && j_member == fold_member);
  wire       fold_here_clear = clear && clear_member == fold_member;
  wire       fold_here_k4 = k4_valid[fold_member] && !(fold_here_clear && clear_k4);
  wire       fold_here_j = j_valid[fold_member] && !(fold_here_clear && clear_j);
  wire       fold_here_next = fold_here_set || fold_here_k4 || fold_here_j;

  wire       fold_after_set = (k4_set && k4_member == fold_after) || (j_set && j_member == fold_after);
  wire       fold_after_clear = clear && clear_member == fold_after;
  wire       fold_after_k4 = k4_valid[fold_after] && !(fold_after_clear && clear_k4);
  wire       fold_after_j = j_valid[fold_after] && !(fold_after_clear && clear_j);
  wire       fold_after_next = fold_after_set || fold_after_k4 || fold_after_j;

  wire       v5_here_set = v5_set && k4_member == v5_member;
  wire       v5_here_clear = clear && clear_v5 && clear_member == v5_member;
  wire       v5_here_next = v5_here_set || (v5_flag[v5_member] && !v5_here_clear);

  wire       v5_after_set = v5_set && k4_member == v5_after;
  wire       v5_after_clear = clear && clear_v5 && clear_member == v5_after;
  wire       v5_after_next = v5_after_set || (v5_flag[v5_after] && !v5_after_clear);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= 1'b0;
      v5_pending <= 1'b0;
    end else if (flush) begin
      fold_pending <= 1'b0;
      v5_pending <= 1'b0;
    end else begin
      fold_pending <= fold_pending ? fold_here_next : fold_after_next;
      v5_pending <= v5_pending ? v5_here_next : v5_after_next;
    end
  end

  assign fold_valid = fold_pending;
  assign v5_valid = v5_pending;

  // READ PORTS
  assign read_j_valid = j_valid[read_member];
  assign read_j_negative = j_sign[read_member];
  assign fold_k4_valid = k4_valid[fold_member];
  assign fold_k4_bits = {k4_bit1[fold_member], k4_bit2[fold_member]};
  assign fold_j_valid = j_valid[fold_member];
  assign fold_j_negative = j_sign[fold_member];
  assign any_j = |j_valid;

endmodule

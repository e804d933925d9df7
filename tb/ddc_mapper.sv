`timescale 1ns/1ps

module ddc_mapper (
  input  logic        egr_clk,
  input  logic [15:0] egr_data,
  input  logic [5:0]  egr_tag,
  input  logic        egr_par,
  input  logic        egr_valid,
  output logic        egr_ready
);

  import ddc_reference_pkg::*;
  import ddc_bench_pkg::*;

  // CONTROLS
  bit      enable;                    // judge the port
  bit      vt;
  real     egress_period;
  int      members [GROUPS_MAX];      // 0 for a group that must not appear
  logic [63:0] masked [GROUPS_MAX];   // members whose bytes are not judged
  logic [63:0] absent [GROUPS_MAX];   // members that must never write
  realtime judge_from [GROUPS_MAX];   // rows are judged from this time on
  realtime jumps_until [GROUPS_MAX];  // a row may jump if the previous one came before this
  bit      valid_forbidden;           // egr_valid must stay low
  string   forbidden_reason;

  // GROUP STATE
  int      last_row [GROUPS_MAX];
  realtime last_row_time [GROUPS_MAX];
  int      rows [GROUPS_MAX];           // rows judged and found right
  int      blocks [GROUPS_MAX];         // every whole block
  int      jumps [GROUPS_MAX];
  int      bad_blocks [GROUPS_MAX];         // wrong or out of order, only the first few are printed
  realtime watch_from [GROUPS_MAX];   // first row accepted from this time on is kept, 0 for none
  int      watched_row [GROUPS_MAX];
  realtime row_time [GROUPS_MAX][1200]; // last time each row was accepted

  // BLOCK BEING RECEIVED
  int          block_group;
  int          block_fill;
  logic [7:0]  block [512];

  // THROUGHPUT
  bit      measuring;
  bit      delivered [GROUPS_MAX][1200];
  longint  words;

  // READY
  longint  edge_count;
  longint  drop_edge;                 // edge after which ready was driven low, -1 if high
  int      words_after_drop;
  int      most_after_drop;
  int      drops;

  // SAMPLE
  logic [15:0] sample_data;
  logic [5:0]  sample_tag;
  logic        sample_par;
  logic        sample_valid;
  bit          sample_fresh;
  realtime     last_rise;

  initial begin
    enable = 1'b0;
    vt = 1'b0;
    egress_period = 19.416;
    valid_forbidden = 1'b0;
    forbidden_reason = "";
    measuring = 1'b0;
    words = 0;
    egr_ready = 1'b1;
    edge_count = 0;
    drop_edge = -1;
    words_after_drop = 0;
    most_after_drop = 0;
    drops = 0;
    sample_fresh = 1'b0;
    last_rise = 0.0;
    block_group = -1;
    block_fill = 0;
    for (int g = 0; g < GROUPS_MAX; g++) begin
      members[g] = 0;
      masked[g] = 64'd0;
      absent[g] = 64'd0;
      judge_from[g] = 0.0;
      jumps_until[g] = 0.0;
      last_row[g] = -1;
      last_row_time[g] = 0.0;
      rows[g] = 0;
      blocks[g] = 0;
      jumps[g] = 0;
      bad_blocks[g] = 0;
      watch_from[g] = 0.0;
      watched_row[g] = -1;
    end
  end

  // A reset or hold cut the block in flight; the next row of each group may jump
  task automatic flush();
    block_group = -1;
    block_fill = 0;
    for (int g = 0; g < GROUPS_MAX; g++)
      last_row[g] = -1;
  endtask

  task automatic forget_groups();
    flush();
    for (int g = 0; g < GROUPS_MAX; g++) begin
      members[g] = 0;
      masked[g] = 64'd0;
      absent[g] = 64'd0;
      judge_from[g] = 0.0;
      jumps_until[g] = 0.0;
    end
  endtask

  task automatic set_group(input int group, input int n);
    members[group] = n;
    masked[group] = 64'd0;
    absent[group] = 64'd0;
    last_row[group] = -1;
  endtask

  task automatic start_measure();
    for (int g = 0; g < GROUPS_MAX; g++)
      for (int p = 0; p < 1200; p++)
        delivered[g][p] = 1'b0;
    measuring = 1'b1;
  endtask

  // READY DRIVE
  // Ready falls d ns after an edge of egr_clk, stays low for a number of edges and rises d2 after one.
  task automatic drop_ready(input real fall_ns, input int low_edges, input real rise_ns);
    @(posedge egr_clk);
    #(fall_ns);
    egr_ready = 1'b0;
    drop_edge = edge_count;
    words_after_drop = 0;
    drops++;
    repeat (low_edges) @(posedge egr_clk);
    #(rise_ns);
    egr_ready = 1'b1;
    if (words_after_drop > most_after_drop)
      most_after_drop = words_after_drop;
    if (words_after_drop > 2)
      fail($sformatf("%0d words sent after egr_ready fell %0.2f ns after an edge (at most two)",
                     words_after_drop, fall_ns));
    drop_edge = -1;
  endtask

  // PORT
  always @(negedge egr_clk) begin
    sample_data = egr_data;
    sample_tag = egr_tag;
    sample_par = egr_par;
    sample_valid = egr_valid;
    sample_fresh = 1'b1;
  end

  always @(posedge egr_clk) begin
    edge_count++;
    if (enable && sample_fresh) begin
      if (last_rise > 0.0 && (($realtime - last_rise) > egress_period * 1.001 ||
                              ($realtime - last_rise) < egress_period * 0.999))
        fail($sformatf("egr_clk period %0.3f ns, expected %0.3f", $realtime - last_rise, egress_period));
      if (sample_par !== ~^{sample_data, sample_tag})
        fail($sformatf("egr_par %b is not odd parity over data 0x%04h and tag %0d", sample_par, sample_data, sample_tag));
      if (sample_valid === 1'b1) begin
        if (valid_forbidden)
          fail($sformatf("egr_valid high %s", forbidden_reason));
        if (drop_edge >= 0 && edge_count > drop_edge && egr_ready == 1'b0)
          words_after_drop++;
        take(sample_tag, sample_data);
      end
    end
    last_rise = enable ? $realtime : 0.0;
    sample_fresh = 1'b0;
  end

  task automatic take(input int tag, input logic [15:0] data);
    words++;
    if (block_fill == 0) begin
      if (tag >= GROUPS_MAX || members[tag] == 0) begin
        fail($sformatf("word 0x%04h carries tag %0d of a group that is not running", data, tag));
        return;
      end
      block_group = tag;
    end else if (tag != block_group) begin
      fail($sformatf("word with tag %0d inside a block of group %0d after %0d bytes", tag, block_group, block_fill));
      block_fill = 0;
      block_group = tag;
      if (members[tag] == 0)
        return;
    end
    block[block_fill] = data[15:8];
    block[block_fill + 1] = data[7:0];
    block_fill += 2;
    if (block_fill >= 8 * members[block_group]) begin
      finish_block(block_group);
      block_fill = 0;
      block_group = -1;
    end
  endtask

  function automatic bit block_is_row(input int group, input int row);
    int n;
    n = members[group];
    for (int i = 0; i < 8 * n; i++)
      if (!masked[group][i % n] && block[i] != block_byte(vt, group, n, row, i))
        return 1'b0;
    return 1'b1;
  endfunction

  // Row whose content the block carries, -1 if none
  function automatic int find_row(input int group);
    int n, checked;
    bit good;
    n = members[group];
    for (int row = 0; row < lap_words(vt); row++) begin
      good = 1'b1;
      checked = 0;
      for (int i = 0; i < 8 * n && checked < 6 && good; i++)
        if (!masked[group][i % n]) begin
          good = (block[i] == block_byte(vt, group, n, row, i));
          checked++;
        end
      if (good && block_is_row(group, row))
        return row;
    end
    return -1;
  endfunction

  // Row that sequence number s's own eight bytes match, -1 if none
  function automatic int member_row(input int group, input int sequence_number);
    int n;
    bit good;
    n = members[group];
    for (int row = 0; row < lap_words(vt); row++) begin
      good = 1'b1;
      for (int k = 0; k < 8 && good; k++)
        good = (block[k * n + sequence_number] == block_byte(vt, group, n, row, k * n + sequence_number));
      if (good)
        return row;
    end
    return -1;
  endfunction

  // Row that most sequence numbers carry
  function automatic int likely_row(input int group);
    int best, votes, own, count;
    best = 0;
    votes = 0;
    for (int s = 0; s < members[group] && s < 8; s++)
      if (!masked[group][s]) begin
        own = member_row(group, s);
        count = 0;
        for (int t = 0; t < members[group] && t < 8; t++)
          if (!masked[group][t] && member_row(group, t) == own)
            count++;
        if (own >= 0 && count > votes) begin
          best = own;
          votes = count;
        end
      end
    return best;
  endfunction

  task automatic explain(input int group, input int row);
    int n, wrong, shown;
    string text;
    n = members[group];
    wrong = 0;
    shown = 0;
    text = "";
    for (int i = 0; i < 8 * n; i++)
      if (!masked[group][i % n] && block[i] != block_byte(vt, group, n, row, i)) begin
        if (wrong == 0)
          text = $sformatf("first at byte %0d (sequence %0d, byte %0d): 0x%02h, expected 0x%02h",
                           i, i % n, i / n, block[i], block_byte(vt, group, n, row, i));
        wrong++;
      end
    fail($sformatf("group %0d block for row %0d: %0d of %0d bytes wrong, %s", group, row, wrong, 8 * n, text));
    for (int s = 0; s < n && shown < 8; s++)
      if (!masked[group][s]) begin
        int own;
        own = member_row(group, s);
        if (own != row) begin
          note($sformatf("  sequence %0d carries row %0d", s, own));
          shown++;
        end
      end
  endtask

  // A member that never writes leaves its buffer slots as they were, so none of its own words
  // may appear in any block, at any lap position
  task automatic check_absent(input int group);
    int own;
    for (int s = 0; s < members[group]; s++)
      if (absent[group][s]) begin
        own = member_row(group, s);
        if (own >= 0) begin
          bad_blocks[group]++;
          if (bad_blocks[group] <= 3)
            fail($sformatf("group %0d block after row %0d carries the words of row %0d of sequence %0d, which must never write",
                           group, last_row[group], own, s));
        end
      end
  endtask

  // Before its members have settled, a group's rows may carry bytes of members not yet writing
  task automatic finish_block(input int group);
    int expected, found, step;
    bit jump_allowed;
    blocks[group]++;
    if (absent[group] != 64'd0)
      check_absent(group);
    if ($realtime < judge_from[group]) begin
      found = find_row(group);
      if (found >= 0)
        accept(group, found);
      else
        last_row[group] = -1;
      return;
    end
    expected = (last_row[group] >= 0) ? (last_row[group] + 1) % lap_words(vt) : -1;
    if (expected >= 0 && block_is_row(group, expected)) begin
      accept(group, expected);
      return;
    end
    found = find_row(group);
    jump_allowed = (last_row[group] < 0) || (last_row_time[group] < jumps_until[group]);
    // A restart moves the read pointer to the least-delayed member's next whole word, which lies
    // ahead of every row already read, so a row sent again or one from before is never a restart.
    step = (last_row[group] >= 0) ? (found - last_row[group] + lap_words(vt)) % lap_words(vt) : 1;
    if (found >= 0) begin
      if (!jump_allowed) begin
        bad_blocks[group]++;
        if (bad_blocks[group] <= 3)
          fail($sformatf("group %0d sent row %0d after row %0d (rows must follow in order)", group, found, last_row[group]));
      end
      else if (step == 0 || step > lap_words(vt) / 2) begin
        bad_blocks[group]++;
        if (bad_blocks[group] <= 3)
          fail($sformatf("group %0d sent row %0d after row %0d (a restart never goes back)", group, found, last_row[group]));
      end
      else if (last_row[group] >= 0)
        note($sformatf("group %0d restarted: row %0d after row %0d", group, found, last_row[group]));
      jumps[group]++;
      accept(group, found);
    end else begin
      bad_blocks[group]++;
      if (bad_blocks[group] <= 3)
        explain(group, (expected >= 0) ? expected : likely_row(group));
    end
  endtask

  task automatic watch(input int group, input realtime from);
    watch_from[group] = from;
    watched_row[group] = -1;
  endtask

  task automatic accept(input int group, input int row);
    if (watch_from[group] > 0.0 && $realtime >= watch_from[group] && watched_row[group] < 0)
      watched_row[group] = row;
    last_row[group] = row;
    last_row_time[group] = $realtime;
    row_time[group][row] = $realtime;
    rows[group]++;
    if (measuring)
      delivered[group][row] = 1'b1;
  endtask

  // Blocks past the printed ones still fail the run
  task automatic report();
    for (int g = 0; g < GROUPS_MAX; g++)
      if (bad_blocks[g] > 3)
        fail($sformatf("group %0d: %0d blocks wrong or out of order in all (%0d right)", g, bad_blocks[g], rows[g]));
  endtask

endmodule

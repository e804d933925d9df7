// Group tracker and read engine: row grants, same-cycle advance, round robin and bank addresses.
`timescale 1ns/1ps
module group_tracker_tb;

  localparam GROUPS = 48;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg mode = 1'b0;
  reg egress_reset = 1'b0;

  always #4.854 clk = ~clk;

  // DUT SIGNALS

  reg         grp_write = 1'b0;
  reg  [5:0]  grp_index = 6'd0;
  reg  [31:0] grp_wdata = 32'd0;
  reg  [5:0]  grp_read_index = 6'd0;
  wire [63:0] grp_rdata;

  reg         scan_commit = 1'b0;
  reg  [5:0]  scan_group = 6'd0;
  reg         scan_running = 1'b0;
  reg  [8:0]  scan_bound = 9'd0;
  reg         scan_restart = 1'b0;
  reg  [10:0] scan_read_pointer = 11'd0;

  reg         wr_done = 1'b0;
  reg  [5:0]  wr_done_group = 6'd0;
  reg  [10:0] wr_done_position = 11'd0;
  reg         wr_done_generation = 1'b0;

  reg  [5:0]  lookup_group = 6'd0;
  wire [12:0] lookup_base;
  wire [6:0]  lookup_count;
  wire [8:0]  lookup_bound;
  wire        lookup_running;
  wire        lookup_generation;

  reg  [3:0]  row_free;
  wire        row_last;
  wire        row_grant;
  wire [1:0]  row_buffer;
  wire [5:0]  row_group;
  wire [6:0]  row_count;
  wire [12:0] row_base;
  wire [10:0] row_pointer;

  wire        bank_rd_valid;
  wire [12:0] bank_rd_addr;
  reg         bank_rd_data_valid;
  reg  [63:0] bank_rd_data;

  wire        word_valid;
  wire [1:0]  word_buffer;
  wire [5:0]  word_sequence;
  wire        word_last;
  wire [63:0] word_data;

  group_tracker #(.GROUPS(GROUPS)) dut (
    .clk(clk), .rst_n(rst_n), .mode(mode), .egress_reset(egress_reset),
    .grp_write(grp_write), .grp_index(grp_index), .grp_wdata(grp_wdata),
    .grp_read_index(grp_read_index), .grp_rdata(grp_rdata),
    .scan_commit(scan_commit), .scan_group(scan_group), .scan_running(scan_running),
    .scan_bound(scan_bound), .scan_restart(scan_restart), .scan_read_pointer(scan_read_pointer),
    .wr_done(wr_done), .wr_done_group(wr_done_group), .wr_done_position(wr_done_position),
    .wr_done_generation(wr_done_generation),
    .lookup_group(lookup_group), .lookup_base(lookup_base), .lookup_count(lookup_count),
    .lookup_bound(lookup_bound), .lookup_running(lookup_running), .lookup_generation(lookup_generation),
    .row_free(row_free), .row_last(row_last), .row_grant(row_grant), .row_buffer(row_buffer),
    .row_group(row_group), .row_count(row_count), .row_base(row_base), .row_pointer(row_pointer)
  );

  read_engine engine (
    .clk(clk), .rst_n(rst_n), .mode(mode), .egress_reset(egress_reset),
    .row_grant(row_grant), .row_buffer(row_buffer), .row_count(row_count),
    .row_base(row_base), .row_pointer(row_pointer), .row_last(row_last),
    .bank_rd_valid(bank_rd_valid), .bank_rd_addr(bank_rd_addr),
    .bank_rd_data_valid(bank_rd_data_valid), .bank_rd_data(bank_rd_data),
    .word_valid(word_valid), .word_buffer(word_buffer), .word_sequence(word_sequence),
    .word_last(word_last), .word_data(word_data)
  );

  // BANK MODEL

  // Read data is the word address, three cycles after the request.
  reg        bank_valid_1, bank_valid_2;
  reg [12:0] bank_addr_1, bank_addr_2;

  always @(posedge clk) begin
    bank_valid_1 <= bank_rd_valid;
    bank_addr_1 <= bank_rd_addr;
    bank_valid_2 <= bank_valid_1;
    bank_addr_2 <= bank_addr_1;
    bank_rd_data_valid <= bank_valid_2;
    bank_rd_data <= {51'd0, bank_addr_2};
  end

  // ROW BUFFER MODEL

  // A buffer is taken at the grant and freed release_delay cycles after its
  // last word arrives; hold_buffers keeps every buffer busy.
  reg  [3:0] buffer_busy;
  integer    release_timer [0:3];
  integer    release_delay;
  reg        hold_buffers;
  integer    b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 4'b0000;
      for (b = 0; b < 4; b = b + 1)
        release_timer[b] <= -1;
    end else begin
      for (b = 0; b < 4; b = b + 1) begin
        if (release_timer[b] == 0) begin
          buffer_busy[b] <= 1'b0;
          release_timer[b] <= -1;
        end else if (release_timer[b] > 0)
          release_timer[b] <= release_timer[b] - 1;
      end
      if (row_grant)
        buffer_busy[row_buffer] <= 1'b1;
      if (word_valid && word_last)
        release_timer[word_buffer] <= release_delay;
    end
  end

  always @* row_free = hold_buffers ? 4'b0000 : ~buffer_busy;

  // CHECKS

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  task check;
    input       condition;
    input [8*72-1:0] what;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL at cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // Grant log
  integer grant_count;
  integer grant_group [0:255];
  integer grant_cycle [0:255];
  integer grant_ptr   [0:255];
  integer last_cycle;

  // Row monitor: reads of a row come in consecutive cycles at the row's
  // addresses, nothing else is granted until its last member, and every
  // returned word carries its buffer and sequence number.
  reg        row_open;
  integer    row_n, row_s, row_g, row_buf;
  reg [12:0] row_start;
  integer    row_stride;
  integer    expect_start;
  integer    mixed;
  integer    address_errors;
  integer    tag_errors;

  // Reads issued and not yet returned
  reg [12:0] issued_address [0:15];
  integer    issued_sequence [0:15];
  reg        issued_last [0:15];
  integer    issued_buffer [0:15];
  integer    issued_head, issued_tail;
  integer    rows_in_flight;

  function integer pointer_offset;
    input integer pointer;
    input         vt15;
    begin
      pointer_offset = vt15 ? pointer % 24 : pointer % 32;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n || egress_reset) begin
      row_open = 1'b0;
      issued_head = 0;
      issued_tail = 0;
      rows_in_flight = 0;
    end else begin
      if (row_grant) begin
        if (row_open)
          mixed = mixed + 1;
        grant_group[grant_count] = row_group;
        grant_cycle[grant_count] = cycle;
        grant_ptr[grant_count] = row_pointer;
        grant_count = grant_count + 1;
        row_open = 1'b1;
        row_n = row_count;
        row_g = row_group;
        row_buf = row_buffer;
        row_s = 0;
        row_stride = mode ? 24 : 32;
        row_start = row_base + pointer_offset(row_pointer, mode);
        expect_start = cycle + 2;
      end
      if (bank_rd_valid) begin
        if (!row_open || cycle != expect_start + row_s ||
            bank_rd_addr != row_start + row_s * row_stride)
          address_errors = address_errors + 1;
        if (row_last != (row_s == row_n - 1))
          address_errors = address_errors + 1;
        row_s = row_s + 1;
        if (row_last) begin
          row_open = 1'b0;
          last_cycle = cycle;
        end
      end else if (row_last)
        address_errors = address_errors + 1;
      if (word_valid) begin
        if (word_data[12:0] != issued_address[issued_head] ||
            word_sequence != issued_sequence[issued_head] ||
            word_last != issued_last[issued_head] ||
            word_buffer != issued_buffer[issued_head])
          tag_errors = tag_errors + 1;
        issued_head = (issued_head + 1) % 16;
        rows_in_flight = rows_in_flight - (word_last ? 1 : 0);
      end
      if (bank_rd_valid) begin
        issued_address[issued_tail] = bank_rd_addr;
        issued_sequence[issued_tail] = row_s - 1;
        issued_last[issued_tail] = row_last;
        issued_buffer[issued_tail] = row_buf;
        issued_tail = (issued_tail + 1) % 16;
        rows_in_flight = rows_in_flight + (row_last ? 1 : 0);
      end
    end
  end

  // STIMULUS TASKS

  task tick;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task ticks;
    input integer count;
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        tick;
    end
  endtask

  task configure;
    input [5:0]  group;
    input        enable;
    input [6:0]  count;
    input [12:0] base;
    begin
      grp_write = 1'b1;
      grp_index = group;
      grp_wdata = {enable, 8'd0, count, 3'd0, base};
      tick;
      grp_write = 1'b0;
    end
  endtask

  task commit;
    input [5:0]  group;
    input        running;
    input [8:0]  bound;
    input        restart;
    input [10:0] pointer;
    begin
      scan_commit = 1'b1;
      scan_group = group;
      scan_running = running;
      scan_bound = bound;
      scan_restart = restart;
      scan_read_pointer = pointer;
      tick;
      scan_commit = 1'b0;
    end
  endtask

  // A bound write with the generation given, as looked up by the stager.
  task tagged_write;
    input [5:0]  group;
    input [10:0] position;
    input        generation;
    begin
      wr_done = 1'b1;
      wr_done_group = group;
      wr_done_position = position;
      wr_done_generation = generation;
      tick;
      wr_done = 1'b0;
    end
  endtask

  // A bound write looked up now.
  task bound_write;
    input [5:0]  group;
    input [10:0] position;
    reg          generation;
    begin
      lookup_group = group;
      #1;
      generation = lookup_generation;
      tagged_write(group, position, generation);
    end
  endtask

  task read_status;
    input  [5:0]  group;
    output [63:0] value;
    begin
      grp_read_index = group;
      ticks(4);
      value = grp_rdata;
    end
  endtask

  task wait_idle;
    integer k;
    begin
      k = 0;
      while ((row_open || rows_in_flight != 0) && k < 2000) begin
        tick;
        k = k + 1;
      end
      ticks(4);
    end
  endtask

  task reset_all;
    input vt15;
    begin
      rst_n = 1'b0;
      mode = vt15;
      ticks(3);
      rst_n = 1'b1;
      ticks(2);
      grant_count = 0;
    end
  endtask

  // Puts a group on a restart at position start and gives it rows readable rows.
  task start_group;
    input [5:0]   group;
    input [10:0]  start;
    input integer rows;
    integer k;
    reg [10:0] lap_last;
    begin
      lap_last = mode ? 11'd1199 : 11'd543;
      commit(group, 1'b1, {3'd0, group}, 1'b1, start);
      tick;
      bound_write(group, (start == 0) ? lap_last : start - 11'd1);
      for (k = 0; k < rows; k = k + 1)
        bound_write(group, (start + k) % (lap_last + 1));
    end
  endtask

  // TESTS

  reg [63:0] status;
  reg        old_generation;
  integer k, g, first, same_cycle, wrong;
  integer per_group [0:GROUPS-1];

  initial begin
    mixed = 0;
    address_errors = 0;
    tag_errors = 0;
    grant_count = 0;
    release_delay = 6;
    hold_buffers = 1'b1;

    // Configuration, read-back and lookup
    reset_all(1'b0);
    configure(6'd3, 1'b1, 7'd2, 13'd100);
    configure(6'd7, 1'b1, 7'd3, 13'd200);
    configure(6'd47, 1'b1, 7'd64, 13'd6000);
    commit(6'd7, 1'b1, 9'd301, 1'b1, 11'd10);
    read_status(6'd7, status);
    check(status[31:0] == {1'b1, 8'd0, 7'd3, 3'd0, 13'd200}, "GROUP_CONFIG read-back");
    check(status[63:32] == {1'b1, 6'd0, 9'd301, 5'd0, 11'd10}, "GROUP_STATUS read-back");
    lookup_group = 6'd47;
    #1;
    check(lookup_base == 13'd6000 && lookup_count == 7'd64 && !lookup_running, "lookup of an idle group");
    lookup_group = 6'd7;
    #1;
    check(lookup_base == 13'd200 && lookup_count == 7'd3 && lookup_bound == 9'd301 && lookup_running, "lookup of a running group");

    // Arming after a restart: writes behind the pointer are not rows
    bound_write(6'd7, 11'd7);
    bound_write(6'd7, 11'd8);
    hold_buffers = 1'b0;
    ticks(6);
    check(grant_count == 0, "no grant before the bound member reaches the restart pointer");
    bound_write(6'd7, 11'd9);
    ticks(6);
    check(grant_count == 0, "no grant when the bound member has written up to the pointer");
    bound_write(6'd7, 11'd10);
    ticks(4);
    check(grant_count == 1 && grant_group[0] == 7 && grant_ptr[0] == 10, "row 10 granted once written");
    wait_idle;
    read_status(6'd7, status);
    check(status[42:32] == 11'd11, "read pointer advanced after the row");

    // Two groups ready in the same cycle, then the second is chosen at the
    // first's last member
    reset_all(1'b0);
    hold_buffers = 1'b1;
    configure(6'd3, 1'b1, 7'd2, 13'd100);
    configure(6'd7, 1'b1, 7'd3, 13'd200);
    start_group(6'd3, 11'd20, 1);
    start_group(6'd7, 11'd30, 1);
    ticks(3);
    hold_buffers = 1'b0;
    ticks(30);
    check(grant_count == 2, "both ready groups granted, one row each");
    check(grant_group[0] == 3 && grant_group[1] == 7, "lower group first, then the other");
    check(grant_cycle[1] == grant_cycle[0] + 2 + 2, "second grant in the cycle after the first row's last member");

    // A group with one row must not be chosen again at its own last member
    reset_all(1'b0);
    hold_buffers = 1'b0;
    configure(6'd5, 1'b1, 7'd4, 13'd400);
    start_group(6'd5, 11'd40, 1);
    ticks(30);
    check(grant_count == 1, "advance seen: a single row is granted once");

    // With two rows the same group is chosen again in the same cycle
    start_group(6'd5, 11'd100, 2);
    ticks(40);
    check(grant_count == 3, "two rows, two grants");
    check(grant_group[1] == 5 && grant_group[2] == 5 && grant_ptr[1] == 100 && grant_ptr[2] == 101,
          "rows of one group in position order");
    check(grant_cycle[2] == grant_cycle[1] + 4 + 2, "second row chosen at the first row's last member");

    // Round-robin fairness with five groups always ready
    reset_all(1'b0);
    hold_buffers = 1'b1;
    release_delay = 2;
    for (g = 0; g < 5; g = g + 1) begin
      configure(g * 9 + 1, 1'b1, 7'd3, g * 500);
      start_group(g * 9 + 1, g * 10, 20);
    end
    hold_buffers = 1'b0;
    ticks(500);
    for (g = 0; g < GROUPS; g = g + 1)
      per_group[g] = 0;
    wrong = 0;
    for (k = 0; k < grant_count; k = k + 1) begin
      per_group[grant_group[k]] = per_group[grant_group[k]] + 1;
      if (k > 0 && k < 100 && grant_group[k] != ((grant_group[k - 1] + 9) % 45))
        wrong = wrong + 1;
    end
    check(grant_count == 100, "every written row of five groups granted");
    check(wrong == 0, "grants rotate in group order");
    for (g = 0; g < 5; g = g + 1)
      check(per_group[g * 9 + 1] == 20, "each group gets its twenty rows");
    same_cycle = 0;
    for (k = 1; k < grant_count; k = k + 1)
      if (grant_cycle[k] - grant_cycle[k - 1] == 3 + 2)
        same_cycle = same_cycle + 1;
    check(same_cycle == grant_count - 1, "back-to-back rows with the choice at the last member");

    // Restart while the group's row is read: the advance is dropped
    reset_all(1'b0);
    hold_buffers = 1'b0;
    release_delay = 6;
    configure(6'd9, 1'b1, 7'd40, 13'd1000);
    start_group(6'd9, 11'd60, 3);
    ticks(10);
    commit(6'd9, 1'b1, 9'd9, 1'b1, 11'd200);
    ticks(80);
    check(grant_count == 1, "restart during a row stops further grants");
    read_status(6'd9, status);
    check(status[42:32] == 11'd200, "restart pointer kept over the advance");
    bound_write(6'd9, 11'd199);
    bound_write(6'd9, 11'd200);
    ticks(60);
    check(grant_count == 2 && grant_ptr[1] == 200, "row at the restart pointer after the restart");

    // Egress reset: the group then takes its next bound write as position
    wait_idle;
    bound_write(6'd9, 11'd201);
    bound_write(6'd9, 11'd202);
    hold_buffers = 1'b1;
    ticks(2);
    egress_reset = 1'b1;
    ticks(4);
    read_status(6'd9, status);
    check(status[42:32] == 11'd0, "read pointer cleared by egress reset");
    egress_reset = 1'b0;
    hold_buffers = 1'b0;
    ticks(20);
    first = grant_count;
    check(first == 2, "rows written before egress reset are dropped");
    bound_write(6'd9, 11'd230);
    ticks(20);
    check(grant_count == first, "first bound write after egress reset only sets the position");
    bound_write(6'd9, 11'd231);
    ticks(20);
    check(grant_count == first + 1 && grant_ptr[first] == 231, "next row granted after egress reset");


    // Configuration write stops a group
    wait_idle;
    configure(6'd9, 1'b0, 7'd40, 13'd1000);
    bound_write(6'd9, 11'd232);
    ticks(20);
    check(grant_count == first + 1, "disabled group is never granted");

    // Equal delays: the write of the word before the pointer came before the
    // restart, so the bound write of the pointer's own word arms the group
    // with that row readable
    reset_all(1'b0);
    hold_buffers = 1'b0;
    release_delay = 6;
    configure(6'd11, 1'b1, 7'd8, 13'd1500);
    start_group(6'd11, 11'd200, 2);
    ticks(10);
    wait_idle;
    check(grant_count == 2, "rows before the restart");
    commit(6'd11, 1'b1, 9'd11, 1'b1, 11'd207);
    ticks(2);
    bound_write(6'd11, 11'd207);
    ticks(20);
    check(grant_count == 3 && grant_ptr[2] == 207, "row at the pointer granted once the bound member writes it");
    wait_idle;
    bound_write(6'd11, 11'd208);
    ticks(20);
    check(grant_count == 4 && grant_ptr[3] == 208, "next row follows the next bound write");
    wait_idle;
    read_status(6'd11, status);
    check(status[42:32] == 11'd209, "pointer past both rows");
    ticks(20);
    check(grant_count == 4, "no row before it is written");

    // A write looked up before a restart, still on its way, belongs to the
    // old bound member and is never taken as the new one's
    lookup_group = 6'd11;
    #1;
    old_generation = lookup_generation;
    commit(6'd11, 1'b1, 9'd11, 1'b0, 11'd0);
    ticks(2);
    lookup_group = 6'd11;
    #1;
    check(lookup_generation == old_generation, "generation kept by a commit without restart");
    commit(6'd11, 1'b1, 9'd17, 1'b1, 11'd300);
    ticks(2);
    lookup_group = 6'd11;
    #1;
    check(lookup_generation != old_generation && lookup_bound == 9'd17, "generation flips with the restart");
    tagged_write(6'd11, 11'd299, old_generation);
    tagged_write(6'd11, 11'd300, old_generation);
    ticks(20);
    check(grant_count == 4, "writes of the old bound member neither arm nor add rows");
    bound_write(6'd11, 11'd299);
    ticks(20);
    check(grant_count == 4, "new bound member's write before the pointer arms only");
    bound_write(6'd11, 11'd300);
    ticks(20);
    check(grant_count == 5 && grant_ptr[4] == 300, "row at the pointer once the new bound member writes it");
    wait_idle;
    tagged_write(6'd11, 11'd301, old_generation);
    ticks(20);
    check(grant_count == 5, "old generation write ignored once armed");
    bound_write(6'd11, 11'd301);
    ticks(20);
    check(grant_count == 6 && grant_ptr[5] == 301, "new generation write adds the row");
    wait_idle;

    // VT1.5: 24-word rows and the 1,200-word lap
    reset_all(1'b1);
    hold_buffers = 1'b0;
    configure(6'd20, 1'b1, 7'd5, 13'd3000);
    start_group(6'd20, 11'd1197, 5);
    ticks(80);
    check(grant_count == 5, "VT1.5 rows granted across the lap");
    check(grant_ptr[0] == 1197 && grant_ptr[2] == 1199 && grant_ptr[3] == 0 && grant_ptr[4] == 1,
          "VT1.5 pointer wraps at 1,200");
    wait_idle;
    read_status(6'd20, status);
    check(status[42:32] == 11'd2, "VT1.5 pointer after the lap");

    // VC-12 lap
    reset_all(1'b0);
    configure(6'd0, 1'b1, 7'd1, 13'd8000);
    start_group(6'd0, 11'd542, 3);
    ticks(40);
    check(grant_count == 3 && grant_ptr[1] == 543 && grant_ptr[2] == 0, "VC-12 pointer wraps at 544");

    // A full group of 64 members
    wait_idle;
    configure(6'd47, 1'b1, 7'd64, 13'd6000);
    start_group(6'd47, 11'd300, 1);
    ticks(90);
    check(grant_count == 4 && grant_group[3] == 47 && last_cycle == grant_cycle[3] + 1 + 64,
          "64-member row read in 64 consecutive cycles");

    ticks(10);
    check(mixed == 0, "no grant while another row is read");
    check(address_errors == 0, "bank reads at base + s*L + (pointer mod L) in consecutive cycles");
    check(tag_errors == 0, "returned words tagged with sequence and last member");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

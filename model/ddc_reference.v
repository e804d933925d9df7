`timescale 1ns/1ps

package ddc_reference_pkg;

  localparam int MEMBERS_MAX = 336;
  localparam int GROUPS_MAX = 64;
  localparam int ROW_BYTES = 1080;
  localparam int FRAME_BYTES = 9720;
  localparam logic [10:0] MFAS = 11'b01111111110;

  // BUS AND MULTIFRAME SIZES
  function automatic int vc_bytes(input bit vt);
    return vt ? 104 : 140;
  endfunction

  function automatic int payload_bytes(input bit vt);
    return vt ? 100 : 136;
  endfunction

  function automatic int tu_width(input bit vt);
    return vt ? 3 : 4;
  endfunction

  function automatic int member_total(input bit vt);
    return vt ? 336 : 252;
  endfunction

  function automatic int slot_words(input bit vt);
    return vt ? 24 : 32;
  endfunction

  function automatic int lap_words(input bit vt);
    return vt ? 1200 : 544;
  endfunction

  // Words in 16 ms: the chip's lap position is the far end's, give or take whole 16 ms multiframes
  function automatic int sixteen_ms_words(input bit vt);
    return 4 * payload_bytes(vt);
  endfunction

  function automatic int lap_multiframes(input bit vt);
    return vt ? 96 : 32;
  endfunction

  function automatic int lap_bytes(input bit vt);
    return 8 * lap_words(vt);
  endfunction

  function automatic int range_bytes(input bit vt);
    return vt ? 187 : 252;
  endfunction

  function automatic int k4_index(input bit vt);
    return 3 * (vc_bytes(vt) / 4);
  endfunction

  // Payload number of VC byte b within its multiframe, -1 for V5, J2, N2, K4
  function automatic int payload_index(input bit vt, input int b);
    int quarter;
    quarter = vc_bytes(vt) / 4;
    if (b % quarter == 0)
      return -1;
    return b - 1 - b / quarter;
  endfunction

  // CONTENT
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Byte that sequence number s of group g carries at lap position x
  function automatic logic [7:0] payload_byte(input int group, input int sequence_number, input int position);
    logic [31:0] h;
    h = mix({group[5:0], sequence_number[5:0], position[19:0]});
    return h[7:0];
  endfunction

  // Byte i of the egress block for row p of a group of n members
  function automatic logic [7:0] block_byte(input bit vt, input int group, input int n, input int row, input int index);
    int position;
    position = (8 * row + index / n) % lap_bytes(vt);
    return payload_byte(group, index % n, position);
  endfunction

  function automatic logic [7:0] k4_byte(input int multiframe, input int mfi, input int sequence_number, input logic [5:0] spare);
    logic alignment_bit;
    logic second_bit;
    logic [4:0] mfi_bits;
    logic [5:0] sequence_bits;
    mfi_bits = mfi[4:0];
    sequence_bits = sequence_number[5:0];
    alignment_bit = (multiframe <= 10) ? MFAS[10 - multiframe] : 1'b0;
    if (multiframe <= 4)
      second_bit = mfi_bits[4 - multiframe];
    else if (multiframe <= 10)
      second_bit = sequence_bits[10 - multiframe];
    else
      second_bit = 1'b0;
    return {alignment_bit, second_bit, spare};
  endfunction

endpackage


module ddc_reference (
  input  logic       ing_clk,
  output logic [7:0] ing_data,
  output logic       ing_dp,
  output logic       ing_spe,
  output logic       ing_v1,
  output logic       ing_v5
);

  import ddc_reference_pkg::*;

  // SETTINGS
  bit  vt;
  real byte_ns;

  // BUS POSITION
  int  frame;                        // negative before the first TU multiframe
  int  position;
  bit  reframe_request;
  bit  misplace_v1_request;

  // MEMBERS
  int  base [MEMBERS_MAX];           // VC byte number minus round number
  int  group_of [MEMBERS_MAX];
  int  sequence_of [MEMBERS_MAX];
  int  sent_sequence [MEMBERS_MAX];
  int  sent_mfi_offset [MEMBERS_MAX];  // added to the MFI that K4 carries
  bit  justify_positive [MEMBERS_MAX];
  bit  justify_negative [MEMBERS_MAX];
  int  justifications_done [MEMBERS_MAX];
  int  wrong_alignment [MEMBERS_MAX];  // multiframe whose K4 bit 1 is sent inverted, -1 for none
  int  last_payload [MEMBERS_MAX];     // payload number of the last payload byte sent

  // RECORDS
  bit  window_open;
  int  window_first [MEMBERS_MAX];
  int  window_count [MEMBERS_MAX];

  // PARITY ERRORS
  int  parity_member;
  int  parity_errors_left;

  // COLUMN DECODE
  int  column_member [2][ROW_BYTES];
  int  column_tu [2][ROW_BYTES];

  initial begin
    vt = 1'b0;
    byte_ns = 12.86;
    frame = -1;
    position = FRAME_BYTES - 200;
    reframe_request = 1'b0;
    misplace_v1_request = 1'b0;
    window_open = 1'b0;
    parity_member = 0;
    parity_errors_left = 0;
    ing_data = 8'h00;
    ing_dp = 1'b1;
    ing_spe = 1'b0;
    ing_v1 = 1'b0;
    ing_v5 = 1'b0;
    for (int m = 0; m < MEMBERS_MAX; m++) begin
      base[m] = 1 << 24;
      group_of[m] = 63;
      sequence_of[m] = m % 64;
      sent_sequence[m] = m % 64;
      sent_mfi_offset[m] = 0;
      justify_positive[m] = 1'b0;
      justify_negative[m] = 1'b0;
      justifications_done[m] = 0;
      wrong_alignment[m] = -1;
      last_payload[m] = 0;
      window_first[m] = 0;
      window_count[m] = 0;
    end
    build_columns();
  end

  task automatic build_columns();
    int a, v, k, u, j, l, q;
    for (int mode = 0; mode < 2; mode++)
      for (int c = 0; c < ROW_BYTES; c++) begin
        column_member[mode][c] = -1;
        column_tu[mode][c] = 0;
        if (c >= 36) begin
          a = (c - 36) % 4;
          v = (c - 36) / 4;
          if (v >= 3) begin
            k = (v - 3) % 3;
            u = (v - 3) / 3;
            if (u >= 2) begin
              j = u - 2;
              l = j % 7;
              q = j / 7;
              if (mode == 0) begin
                column_member[mode][c] = 63 * a + 21 * k + 3 * l + q % 3;
                column_tu[mode][c] = q / 3;
              end else begin
                column_member[mode][c] = 84 * a + 28 * k + 4 * l + q % 4;
                column_tu[mode][c] = q / 4;
              end
            end
          end
        end
      end
  endtask

  // PLANNING
  function automatic longint byte_count_now();
    return longint'(frame) * FRAME_BYTES + position;
  endfunction

  function automatic int column_of(input int member, input int tu_column);
    for (int c = 36; c < ROW_BYTES; c++)
      if (column_member[vt][c] == member && column_tu[vt][c] == tu_column)
        return c;
    return -1;
  endfunction

  // Bus byte that carries member m's VC slot in round r
  function automatic longint round_byte(input int member, input int round);
    int width, tu_multiframe, slot, t, f, row, w;
    width = tu_width(vt);
    tu_multiframe = round / vc_bytes(vt);
    slot = round % vc_bytes(vt);
    t = slot + 1 + slot / (9 * width - 1);
    f = t / (9 * width);
    row = (t % (9 * width)) / width;
    w = t % width;
    return (longint'(4 * tu_multiframe + f)) * FRAME_BYTES + row * ROW_BYTES + column_of(member, w);
  endfunction

  // Time at which member m's slot of round r is on the bus
  function automatic realtime round_time(input int member, input int round);
    return $realtime + real'(round_byte(member, round) - byte_count_now()) * byte_ns;
  endfunction

  function automatic int round_now();
    if (frame < 0)
      return 0;
    return (frame / 4) * vc_bytes(vt) + (frame % 4) * (vc_bytes(vt) / 4);
  endfunction

  // First round in which member m's slot comes after time t
  function automatic int round_after(input int member, input realtime t);
    int round;
    round = round_now() + int'((t - $realtime) / byte_ns * vc_bytes(vt) / (4.0 * FRAME_BYTES)) - 4;
    if (round < 0)
      round = 0;
    while (round_time(member, round) < t)
      round++;
    return round;
  endfunction

  // Member m's multiframe 0 of MFI mfi starts with its V5 in round r
  task automatic seed(input int member, input int group, input int sequence_number, input int round, input int mfi);
    base[member] = (4096 + 32 * mfi) * vc_bytes(vt) - round;
    group_of[member] = group;
    sequence_of[member] = sequence_number;
    sent_sequence[member] = sequence_number;
    sent_mfi_offset[member] = 0;
    justify_positive[member] = 1'b0;
    justify_negative[member] = 1'b0;
  endtask

  // Multiframe number of member m's multiframe k in the 16 ms multiframe after its multiframe 0
  function automatic int next_multiframe(input int member, input int round, input int k);
    return (base[member] + round) / vc_bytes(vt) + 32 + k;
  endfunction

  // Lap word that holds member m's last payload byte sent
  function automatic int last_word(input int member);
    return (last_payload[member] % lap_bytes(vt)) / 8;
  endfunction

  // Stream jump of d VC bytes: positive repeats bytes, negative skips them
  task automatic slip(input int member, input int bytes);
    base[member] = base[member] - bytes;
  endtask

  task automatic justify(input int member, input bit positive);
    if (positive)
      justify_positive[member] = 1'b1;
    else
      justify_negative[member] = 1'b1;
  endtask

  task automatic inject_parity(input int member, input int count);
    parity_member = member;
    parity_errors_left = count;
  endtask

  task automatic open_window();
    for (int m = 0; m < MEMBERS_MAX; m++)
      window_count[m] = 0;
    window_open = 1'b1;
  endtask

  task automatic close_window();
    window_open = 1'b0;
  endtask

  // BYTE GENERATION
  task automatic vc_byte(input int member, input int number, output logic [7:0] data, output logic v5, output int payload);
    int multiframe, b, mf16, mfi, index;
    logic [31:0] spare;
    multiframe = number / vc_bytes(vt);
    b = number % vc_bytes(vt);
    mf16 = multiframe % 32;
    mfi = (multiframe / 32 + sent_mfi_offset[member] + 32) % 32;
    v5 = (b == 0);
    payload = -1;
    spare = mix(number ^ (member << 22));
    if (b == k4_index(vt)) begin
      data = k4_byte(mf16, mfi, sent_sequence[member], spare[5:0]);
      if (multiframe == wrong_alignment[member])
        data[7] = ~data[7];
    end else begin
      index = payload_index(vt, b);
      if (index < 0)
        data = spare[15:8];
      else begin
        data = payload_byte(group_of[member], sequence_of[member],
                            (multiframe % lap_multiframes(vt)) * payload_bytes(vt) + index);
        payload = multiframe * payload_bytes(vt) + index;
      end
    end
  endtask

  // Bytes change on the falling edge, half a cycle clear of the capture edge
  always @(negedge ing_clk) begin : generator
    logic [7:0] data;
    logic spe, v1, v5, bad_parity;
    logic [31:0] noise;
    int row, column, f, tu_multiframe, member, width, t, slot, round, payload;

    if (reframe_request) begin
      frame = (frame < 0) ? 0 : (frame / 4 + 1) * 4;
      position = 0;
      reframe_request = 1'b0;
    end

    noise = mix(position ^ (frame << 14) ^ 32'h5a5a0000);
    data = noise[7:0];
    spe = 1'b0;
    v1 = 1'b0;
    v5 = 1'b0;
    bad_parity = 1'b0;
    payload = -1;
    row = position / ROW_BYTES;
    column = position % ROW_BYTES;

    if (frame >= 0) begin
      member = column_member[vt][column];
      f = frame % 4;
      tu_multiframe = frame / 4;
      if (member >= 0) begin
        width = tu_width(vt);
        t = 9 * width * f + width * row + column_tu[vt][column];
        if (t % (9 * width) == 0) begin
          v1 = (member == 0) && (t == 0);
          if (t == 18 * width && justify_negative[member]) begin
            round = tu_multiframe * vc_bytes(vt) + 18 * width - 2;
            vc_byte(member, base[member] + round, data, v5, payload);
            spe = 1'b1;
            base[member] = base[member] + 1;
            justify_negative[member] = 1'b0;
            justifications_done[member]++;
          end
        end else begin
          slot = t - 1 - t / (9 * width);
          round = tu_multiframe * vc_bytes(vt) + slot;
          if (t == 18 * width + 1 && justify_positive[member]) begin
            base[member] = base[member] - 1;
            justify_positive[member] = 1'b0;
            justifications_done[member]++;
          end else begin
            vc_byte(member, base[member] + round, data, v5, payload);
            spe = 1'b1;
          end
        end
        if (spe && payload >= 0) begin
          last_payload[member] = payload;
          if (window_open) begin
            if (window_count[member] == 0)
              window_first[member] = payload;
            window_count[member]++;
          end
          if (parity_errors_left > 0 && member == parity_member) begin
            bad_parity = 1'b1;
            parity_errors_left--;
          end
        end
      end
      if (misplace_v1_request && column == 500) begin
        v1 = 1'b1;
        misplace_v1_request = 1'b0;
      end
    end

    position++;
    if (position == FRAME_BYTES) begin
      position = 0;
      frame++;
    end

    ing_data = data;
    ing_dp = ~^data ^ bad_parity;
    ing_spe = spe;
    ing_v1 = v1;
    ing_v5 = v5;
  end

endmodule

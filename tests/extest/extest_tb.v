`timescale 1ns/1ps

module extest_tb;

  localparam real TCK_HALF = 25.0;
  localparam [3:0] IR_EXTEST = 4'b0000;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_SAMPLE = 4'b0010;
  localparam [3:0] IR_BYPASS = 4'b1111;
  localparam [3:0] IR_UNUSED = 4'b0101;
  localparam [31:0] IDCODE_VALUE = 32'h1DDC0001;

  // PINS
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ing_clk = 1'b0;
  reg  [7:0]  ing_data = 8'h00;
  reg         ing_dp = 1'b1;
  reg         ing_spe = 1'b0;
  reg         ing_v1 = 1'b0;
  reg         ing_v5 = 1'b0;
  reg         egr_ready = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_din = 1'b0;
  reg         tck = 1'b0;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  reg         trst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;

  wire [15:0] egr_data;
  wire [5:0]  egr_tag;
  wire        egr_par;
  wire        egr_valid;
  wire        egr_clk;
  wire        ring_dout;
  wire        irq;
  wire        tdo;

  truckee_ddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_clk(ing_clk),
    .ing_data(ing_data),
    .ing_dp(ing_dp),
    .ing_spe(ing_spe),
    .ing_v1(ing_v1),
    .ing_v5(ing_v5),
    .egr_ready(egr_ready),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .egr_data(egr_data),
    .egr_tag(egr_tag),
    .egr_par(egr_par),
    .egr_valid(egr_valid),
    .egr_clk(egr_clk),
    .ring_dout(ring_dout),
    .irq(irq),
    .tdo(tdo)
  );

  // PIN ORDER
  // Both vectors list the pins in the interface note's boundary order, first
  // pin at bit 0. Which cell a pin really reaches is found by the run.
  wire [26:0] output_pins = {irq, ring_dout, egr_clk, egr_valid, egr_par, egr_tag, egr_data};

  task set_inputs;
    input [17:0] value;
    begin
      {ring_din, ring_clk, egr_ready, ing_v5, ing_v1, ing_spe, ing_dp, ing_data, ing_clk, rst_n, clk} = value;
    end
  endtask

  function [8*16-1:0] bit_name;
    input [8*10-1:0] base;
    input integer k;
    reg [7:0] tens;
    reg [7:0] ones;
    begin
      tens = "0" + k / 10;
      ones = "0" + k % 10;
      if (k < 10)
        bit_name = {base, "[", ones, "]"};
      else
        bit_name = {base, "[", tens, ones, "]"};
    end
  endfunction

  function [8*16-1:0] input_name;
    input integer k;
    begin
      case (k)
        0: input_name = "clk";
        1: input_name = "rst_n";
        2: input_name = "ing_clk";
        3, 4, 5, 6, 7, 8, 9, 10: input_name = bit_name("ing_data", k - 3);
        11: input_name = "ing_dp";
        12: input_name = "ing_spe";
        13: input_name = "ing_v1";
        14: input_name = "ing_v5";
        15: input_name = "egr_ready";
        16: input_name = "ring_clk";
        17: input_name = "ring_din";
        default: input_name = "?";
      endcase
    end
  endfunction

  function [8*16-1:0] output_name;
    input integer k;
    begin
      if (k >= 0 && k < 16)
        output_name = bit_name("egr_data", k);
      else if (k >= 16 && k < 22)
        output_name = bit_name("egr_tag", k - 16);
      else
        case (k)
          22: output_name = "egr_par";
          23: output_name = "egr_valid";
          24: output_name = "egr_clk";
          25: output_name = "ring_dout";
          26: output_name = "irq";
          default: output_name = "?";
        endcase
    end
  endfunction

  // Core outputs while rst_n is low
  localparam [26:0] RESET_OUTPUTS = 27'd1 << 22;

  // RESULTS
  integer errors = 0;
  integer checks = 0;

  reg  [8*100-1:0] message;
  reg  [8*16-1:0]  step_name;

  task miss;
    input [8*100-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("EXTEST MISS %0s", text);
    end
  endtask

  // Pads must show the data cells, or Z where the enable cell is 0
  task check_outputs;
    input [71:0] cells;
    input [8*16-1:0] step;
    integer k;
    reg expected;
    begin
      for (k = 0; k < 27; k = k + 1) begin
        expected = cells[19 + 2 * k] ? cells[18 + 2 * k] : 1'bz;
        checks = checks + 1;
        if (output_pins[k] !== expected) begin
          $sformat(message, "%0s: output %0d (%0s) is %b, must be %b", step, k, output_name(k), output_pins[k], expected);
          miss(message);
        end
      end
    end
  endtask

  task check_core_outputs;
    input [26:0] expected;
    input [8*16-1:0] step;
    integer k;
    begin
      for (k = 0; k < 27; k = k + 1) begin
        checks = checks + 1;
        if (output_pins[k] !== expected[k]) begin
          $sformat(message, "%0s: output %0d (%0s) is %b, the core drives %b", step, k, output_name(k), output_pins[k], expected[k]);
          miss(message);
        end
      end
    end
  endtask

  task check_capture;
    input [71:0] captured;
    input [17:0] expected;
    input [8*16-1:0] step;
    integer k;
    begin
      for (k = 0; k < 18; k = k + 1) begin
        checks = checks + 1;
        if (captured[k] !== expected[k]) begin
          $sformat(message, "%0s: input cell %0d captured %b, pin was %b", step, k, captured[k], expected[k]);
          miss(message);
        end
      end
    end
  endtask

  task check_output_capture;
    input [71:0] captured;
    input [26:0] core;
    input [8*16-1:0] step;
    integer k;
    begin
      for (k = 0; k < 27; k = k + 1) begin
        checks = checks + 2;
        if (captured[18 + 2 * k] !== core[k]) begin
          $sformat(message, "%0s: data cell %0d captured %b, core drives %b", step, 18 + 2 * k, captured[18 + 2 * k], core[k]);
          miss(message);
        end
        if (captured[19 + 2 * k] !== 1'b1) begin
          $sformat(message, "%0s: enable cell %0d captured %b, must be 1", step, 19 + 2 * k, captured[19 + 2 * k]);
          miss(message);
        end
      end
    end
  endtask

  task check_word;
    input [31:0] seen;
    input [31:0] expected;
    input [8*24-1:0] name;
    begin
      checks = checks + 1;
      if (seen !== expected) begin
        $sformat(message, "%0s is %h, must be %h", name, seen, expected);
        miss(message);
      end
    end
  endtask

  // TAP DRIVER
  // tms and tdi change on the falling edge and tdo is read on the rising edge.
  always #(TCK_HALF) tck = ~tck;

  reg [71:0] shifted_out;

  task tap_step;
    input mode;
    input data;
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
    end
  endtask

  task shift_ir;
    input [3:0] value;
    integer k;
    begin
      shifted_out = 72'd0;
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (k = 0; k < 4; k = k + 1) begin
        tap_step(k == 3, value[k]);
        @(posedge tck);
        shifted_out[k] = tdo;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      check_word(shifted_out[3:0], 4'b0001, "Capture-IR value");
    end
  endtask

  task shift_dr;
    input [71:0] value;
    input integer length;
    integer k;
    begin
      shifted_out = 72'd0;
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (k = 0; k < length; k = k + 1) begin
        tap_step(k == length - 1, value[k]);
        @(posedge tck);
        shifted_out[k] = tdo;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // PATTERNS
  // Pin k gets bit p of k + 1 in pattern p and its complement in pattern
  // p + 5. Every pin sees both values, and the five bits that a cell or pad
  // shows name the pin behind it, so a crossed pair cannot pass unseen.
  function [26:0] code;
    input integer p;
    integer k;
    begin
      for (k = 0; k < 27; k = k + 1)
        code[k] = ((k + 1) >> (p % 5)) & 1;
      if (p >= 5)
        code = ~code;
    end
  endfunction

  function [71:0] cells;
    input [26:0] data;
    input [26:0] enable;
    integer k;
    begin
      cells = 72'd0;
      for (k = 0; k < 27; k = k + 1) begin
        cells[18 + 2 * k] = data[k];
        cells[19 + 2 * k] = enable[k];
      end
    end
  endfunction

  // Passes 0 to 9 drive every pad with the data codes, 10 to 19 step the
  // enable codes over a fixed data word.
  localparam [26:0] DATA_WORD = 27'h5A3C96E;

  function [71:0] output_load;
    input integer pass;
    begin
      if (pass < 10)
        output_load = cells(code(pass), {27{1'b1}});
      else
        output_load = cells(pass % 2 ? ~DATA_WORD : DATA_WORD, code(pass - 10));
    end
  endfunction

  // CELL ORDER
  // Bits seen per pad and per input cell, decoded into the cell order after
  // the run.
  reg  [4:0]  data_code [0:26];
  reg  [4:0]  enable_code [0:26];
  reg  [4:0]  input_code [0:17];
  reg  [26:0] data_complement_ok;

  task record_pass;
    input integer pass;
    integer k;
    begin
      for (k = 0; k < 27; k = k + 1) begin
        if (pass < 5)
          data_code[k][pass] = output_pins[k] === 1'b1;
        else if (pass < 10)
          data_complement_ok[k] = data_complement_ok[k] && (output_pins[k] === !data_code[k][pass - 5]);
        else if (pass < 15)
          enable_code[k][pass - 10] = output_pins[k] !== 1'bz;
      end
      if (pass % 10 < 5)
        for (k = 0; k < 18; k = k + 1)
          input_code[k][pass % 10] = shifted_out[k] === 1'b1;
    end
  endtask

  integer cell_pad [18:71];
  integer cell_pin [0:17];

  task write_cell_order;
    integer k;
    integer file;
    integer owner;
    integer control;
    begin
      for (k = 18; k < 72; k = k + 1)
        cell_pad[k] = -1;
      for (k = 0; k < 27; k = k + 1) begin
        if (data_code[k] >= 1 && data_code[k] <= 27 && data_complement_ok[k])
          cell_pad[16 + 2 * data_code[k]] = k;
        if (enable_code[k] >= 1 && enable_code[k] <= 27)
          cell_pad[17 + 2 * enable_code[k]] = k;
      end
      for (k = 0; k < 18; k = k + 1)
        cell_pin[k] = (input_code[k] >= 1 && input_code[k] <= 18) ? input_code[k] - 1 : -1;

      file = $fopen("boundary_cells.tsv", "w");
      $fdisplay(file, "cell\tport\tfunction\tcontrol_cell\tsafe");
      for (k = 0; k < 18; k = k + 1) begin
        checks = checks + 1;
        if (cell_pin[k] < 0) begin
          $sformat(message, "cell order: input cell %0d reaches no single pin", k);
          miss(message);
        end else if (cell_pin[k] != k) begin
          $sformat(message, "cell order: input cell %0d captures %0s, must be %0s", k, input_name(cell_pin[k]), input_name(k));
          miss(message);
        end
        $fdisplay(file, "%0d\t%0s\tinput\t-\tX", k, cell_pin[k] < 0 ? "?" : input_name(cell_pin[k]));
      end
      for (k = 18; k < 72; k = k + 1) begin
        owner = cell_pad[k];
        checks = checks + 1;
        if (owner < 0) begin
          $sformat(message, "cell order: output cell %0d drives no single pad", k);
          miss(message);
        end else if (owner != (k - 18) / 2) begin
          $sformat(message, "cell order: output cell %0d drives %0s, must drive %0s", k, output_name(owner), output_name((k - 18) / 2));
          miss(message);
        end
        if (k % 2 == 1) begin
          $fdisplay(file, "%0d\t*\tcontrol\t-\t0", k);
        end else begin
          control = owner < 0 ? -1 : 17 + 2 * enable_code[owner];
          if (owner < 0 || control < 19 || control > 71)
            $fdisplay(file, "%0d\t%0s\toutput3\t?\tX", k, owner < 0 ? "?" : output_name(owner));
          else
            $fdisplay(file, "%0d\t%0s\toutput3\t%0d\tX", k, output_name(owner), control);
        end
      end
      $fclose(file);
    end
  endtask

  // RUN
  integer pass;
  reg  [17:0] pins;
  reg  [15:0] bypass_in;

  initial begin
    data_complement_ok = {27{1'b1}};
    rst_n = 1'b0;

    #(4 * TCK_HALF);
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    // IDCODE after reset, then by instruction
    shift_dr(72'd0, 32);
    check_word(shifted_out[31:0], IDCODE_VALUE, "IDCODE after reset");
    shift_ir(IR_IDCODE);
    shift_dr(72'd0, 32);
    check_word(shifted_out[31:0], IDCODE_VALUE, "IDCODE");

    // BYPASS and an unused code, one stage capturing 0
    bypass_in = 16'hB38D;
    shift_ir(IR_BYPASS);
    shift_dr({56'd0, bypass_in}, 16);
    check_word(shifted_out[15:0], {bypass_in[14:0], 1'b0}, "BYPASS");
    shift_ir(IR_UNUSED);
    shift_dr({56'd0, ~bypass_in}, 16);
    check_word(shifted_out[15:0], {~bypass_in[14:0], 1'b0}, "unused code 0101");

    // SAMPLE with the core in reset, so its outputs are known
    shift_ir(IR_SAMPLE);
    for (pass = 0; pass < 2; pass = pass + 1) begin
      pins = (pass ? ~18'h2B6D9 : 18'h2B6D9) & ~18'd2;
      set_inputs(pins);
      shift_dr(output_load(19), 72);
      check_capture(shifted_out, pins, "sample");
      check_output_capture(shifted_out, RESET_OUTPUTS, "sample");
      check_core_outputs(RESET_OUTPUTS, "sample");
    end

    // EXTEST, starting from the preloaded cells
    shift_ir(IR_EXTEST);
    check_outputs(output_load(19), "preload");

    for (pass = 0; pass < 20; pass = pass + 1) begin
      pins = code(pass % 10);
      set_inputs(pins);
      shift_dr(output_load(pass), 72);
      $sformat(step_name, "capture %0d", pass);
      check_capture(shifted_out, pins, step_name);
      $sformat(step_name, "update %0d", pass);
      check_outputs(output_load(pass), step_name);
      record_pass(pass);
    end

    // Test-Logic-Reset hands the pads back to the core
    set_inputs(18'd0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    check_core_outputs(RESET_OUTPUTS, "reset");

    write_cell_order;

    if (errors == 0)
      $display("EXTEST PASS %0d checks", checks);
    else
      $display("EXTEST FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule

// March C- memory test of the thirteen SRAMs, one at a time, through their BIST ports.
module memory_bist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,          // level, a run starts on its rising edge
  output reg          done,
  output reg          fail,
  output reg  [3:0]   fail_index,

  output reg  [12:0]  bist_en,        // one-hot, in test order
  output reg          bist_men,
  output reg          bist_write,
  output reg          bist_read,
  output reg  [9:0]   bist_addr,
  output reg          bist_data,      // background, the same on every bit

  input  wire [63:0]  context_dout,
  input  wire [31:0]  staging_lo_dout,
  input  wire [31:0]  staging_hi_dout,
  input  wire [511:0] bank_dout,
  input  wire [31:0]  transposer_lo_dout,
  input  wire [31:0]  transposer_hi_dout
);

  localparam [3:0] LAST_MEMORY = 4'd12;
  localparam [2:0] LAST_ELEMENT = 3'd5;

  // MARCH SEQUENCE
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  reg         running;
  reg         start_q;
  reg  [3:0]  memory;
  reg  [2:0]  element;
  reg  [9:0]  address;
  reg         second;                 // write half of a read-write element

  wire        has_read = (element != 3'd0);
  wire        has_write = (element != LAST_ELEMENT);
  wire        descending = (element == 3'd3) || (element == 3'd4);
  wire        read_value = (element == 3'd2) || (element == 3'd4);
  wire        write_value = (element == 3'd1) || (element == 3'd3);
  wire        do_read = has_read && !second;
  wire        stay = do_read && has_write;

  reg  [9:0]  last_address;

  always @(*) begin
    case (memory)
      4'd0, 4'd1, 4'd2: last_address = 10'd511;
      4'd11, 4'd12: last_address = 10'd255;
      default: last_address = 10'd1023;
    endcase
  end

  wire        element_end = descending ? (address == 10'd0) : (address == last_address);
  wire        next_descending = (element == 3'd2) || (element == 3'd3);
  wire        finish = running && !stay && element_end && (element == LAST_ELEMENT) && (memory == LAST_MEMORY);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      running <= 1'b0;
      memory <= 4'd0;
      element <= 3'd0;
      address <= 10'd0;
      second <= 1'b0;
    end else begin
      start_q <= start;
      if (start && !start_q) begin
        running <= 1'b1;
        memory <= 4'd0;
        element <= 3'd0;
        address <= 10'd0;
        second <= 1'b0;
      end else if (running) begin
        if (stay) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            address <= descending ? address - 10'd1 : address + 10'd1;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            address <= next_descending ? last_address : 10'd0;
          end else if (memory != LAST_MEMORY) begin
            memory <= memory + 4'd1;
            element <= 3'd0;
            address <= 10'd0;
          end else begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // PORT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 13'd0;
      bist_men <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 10'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= running ? (13'd1 << memory) : 13'd0;
      bist_men <= running;
      bist_write <= running && !do_read;
      bist_read <= running && do_read;
      bist_addr <= address;
      bist_data <= write_value;
    end
  end

  // READ CHECK
  // bist_read also serves as the first stage of the check pipeline. A separate
  // register of the same value is merged with it by synthesis, and the rtl
  // check then finds no partner for the two-port macros' BIST read enables.
  // The read data is in the wrapper's output register while check_valid[1]
  // is high.
  reg  [2:0]  check_valid;
  reg  [2:0]  check_value;
  reg  [15:0] check_memory;
  reg  [4:0]  check_finish;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      check_value <= 3'd0;
      check_memory <= 16'd0;
      check_finish <= 5'd0;
    end else begin
      check_valid <= {check_valid[1:0], bist_read};
      check_value <= {check_value[1:0], read_value};
      check_memory <= {check_memory[11:0], memory};
      check_finish <= {check_finish[3:0], finish};
    end
  end

  // COMPARE
  // Every memory is compared in parallel straight from its wrapper register,
  // and the memory under test is chosen from the registered results a cycle
  // later, so no path runs from the memory index through the data.
  function word_mismatch;
    input [63:0] word;
    input        expected;
    begin
      word_mismatch = expected ? !(&word) : (|word);
    end
  endfunction

  reg  [12:0] memory_mismatch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_mismatch <= 13'd0;
    end else begin
      memory_mismatch[0] <= word_mismatch(context_dout, check_value[2]);
      memory_mismatch[1] <= word_mismatch({staging_lo_dout, staging_lo_dout}, check_value[2]);
      memory_mismatch[2] <= word_mismatch({staging_hi_dout, staging_hi_dout}, check_value[2]);
      memory_mismatch[3] <= word_mismatch(bank_dout[63:0], check_value[2]);
      memory_mismatch[4] <= word_mismatch(bank_dout[127:64], check_value[2]);
      memory_mismatch[5] <= word_mismatch(bank_dout[191:128], check_value[2]);
      memory_mismatch[6] <= word_mismatch(bank_dout[255:192], check_value[2]);
      memory_mismatch[7] <= word_mismatch(bank_dout[319:256], check_value[2]);
      memory_mismatch[8] <= word_mismatch(bank_dout[383:320], check_value[2]);
      memory_mismatch[9] <= word_mismatch(bank_dout[447:384], check_value[2]);
      memory_mismatch[10] <= word_mismatch(bank_dout[511:448], check_value[2]);
      memory_mismatch[11] <= word_mismatch({transposer_lo_dout, transposer_lo_dout}, check_value[2]);
      memory_mismatch[12] <= word_mismatch({transposer_hi_dout, transposer_hi_dout}, check_value[2]);
    end
  end

  wire [3:0]  result_memory = check_memory[15:12];
  wire        read_error = check_valid[2] && memory_mismatch[result_memory];

  // RESULTS
  // done follows the last check by one cycle, so it never rises on the edge
  // that sets fail or fail_index. The TAP takes each bit through its own
  // synchronizer, and a capture that sees done then also sees the final fail
  // bits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_index <= 4'd0;
    end else if (start && !start_q) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_index <= 4'd0;
    end else begin
      if (check_finish[4]) begin
        done <= 1'b1;
      end
      if (read_error && !fail) begin
        fail <= 1'b1;
        fail_index <= result_memory;
      end
    end
  end

endmodule

// Two-port 512x32 SRAM, writes on port A and reads on port B, with registered request and read data.
module sram_2p_512x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        a_men,
  input  wire [8:0]  a_addr,
  input  wire [31:0] a_din,
  input  wire [31:0] a_bm,
  input  wire        b_men,
  input  wire [8:0]  b_addr,
  output reg  [31:0] b_dout,
  input  wire        bist_en,
  input  wire        a_bist_men,
  input  wire [8:0]  a_bist_addr,
  input  wire [31:0] a_bist_din,
  input  wire [31:0] a_bist_bm,
  input  wire        b_bist_men,
  input  wire [8:0]  b_bist_addr
);

  reg         a_men_q;
  reg  [8:0]  a_addr_q;
  reg  [31:0] a_din_q;
  reg  [31:0] a_bm_q;
  reg         b_men_q;
  reg  [8:0]  b_addr_q;
  wire [31:0] macro_dout;

  // REQUEST REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      b_men_q <= 1'b0;
    end else begin
      a_men_q <= a_men;
      b_men_q <= b_men;
    end
  end

  always @(posedge clk) begin
    a_addr_q <= a_addr;
    a_din_q <= a_din;
    a_bm_q <= a_bm;
    b_addr_q <= b_addr;
  end

  // MACRO
  // The macro's Liberty charges BIST-port power whenever BIST_MEN is high,
  // whatever BIST_EN says, so BIST_EN gates it to keep power analysis to the
  // one SRAM under test.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_q),
    .A_WEN(a_men_q),
    .A_REN(1'b0),
    .A_ADDR(a_addr_q),
    .A_DIN(a_din_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(a_bm_q),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men & bist_en),
    .A_BIST_WEN(a_bist_men),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(clk),
    .B_MEN(b_men_q),
    .B_WEN(1'b0),
    .B_REN(b_men_q),
    .B_ADDR(b_addr_q),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men & bist_en),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(b_bist_men),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // READ DATA REGISTER
  always @(posedge clk) begin
    b_dout <= macro_dout;
  end

endmodule

// Single-port 512x64 SRAM with registered request and read data.
module sram_1p_512x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        men,
  input  wire        wen,
  input  wire [8:0]  addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output reg  [63:0] dout,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire [8:0]  bist_addr,
  input  wire [63:0] bist_din,
  input  wire [63:0] bist_bm
);

  reg         men_q;
  reg         wen_q;
  reg         ren_q;
  reg  [8:0]  addr_q;
  reg  [63:0] din_q;
  reg  [63:0] bm_q;
  wire [63:0] macro_dout;

  // REQUEST REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= men & ~wen;
    end
  end

  always @(posedge clk) begin
    addr_q <= addr;
    din_q <= din;
    bm_q <= bm;
  end

  // MACRO
  // The macro's Liberty charges BIST-port power whenever BIST_MEN is high,
  // whatever BIST_EN says, so BIST_EN gates it to keep power analysis to the
  // one SRAM under test.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm_q),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men & bist_en),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(~bist_wen),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // READ DATA REGISTER
  always @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule

// Two-port 512x32 SRAM model with bit-error injection
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // Error injection. With +sram_flip=MARKER (20 bits, hex) a word written with bits 19:0 equal to
  // MARKER is stored with one bit inverted, the bit that its bits 24:20 number. The bench selects
  // the word, the row and the bit through the tower data alone, since it may not reach the array.
  bit          flip_on = 1'b0;
  logic [19:0] flip_marker = '0;

  initial begin
    if ($value$plusargs("sram_flip=%h", flip_marker)) flip_on = 1'b1;
  end

  function automatic logic [31:0] stored_word(logic [31:0] data);
    if (flip_on && data[19:0] == flip_marker) return data ^ (32'd1 << data[24:20]);
    return data;
  endfunction

  // BIST multiplexers
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // port A: masked write, read of the old word, or write-through when both are enabled
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= stored_word((memory[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren) a_read <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_read <= memory[a_addr];
    end
  end

  // port B
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= stored_word((memory[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren) b_read <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      b_read <= memory[b_addr];
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule

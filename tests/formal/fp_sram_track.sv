// History SRAM models for the proof tops, each tracking the one word at u_track.q.

// The kit's behavioural model for the word at u_track.q, whose address is free; a read of any
// other word gives zero. A difference in the data read at some address shows in the proof in
// which that address is tracked, so one free address stands for all of them.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;
  logic        men;
  logic        wen;
  logic        ren;
  logic        clk;
  logic [63:0] word;
  logic [63:0] stored;
  logic [63:0] dr_r;
  logic        tracked;

  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;

  assign tracked = (addr == u_track.q);
  assign stored  = tracked ? word : 64'd0;

  always_ff @(posedge clk) begin
    if (men && wen) begin
      if (tracked) begin
        word <= (word & ~bm) | (din & bm);
      end
      if (ren) begin
        dr_r <= (stored & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      dr_r <= stored;
    end
  end

  assign A_DOUT = dr_r;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [7:0]  addr;
  logic [31:0] din;
  logic [31:0] bm;
  logic        men;
  logic        wen;
  logic        ren;
  logic        clk;
  logic [31:0] word;
  logic [31:0] stored;
  logic [31:0] dr_r;
  logic        tracked;

  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM : A_BM;
  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;

  assign tracked = (addr == u_track.q[7:0]);
  assign stored  = tracked ? word : 32'd0;

  always_ff @(posedge clk) begin
    if (men && wen) begin
      if (tracked) begin
        word <= (word & ~bm) | (din & bm);
      end
      if (ren) begin
        dr_r <= (stored & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      dr_r <= stored;
    end
  end

  assign A_DOUT = dr_r;

endmodule

// TRACKED ADDRESS
// The input at the first clock edge, held from then on
module fp_hold9 (
  input  logic       clk,
  input  logic [8:0] d,
  output logic [8:0] q
);

  logic       held;
  logic [8:0] value;

  always_ff @(posedge clk) begin
    if (!held) begin
      value <= d;
    end
    held <= 1'b1;
  end

  assign q = held ? value : d;

endmodule

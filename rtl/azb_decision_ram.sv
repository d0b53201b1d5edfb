// Decision buffer of one lane, a wrapper of the kit's 256x64 SRAM with its own clock gate.
module azb_decision_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // The SRAM draws its clock energy on every edge, so it is clocked only in
  // the cycles that access it. rdata then holds the last read instead of
  // going unknown, and nothing reads it outside the cycle after a read.
  azb_clock_gate gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 sram (
    .clk    (sram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule

// Issue list, a wrapper of the kit's 256x32 SRAM with its own clock gate.
module azb_issue_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic sram_clk;

  // Clocked only in the cycles that access the list, as the decision buffers.
  azb_clock_gate gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram7_256x32 sram (
    .clk    (sram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule

// Zero test of every bound against the largest bound that quantizes to zero.
module azb_threshold (
  input  logic        clk_compare,       // stage 6 group clock
  input  logic        clk_verdict,       // stage 7 group clock
  input  logic [3:0]  proven_high,       // stage 5, bound of size s is 2^W or more
  input  logic [3:0]  likely_high,
  input  logic [49:0] proven_low,        // stage 5, low W bits per size: [13:0] [26:14] [38:27] [49:39]
  input  logic [49:0] likely_low,
  input  logic [13:0] limit,             // stage 5, largest 4x4 bound that passes
  input  logic [2:0]  tu_end,            // stage 6, an 8x8, 16x16, 32x32 TU ends
  input  logic [7:0]  verdict_enable,    // stage 6, VERDICT_EN of the block's bank
  output logic [7:0]  verdict            // stage 7, bit 2s proven and 2s+1 likely of size s
);

  logic [7:0] pass_next;
  logic [7:0] pass;
  logic [7:0] size_end;
  logic [7:0] verdict_next;

  // COMPARE
  // The limit of size s is the 4x4 limit shifted right by s. It is below
  // 2^W, so a bound with a bit set at or above W never passes.
  for (genvar size = 0; size < 4; size++) begin : g_size
    localparam int W = 14 - size;
    localparam int LSB = 14 * size - size * (size - 1) / 2;

    assign pass_next[2*size] = ~proven_high[size] & (proven_low[LSB +: W] <= limit[13:size]);
    assign pass_next[2*size+1] = ~likely_high[size] & (likely_low[LSB +: W] <= limit[13:size]);
  end

  always_ff @(posedge clk_compare) begin
    pass <= pass_next;
  end

  // VERDICT ENABLES
  assign size_end = {tu_end[2], tu_end[2], tu_end[1], tu_end[1], tu_end[0], tu_end[0], 2'b11};
  assign verdict_next = pass & verdict_enable & size_end;

  always_ff @(posedge clk_verdict) begin
    verdict <= verdict_next;
  end

endmodule

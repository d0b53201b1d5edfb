// Write stage of the decision buffer, which pairs two blocks into one record.
module azb_pack (
  input  logic        clk_even,          // stage 8 clock, an even block arrives
  input  logic        clk_odd,           // stage 8 clock, an odd block arrives
  input  logic        lane_enable,       // stage 7
  input  logic [7:0]  verdict,           // stage 7
  input  logic [15:0] satd,              // stage 7
  input  logic [21:0] largest_sum,       // stage 7
  output logic [63:0] record             // stage 8
);

  logic [17:0] even_half;                // 4x4 verdicts and SATD of the even block
  logic [45:0] odd_half;                 // TU sum, TU verdicts, 4x4 verdicts and SATD of the odd block

  // A disabled lane still loads, so that its records are zero.
  always_ff @(posedge clk_even) begin
    even_half <= lane_enable ? {verdict[1:0], satd} : 18'd0;
  end

  always_ff @(posedge clk_odd) begin
    odd_half <= lane_enable ? {largest_sum, verdict, satd} : 46'd0;
  end

  assign record = {odd_half[45:16], even_half[17:16], odd_half[15:0], even_half[15:0]};

endmodule

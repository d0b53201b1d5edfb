// TU sums of SATD and residual, and the proven and likely bound of every TU size.
module azb_bound_accum (
  input  logic               clk_accum,        // stage 4 group clock
  input  logic               clk_bound,        // stage 5 group clock
  input  logic [2:0]         tu_start,         // stage 3, an 8x8, 16x16, 32x32 TU starts
  input  logic [2:0]         tu_end,           // stage 4, an 8x8, 16x16, 32x32 TU ends
  input  logic signed [14:0] block_sum,        // stage 3, residual sum of the block
  input  logic [16:0]        satd_save,        // stage 4 input, SATD of the block in carry-save form
  input  logic [17:0]        satd_carry,
  input  logic [15:0]        satd,             // stage 4
  input  logic [15:0]        likely4,          // stage 4, 4x4 likely bound
  output logic [3:0]         proven_high,      // stage 5, bound of size s is 2^W or more
  output logic [3:0]         likely_high,
  output logic [49:0]        proven_low,       // stage 5, low W bits per size: [13:0] [26:14] [38:27] [49:39]
  output logic [49:0]        likely_low,
  output logic [21:0]        largest_sum       // stage 5, S of the largest TU ending here
);

  logic [17:0]        satd8;
  logic [19:0]        satd16;
  logic [21:0]        satd32;
  logic signed [16:0] sum8;
  logic signed [18:0] sum16;
  logic signed [20:0] sum32;

  logic [16:0]        proven8;
  logic [27:0]        satd16_wide;
  logic [27:0]        satd32_wide;
  logic [17:0]        proven16;
  logic [17:0]        proven32;
  logic signed [15:0] dc8;
  logic signed [15:0] dc16;
  logic signed [15:0] dc32;
  logic [15:0]        dc8_magnitude;
  logic [15:0]        dc16_magnitude;
  logic [15:0]        dc32_magnitude;
  logic [21:0]        largest_next;
  logic [12:0]        proven4_half;        // bound 2*SATD + 1 without its constant LSB
  logic [12:0]        proven8_low;
  logic [11:0]        proven16_low;
  logic [10:0]        proven32_low;
  logic [13:0]        likely4_low;
  logic [12:0]        likely8_low;
  logic [11:0]        likely16_low;
  logic [10:0]        likely32_low;

  // ACCUMULATORS
  // The 32x32 sums keep running through chroma, where no 32x32 TU ends,
  // and restart at the next region's beat 0.
  always_ff @(posedge clk_accum) begin
    satd8 <= (tu_start[0] ? 18'd0 : satd8) + 18'(satd_save) + satd_carry;
    satd16 <= (tu_start[1] ? 20'd0 : satd16) + 20'(satd_save) + 20'(satd_carry);
    satd32 <= (tu_start[2] ? 22'd0 : satd32) + 22'(satd_save) + 22'(satd_carry);
    sum8 <= (tu_start[0] ? 17'sd0 : sum8) + 17'(block_sum);
    sum16 <= (tu_start[1] ? 19'sd0 : sum16) + 19'(block_sum);
    sum32 <= (tu_start[2] ? 21'sd0 : sum32) + 21'(block_sum);
  end

  // PROVEN BOUNDS
  // ((S + 1) >> 1) + 1 for 8x8 and ((S*m + 1023) >> 10) + 1 for the larger sizes.
  assign proven8 = 17'((satd8 + 18'd3) >> 1);

  assign satd16_wide = 28'(satd16);
  assign satd32_wide = 28'(satd32);

  // 209 = 128 + 64 + 16 + 1
  assign proven16 = 18'((((satd16_wide << 7) + (satd16_wide << 6)) + ((satd16_wide << 4) + satd16_wide) + 28'd2047) >> 10);

  // 61 = 64 - 4 + 1
  assign proven32 = 18'((((satd32_wide << 6) - (satd32_wide << 2)) + satd32_wide + 28'd2047) >> 10);

  // LIKELY BOUNDS, DC OF EACH TU
  assign dc8 = 16'((sum8 + 17'sd1) >>> 1);
  assign dc16 = 16'((sum16 + 19'sd4) >>> 3);
  assign dc32 = 16'((sum32 + 21'sd16) >>> 5);

  assign dc8_magnitude = dc8[15] ? 16'(-dc8) : 16'(dc8);
  assign dc16_magnitude = dc16[15] ? 16'(-dc16) : 16'(dc16);
  assign dc32_magnitude = dc32[15] ? 16'(-dc32) : 16'(dc32);

  // LARGEST TU SUM
  always_comb begin
    if (tu_end[2]) begin
      largest_next = satd32;
    end else if (tu_end[1]) begin
      largest_next = 22'(satd16);
    end else if (tu_end[0]) begin
      largest_next = 22'(satd8);
    end else begin
      largest_next = 22'd0;
    end
  end

  // STAGE 5 REGISTERS
  always_ff @(posedge clk_bound) begin
    proven_high[0] <= |satd[15:13];
    proven_high[1] <= |proven8[16:13];
    proven_high[2] <= |proven16[17:12];
    proven_high[3] <= |proven32[17:11];
    proven4_half <= satd[12:0];
    proven8_low <= proven8[12:0];
    proven16_low <= proven16[11:0];
    proven32_low <= proven32[10:0];

    likely_high[0] <= |likely4[15:14];
    likely_high[1] <= |dc8_magnitude[15:13];
    likely_high[2] <= |dc16_magnitude[15:12];
    likely_high[3] <= |dc32_magnitude[15:11];
    likely4_low <= likely4[13:0];
    likely8_low <= dc8_magnitude[12:0];
    likely16_low <= dc16_magnitude[11:0];
    likely32_low <= dc32_magnitude[10:0];

    largest_sum <= largest_next;
  end

  assign proven_low = {proven32_low, proven16_low, proven8_low, proven4_half, 1'b1};
  assign likely_low = {likely32_low, likely16_low, likely8_low, likely4_low};

endmodule

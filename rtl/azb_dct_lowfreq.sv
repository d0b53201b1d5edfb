// Lowest coefficients of the HEVC 4x4 forward transform and their largest magnitude.
module azb_dct_lowfreq (
  input  logic               clk_row,          // stage 1 group clock
  input  logic               clk_column,       // stage 2 group clock
  input  logic               clk_magnitude,    // stage 3 group clock
  input  logic               clk_hold,         // stage 4 group clock
  input  logic [175:0]       block,            // stage 0, sample (y, x) at bit (4y+x)*11
  input  logic signed [11:0] row_odd0 [4],     // stage 0 input, x0 - x3 of each row
  input  logic signed [11:0] row_odd1 [4],     // stage 0 input, x1 - x2 of each row
  input  logic signed [12:0] row_total [4],    // stage 0 input, row sums
  input  logic signed [14:0] dc,               // stage 2, residual sum
  output logic [15:0]        likely            // stage 4, largest of |C00|, |C01|, |C10|
);

  logic signed [10:0] sample       [4][4];
  logic [2:0]         rounding     [4];        // (E1 numerator + 4) mod 8 of each row
  logic [4:0]         rounding_next;
  logic [4:0]         rounding_sum;
  logic signed [13:0] column_a_next;           // sum of x0 - x3 over the rows
  logic signed [13:0] column_b_next;           // sum of x1 - x2 over the rows
  logic signed [13:0] row_a_next;              // r0 - r3
  logic signed [13:0] row_b_next;              // r1 - r2
  logic signed [13:0] column_a;
  logic signed [13:0] column_b;
  logic signed [13:0] row_a;
  logic signed [13:0] row_b;
  logic signed [20:0] column_a_wide;
  logic signed [20:0] column_b_wide;
  logic signed [20:0] row_a_wide;
  logic signed [20:0] row_b_wide;
  logic signed [20:0] rounding_wide;
  logic signed [20:0] horizontal;
  logic signed [20:0] vertical;
  logic signed [15:0] coef01_next;
  logic signed [15:0] coef10_next;
  logic signed [15:0] coef01;
  logic signed [15:0] coef10;
  logic [14:0]        dc_magnitude;
  logic [15:0]        coef00_magnitude;
  logic [14:0]        coef01_magnitude;
  logic [14:0]        coef10_magnitude;
  logic               dc_largest;
  logic [14:0]        larger;
  logic [15:0]        likely_next;
  logic [15:0]        likely_early;

  // FIRST STAGE
  // C01 = (sum of E1 + 2) >> 2 with E1 = (83 c + 36 d + 4) >> 3 per row.
  // The floor of each row is taken out as its low three bits, which depend
  // only on c mod 8 and d mod 2, so that C01 becomes one weighted sum of the
  // row differences: (83 sum(c) + 36 sum(d) + 32 - sum of the low bits) >> 5.
  // The column sums are taken from the samples, so that no carry chain of
  // the row differences lies in their path.
  for (genvar y = 0; y < 4; y++) begin : g_row
    for (genvar x = 0; x < 4; x++) begin : g_sample
      assign sample[y][x] = block[(4*y+x)*11 +: 11];
    end

    assign rounding[y] = 3'({row_odd0[y][1:0], 1'b0} + row_odd0[y][2:0] + {~row_odd1[y][0], 2'b00});
  end

  assign rounding_next = (5'(rounding[0]) + 5'(rounding[1])) + (5'(rounding[2]) + 5'(rounding[3]));
  assign column_a_next = (14'(sample[0][0]) + 14'(sample[1][0]) + 14'(sample[2][0]) + 14'(sample[3][0]))
                       - (14'(sample[0][3]) + 14'(sample[1][3]) + 14'(sample[2][3]) + 14'(sample[3][3]));
  assign column_b_next = (14'(sample[0][1]) + 14'(sample[1][1]) + 14'(sample[2][1]) + 14'(sample[3][1]))
                       - (14'(sample[0][2]) + 14'(sample[1][2]) + 14'(sample[2][2]) + 14'(sample[3][2]));
  assign row_a_next = 14'(row_total[0]) - 14'(row_total[3]);
  assign row_b_next = 14'(row_total[1]) - 14'(row_total[2]);

  always_ff @(posedge clk_row) begin
    rounding_sum <= rounding_next;
    column_a <= column_a_next;
    column_b <= column_b_next;
    row_a <= row_a_next;
    row_b <= row_b_next;
  end

  // SECOND STAGE
  // 83 = 64 + 16 + 2 + 1 and 36 = 32 + 4.
  assign column_a_wide = 21'(column_a);
  assign column_b_wide = 21'(column_b);
  assign row_a_wide = 21'(row_a);
  assign row_b_wide = 21'(row_b);
  assign rounding_wide = {16'd0, rounding_sum};

  assign horizontal = ((column_a_wide <<< 6) + (column_a_wide <<< 4))
                    + ((column_a_wide <<< 1) + column_a_wide)
                    + ((column_b_wide <<< 5) + (column_b_wide <<< 2))
                    + (21'sd32 - rounding_wide);

  assign vertical = ((row_a_wide <<< 6) + (row_a_wide <<< 4))
                  + ((row_a_wide <<< 1) + row_a_wide)
                  + ((row_b_wide <<< 5) + (row_b_wide <<< 2))
                  + 21'sd16;

  assign coef01_next = 16'(horizontal >>> 5);
  assign coef10_next = 16'(vertical >>> 5);

  always_ff @(posedge clk_column) begin
    coef01 <= coef01_next;
    coef10 <= coef10_next;
  end

  // MAGNITUDES
  // C00 is twice the residual sum.
  assign dc_magnitude = dc[14] ? 15'(-dc) : 15'(dc);
  assign coef00_magnitude = {dc_magnitude, 1'b0};
  assign coef01_magnitude = coef01[15] ? 15'(-coef01) : 15'(coef01);
  assign coef10_magnitude = coef10[15] ? 15'(-coef10) : 15'(coef10);

  assign dc_largest = (coef00_magnitude >= 16'(coef01_magnitude)) && (coef00_magnitude >= 16'(coef10_magnitude));
  assign larger = (coef01_magnitude >= coef10_magnitude) ? coef01_magnitude : coef10_magnitude;
  assign likely_next = dc_largest ? coef00_magnitude : 16'(larger);

  always_ff @(posedge clk_magnitude) begin
    likely_early <= likely_next;
  end

  always_ff @(posedge clk_hold) begin
    likely <= likely_early;
  end

endmodule

// Hadamard transform, SATD and residual sum of one 4x4 block.
module azb_hadamard4 (
  input  logic               clk_row,          // stage 1 group clock
  input  logic               clk_column,       // stage 2 group clock
  input  logic               clk_tree,         // stage 3 group clock
  input  logic               clk_satd,         // stage 4 group clock
  input  logic [175:0]       block,            // stage 0, sample (y, x) at bit (4y+x)*11
  output logic signed [11:0] row_odd0 [4],     // x0 - x3 of each row
  output logic signed [11:0] row_odd1 [4],     // x1 - x2 of each row
  output logic signed [12:0] row_total [4],    // row sums
  output logic signed [14:0] dc,               // stage 2, residual sum
  output logic signed [14:0] block_sum,        // stage 3, residual sum
  output logic [16:0]        satd_save,        // stage 4 input, SATD in carry-save form
  output logic [17:0]        satd_carry,
  output logic [15:0]        satd              // stage 4
);

  logic signed [10:0] sample       [4][4];
  logic signed [11:0] row_even0    [4];
  logic signed [11:0] row_even1    [4];
  logic signed [12:0] row_next     [4][4];
  logic signed [12:0] row          [4][4];
  logic signed [13:0] column_even0 [4];
  logic signed [13:0] column_even1 [4];
  logic signed [13:0] column_diff0 [4];
  logic signed [13:0] column_diff1 [4];
  logic signed [14:0] coef_next    [4][4];
  logic signed [14:0] coef         [4][4];
  logic [13:0]        ones         [4][4];     // ones' complement magnitude
  logic [2:0]         negatives    [4];        // negative coefficients of a group
  logic [15:0]        partial_next [4];
  logic [15:0]        partial      [4];
  logic [15:0]        save1;
  logic [16:0]        carry1;

  // ROW PASS
  for (genvar y = 0; y < 4; y++) begin : g_row
    for (genvar x = 0; x < 4; x++) begin : g_sample
      assign sample[y][x] = block[(4*y+x)*11 +: 11];
    end

    assign row_even0[y] = 12'(sample[y][0]) + 12'(sample[y][3]);
    assign row_even1[y] = 12'(sample[y][1]) + 12'(sample[y][2]);
    assign row_odd0[y] = 12'(sample[y][0]) - 12'(sample[y][3]);
    assign row_odd1[y] = 12'(sample[y][1]) - 12'(sample[y][2]);

    assign row_next[y][0] = 13'(row_even0[y]) + 13'(row_even1[y]);
    assign row_next[y][1] = 13'(row_odd0[y]) + 13'(row_odd1[y]);
    assign row_next[y][2] = 13'(row_even0[y]) - 13'(row_even1[y]);
    assign row_next[y][3] = 13'(row_odd0[y]) - 13'(row_odd1[y]);

    assign row_total[y] = row_next[y][0];
  end

  always_ff @(posedge clk_row) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        row[i][j] <= row_next[i][j];
      end
    end
  end

  // COLUMN PASS
  for (genvar x = 0; x < 4; x++) begin : g_column
    assign column_even0[x] = 14'(row[0][x]) + 14'(row[3][x]);
    assign column_even1[x] = 14'(row[1][x]) + 14'(row[2][x]);
    assign column_diff0[x] = 14'(row[0][x]) - 14'(row[3][x]);
    assign column_diff1[x] = 14'(row[1][x]) - 14'(row[2][x]);

    assign coef_next[0][x] = 15'(column_even0[x]) + 15'(column_even1[x]);
    assign coef_next[1][x] = 15'(column_diff0[x]) + 15'(column_diff1[x]);
    assign coef_next[2][x] = 15'(column_even0[x]) - 15'(column_even1[x]);
    assign coef_next[3][x] = 15'(column_diff0[x]) - 15'(column_diff1[x]);
  end

  always_ff @(posedge clk_column) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        coef[i][j] <= coef_next[i][j];
      end
    end
  end

  assign dc = coef[0][0];

  // ABSOLUTE SUM, 16 TO 4
  // The ones' complement of each coefficient goes into the tree and its sign
  // bit is added as a carry, so no coefficient needs an incrementer.
  for (genvar v = 0; v < 4; v++) begin : g_group
    for (genvar u = 0; u < 4; u++) begin : g_ones
      assign ones[v][u] = 14'(coef[v][u] ^ {15{coef[v][u][14]}});
    end

    assign negatives[v] = (3'(coef[v][0][14]) + 3'(coef[v][1][14])) + (3'(coef[v][2][14]) + 3'(coef[v][3][14]));
    assign partial_next[v] = (16'(ones[v][0]) + 16'(ones[v][1])) + (16'(ones[v][2]) + 16'(ones[v][3])) + 16'(negatives[v]);
  end

  always_ff @(posedge clk_tree) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= partial_next[i];
    end
    block_sum <= coef[0][0];
  end

  // ABSOLUTE SUM, 4 TO 1
  // The accumulators take the carry-save pair, so that only one carry chain
  // lies in their path. A block's SATD is at most 65,512, so 16 bits hold it.
  assign save1 = partial[0] ^ partial[1] ^ partial[2];
  assign carry1 = {(partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]), 1'b0};
  assign satd_save = 17'(save1) ^ carry1 ^ 17'(partial[3]);
  assign satd_carry = {(17'(save1) & carry1) | (17'(save1) & 17'(partial[3])) | (carry1 & 17'(partial[3])), 1'b0};

  always_ff @(posedge clk_satd) begin
    satd <= 16'(satd_save + 17'(satd_carry));
  end

endmodule

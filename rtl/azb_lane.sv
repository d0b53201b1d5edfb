// Datapath of one candidate lane, from its residual pins to the decision buffer's write stage.
module azb_lane (
  input  logic         clk,
  input  logic         scan_en,            // test enable of the clock gates
  input  logic         pin_valid,          // res_valid from the pin
  input  logic [175:0] pin_block,          // this lane's slice of res_data from the pins
  input  logic         s0_valid,           // stage 0, the block belongs to a region
  input  logic [6:0]   s0_beat,            // stage 0, beat 0 to 95
  input  logic         s0_parity,          // stage 0, shadow bank of the region
  input  logic [5:0]   s0_qp,              // stage 0
  input  logic [8:0]   bank0_offset,
  input  logic [8:0]   bank1_offset,
  input  logic         bank0_lane_en,
  input  logic         bank1_lane_en,
  input  logic [7:0]   bank0_verdict_en,
  input  logic [7:0]   bank1_verdict_en,
  output logic [63:0]  wr_record           // stage 8, pack register
);

  logic         clk_input;
  logic [7:1]   clk_stage;
  logic         clk_even;
  logic         clk_odd;

  logic [175:0] block;
  logic [7:1]   valid;
  logic [7:1]   odd;
  logic [7:2]   lane_enable;
  logic         lane_pick;

  logic         parity1;
  logic         parity2;
  logic         parity3;
  logic         parity4;
  logic         parity5;
  logic         parity6;
  logic [2:0]   start_next;                // 8x8, 16x16, 32x32 TU starts
  logic [2:0]   end_next;                  // 8x8, 16x16, 32x32 TU ends
  logic [2:0]   start1;
  logic [2:0]   start2;
  logic [2:0]   start3;
  logic [2:0]   end1;
  logic [2:0]   end2;
  logic [2:0]   end3;
  logic [2:0]   end4;
  logic [2:0]   end5;
  logic [2:0]   end6;
  logic [15:0]  satd5;
  logic [15:0]  satd6;
  logic [15:0]  satd7;
  logic [21:0]  largest6;
  logic [21:0]  largest7;
  logic [8:0]   offset3;
  logic [7:0]   verdict_enable6;

  logic signed [11:0] row_odd0 [4];
  logic signed [11:0] row_odd1 [4];
  logic signed [12:0] row_total [4];
  logic signed [14:0] dc;
  logic signed [14:0] block_sum;
  logic [16:0]  satd_save;
  logic [17:0]  satd_carry;
  logic [15:0]  satd4;
  logic [15:0]  likely4;
  logic [3:0]   proven_high;
  logic [3:0]   likely_high;
  logic [49:0]  proven_low;
  logic [49:0]  likely_low;
  logic [21:0]  largest5;
  logic [13:0]  limit5;
  logic [7:0]   verdict7;

  // CONTROL PIPELINE
  // These bits run on the free-running clock and have no reset. valid is
  // shifted in from s0_valid every cycle, so it is defined eight cycles
  // after the sequencer's reset clears s0_valid. odd and lane_enable are
  // only used where valid is high.
  assign lane_pick = parity1 ? bank1_lane_en : bank0_lane_en;

  always_ff @(posedge clk) begin
    valid <= {valid[6:1], s0_valid};
    odd <= {odd[6:1], s0_beat[0]};
    lane_enable <= {lane_enable[6:2], lane_pick};
  end

  // CLOCK GATES
  // Stage 1 cannot see the lane enable yet, because the shadow bank of a
  // region's beat 0 is written at the edge that ends stage 0.
  azb_clock_gate gate_input (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  azb_clock_gate gate_stage1 (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage[1])
  );

  azb_clock_gate gate_stage2 (
    .clk         (clk),
    .enable      (valid[1] & lane_pick),
    .test_enable (scan_en),
    .gated_clk   (clk_stage[2])
  );

  for (genvar k = 3; k <= 7; k++) begin : g_gate
    azb_clock_gate gate_stage (
      .clk         (clk),
      .enable      (valid[k-1] & lane_enable[k-1]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage[k])
    );
  end

  azb_clock_gate gate_even (
    .clk         (clk),
    .enable      (valid[7] & ~odd[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_even)
  );

  azb_clock_gate gate_odd (
    .clk         (clk),
    .enable      (valid[7] & odd[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  // INPUT REGISTER
  always_ff @(posedge clk_input) begin
    block <= pin_block;
  end

  // TU STARTS AND ENDS
  // Cb and Cr start at beats 64 and 80, so the beat index gives the
  // component-local position for every TU of 16x16 and below.
  assign start_next[0] = (s0_beat[1:0] == 2'd0);
  assign start_next[1] = (s0_beat[3:0] == 4'd0);
  assign start_next[2] = (s0_beat == 7'd0);
  assign end_next[0] = (s0_beat[1:0] == 2'd3);
  assign end_next[1] = (s0_beat[3:0] == 4'd15);
  assign end_next[2] = (s0_beat == 7'd63);

  // BLOCK CONTROL
  always_ff @(posedge clk_stage[1]) begin
    parity1 <= s0_parity;
    start1 <= start_next;
    end1 <= end_next;
  end

  always_ff @(posedge clk_stage[2]) begin
    parity2 <= parity1;
    start2 <= start1;
    end2 <= end1;
  end

  always_ff @(posedge clk_stage[3]) begin
    parity3 <= parity2;
    offset3 <= parity2 ? bank1_offset : bank0_offset;
    start3 <= start2;
    end3 <= end2;
  end

  always_ff @(posedge clk_stage[4]) begin
    parity4 <= parity3;
    end4 <= end3;
  end

  always_ff @(posedge clk_stage[5]) begin
    parity5 <= parity4;
    end5 <= end4;
    satd5 <= satd4;
  end

  always_ff @(posedge clk_stage[6]) begin
    parity6 <= parity5;
    end6 <= end5;
    satd6 <= satd5;
    largest6 <= largest5;
  end

  always_ff @(posedge clk_stage[7]) begin
    satd7 <= satd6;
    largest7 <= largest6;
  end

  // BANK SELECTION
  // The offset is registered before the multiply, since the banks sit in the
  // settings block away from the lane.
  assign verdict_enable6 = parity6 ? bank1_verdict_en : bank0_verdict_en;

  // DATAPATH
  azb_hadamard4 hadamard (
    .clk_row     (clk_stage[1]),
    .clk_column  (clk_stage[2]),
    .clk_tree    (clk_stage[3]),
    .clk_satd    (clk_stage[4]),
    .block       (block),
    .row_odd0    (row_odd0),
    .row_odd1    (row_odd1),
    .row_total   (row_total),
    .dc          (dc),
    .block_sum   (block_sum),
    .satd_save   (satd_save),
    .satd_carry  (satd_carry),
    .satd        (satd4)
  );

  azb_dct_lowfreq dct (
    .clk_row       (clk_stage[1]),
    .clk_column    (clk_stage[2]),
    .clk_magnitude (clk_stage[3]),
    .clk_hold      (clk_stage[4]),
    .block         (block),
    .row_odd0      (row_odd0),
    .row_odd1      (row_odd1),
    .row_total     (row_total),
    .dc            (dc),
    .likely        (likely4)
  );

  azb_bound_accum bounds (
    .clk_accum   (clk_stage[4]),
    .clk_bound   (clk_stage[5]),
    .tu_start    (start3),
    .tu_end      (end4),
    .block_sum   (block_sum),
    .satd_save   (satd_save),
    .satd_carry  (satd_carry),
    .satd        (satd4),
    .likely4     (likely4),
    .proven_high (proven_high),
    .likely_high (likely_high),
    .proven_low  (proven_low),
    .likely_low  (likely_low),
    .largest_sum (largest5)
  );

  azb_qp_scale qp_unit (
    .clk_stage (clk_stage[5:1]),
    .qp        (s0_qp),
    .offset    (offset3),
    .limit     (limit5)
  );

  azb_threshold threshold (
    .clk_compare    (clk_stage[6]),
    .clk_verdict    (clk_stage[7]),
    .proven_high    (proven_high),
    .likely_high    (likely_high),
    .proven_low     (proven_low),
    .likely_low     (likely_low),
    .limit          (limit5),
    .tu_end         (end6),
    .verdict_enable (verdict_enable6),
    .verdict        (verdict7)
  );

  azb_pack pack (
    .clk_even    (clk_even),
    .clk_odd     (clk_odd),
    .lane_enable (lane_enable[7]),
    .verdict     (verdict7),
    .satd        (satd7),
    .largest_sum (largest7),
    .record      (wr_record)
  );

endmodule

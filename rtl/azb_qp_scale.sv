// Largest 4x4 bound that quantizes to zero for a block's QP and rounding offset.
module azb_qp_scale (
  input  logic [5:1]  clk_stage,     // group clocks of stages 1 to 5
  input  logic [5:0]  qp,            // stage 0
  input  logic [8:0]  offset,        // stage 3, bank of the block
  output logic [13:0] limit          // stage 5
);

  logic [3:0]  period;               // floor(QP/6)
  logic [5:0]  period_start;         // 6 * floor(QP/6)
  logic [2:0]  phase_next;           // QP mod 6
  logic [3:0]  period1;
  logic [3:0]  period2;
  logic [3:0]  period3;
  logic [3:0]  period4;
  logic [2:0]  phase1;
  logic [2:0]  phase2;
  logic [2:0]  phase3;
  logic [15:0] reciprocal;           // ceil(2^29 / f)
  logic [8:0]  inverted;             // 511 - offset
  logic [13:0] quotient_next;        // ((512 - offset) * reciprocal - 1) >> 11
  logic [13:0] quotient;

  // QP SPLIT
  assign period = 4'(qp / 6'd6);
  assign period_start = 6'(period * 4'd6);

  assign phase_next = 3'(qp - period_start);

  // QP CARRY
  // The split is registered at stage 1, so that the table and the multiply
  // start from a register.
  always_ff @(posedge clk_stage[1]) begin
    period1 <= period;
    phase1 <= phase_next;
  end

  always_ff @(posedge clk_stage[2]) begin
    period2 <= period1;
    phase2 <= phase1;
  end

  always_ff @(posedge clk_stage[3]) begin
    period3 <= period2;
    phase3 <= phase2;
  end

  // RECIPROCAL TABLE
  always_comb begin
    unique case (phase3)
      3'd0: reciprocal = 16'd20481;
      3'd1: reciprocal = 16'd23040;
      3'd2: reciprocal = 16'd26113;
      3'd3: reciprocal = 16'd29185;
      3'd4: reciprocal = 16'd32768;
      default: reciprocal = 16'd36863;
    endcase
  end

  // PRODUCT
  // A bound B of log2 size n passes B*f + (offset << (qbits - 9)) < 2^qbits
  // exactly when B <= Q >> (10 - floor(QP/6) + n - 2), where
  // Q = floor(((512 - offset) * 2^18 - 1) / f). With M = ceil(2^29 / f),
  // Q = ((512 - offset) * M - 1) >> 11 for every offset and every f of the
  // table. The product is summed as (511 - offset) * M + (M - 1).
  assign inverted = ~offset;

  assign quotient_next = 14'((((25'(inverted[0] ? reciprocal : 16'd0) << 0) + (25'(inverted[1] ? reciprocal : 16'd0) << 1))
                        + ((25'(inverted[2] ? reciprocal : 16'd0) << 2) + (25'(inverted[3] ? reciprocal : 16'd0) << 3))
                        + ((25'(inverted[4] ? reciprocal : 16'd0) << 4) + (25'(inverted[5] ? reciprocal : 16'd0) << 5))
                        + ((25'(inverted[6] ? reciprocal : 16'd0) << 6) + (25'(inverted[7] ? reciprocal : 16'd0) << 7))
                        + ((25'(inverted[8] ? reciprocal : 16'd0) << 8) + 25'(reciprocal - 16'd1))) >> 11);

  always_ff @(posedge clk_stage[4]) begin
    quotient <= quotient_next;
    period4 <= period3;
  end

  // SHIFT BY QP PERIOD
  always_ff @(posedge clk_stage[5]) begin
    limit <= quotient >> (4'd10 - period4);
  end

endmodule

// Input sequencer: region and beat tracking, region credit and the control pipeline to the write stage.
module azb_sequencer
  import azb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  // residual stream pins
  input  logic                       res_valid,
  input  logic                       res_first,
  input  logic [5:0]                 res_qp,
  output logic                       res_credit,        // registered, masked by the reset in azb_top

  // buffer halves
  input  logic [1:0]                 half_free,

  // stage 0, one copy per lane
  output logic [LANES-1:0]           s0_valid,
  output logic [BEAT_BITS*LANES-1:0] s0_beat,
  output logic [LANES-1:0]           s0_parity,
  output logic [6*LANES-1:0]         s0_qp,

  // region start, at the edge that ends stage 0 of beat 0
  output logic                       region_start,      // every res_first, dropped regions too
  output logic                       region_load,       // the region holds its half
  output logic                       region_parity,

  // stage 7, one cycle ahead of the write stage
  output logic                       s7_valid,
  output logic [BEAT_BITS-1:0]       s7_beat,
  output logic                       s7_half,
  output logic                       s7_close,          // every block of the closing region is at or past stage 7
  output logic                       s7_close_half,

  // stage 8, decision buffer write of a complete pair
  output logic                       wr_en,
  output logic [ADDR_BITS-1:0]       wr_addr,

  output logic [5:0]                 status_set         // CUT, STRAY and NOHALF pulses
);

  localparam int LAST_STAGE = 7;

  logic                 next_parity;      // half of the next region to start
  logic                 in_region;
  logic [BEAT_BITS-1:0] beat_count;       // beats taken in the current region
  logic                 region_held;      // the current region holds its half
  logic                 region_half;

  logic                 start;
  logic                 carry_on;
  logic                 stray;
  logic                 new_free;
  logic                 last_beat;
  logic                 block_valid;
  logic [BEAT_BITS-1:0] block_beat;
  logic                 block_half;
  logic                 close;

  // PIN DECODE
  assign start = res_valid & res_first;
  assign carry_on = res_valid & ~res_first & in_region;
  assign stray = res_valid & ~res_first & ~in_region;
  assign new_free = half_free[next_parity];
  assign last_beat = beat_count == BEAT_BITS'(BEATS - 1);

  assign block_valid = start ? new_free : carry_on & region_held;
  assign block_beat = start ? '0 : beat_count;
  assign block_half = start ? next_parity : region_half;

  // A cut region closes in the slot of the new region's beat 0, so the close
  // reaches the write stage behind every block of the region.
  assign close = region_held & ((start & in_region) | (carry_on & last_beat));

  // REGION AND BEAT
  always_ff @(posedge clk) begin
    if (rst) begin
      next_parity <= 1'b0;
      in_region <= 1'b0;
      beat_count <= '0;
      region_held <= 1'b0;
      region_half <= 1'b0;
    end else if (start) begin
      next_parity <= ~next_parity;
      in_region <= 1'b1;
      beat_count <= BEAT_BITS'(1);
      region_held <= new_free;
      region_half <= next_parity;
    end else if (carry_on) begin
      in_region <= ~last_beat;
      beat_count <= beat_count + BEAT_BITS'(1);
    end
  end

  // CREDIT
  // The level looks at the half of the region after a start seen at the pins
  // in this cycle. A half freed in this cycle is counted one cycle later.
  // The scoreboard marks a half held one cycle after its region starts, so a
  // half taken by the start of the previous cycle is masked here, or two
  // starts in a row would raise the credit for a half that is in use.
  logic [1:0] taking;
  logic [1:0] credit_free;

  assign taking[0] = region_load & ~region_parity;
  assign taking[1] = region_load & region_parity;
  assign credit_free = half_free & ~taking;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= start ? credit_free[~next_parity] : credit_free[next_parity];
    end
  end

  // STAGE 0 COPIES FOR THE LANES
  // Each lane has its own copy so that the fanout stays inside the lane. The
  // keep on the processes stops synthesis from merging the equal flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) logic                 valid_q;
    (* keep *) logic [BEAT_BITS-1:0] beat_q;
    (* keep *) logic                 parity_q;
    (* keep *) logic [5:0]           qp_q;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= block_valid;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      beat_q <= block_beat;
      parity_q <= block_half;
      qp_q <= res_qp;
    end

    assign s0_valid[lane] = valid_q;
    assign s0_beat[lane*BEAT_BITS +: BEAT_BITS] = beat_q;
    assign s0_parity[lane] = parity_q;
    assign s0_qp[lane*6 +: 6] = qp_q;
  end

  // REGION START AND STATUS
  logic cut_pulse;
  logic stray_pulse;
  logic no_half_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_start <= 1'b0;
      region_load <= 1'b0;
      cut_pulse <= 1'b0;
      stray_pulse <= 1'b0;
      no_half_pulse <= 1'b0;
    end else begin
      region_start <= start;
      region_load <= start & new_free;
      cut_pulse <= start & in_region;
      stray_pulse <= stray;
      no_half_pulse <= start & ~new_free;
    end
  end

  always_comb begin
    status_set = '0;
    status_set[STATUS_CUT] = cut_pulse;
    status_set[STATUS_STRAY] = stray_pulse;
    status_set[STATUS_NOHALF] = no_half_pulse;
  end

  always_ff @(posedge clk) begin
    region_parity <= next_parity;
  end

  // CONTROL PIPELINE, STAGES 0 TO 7
  logic                 stage_valid [LAST_STAGE+1];
  logic                 stage_close [LAST_STAGE+1];
  logic [BEAT_BITS-1:0] stage_beat [LAST_STAGE+1];
  logic                 stage_half [LAST_STAGE+1];
  logic                 stage_close_half [LAST_STAGE+1];

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_close[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= block_valid;
      stage_close[0] <= close;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_close[stage] <= stage_close[stage-1];
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    stage_beat[0] <= block_beat;
    stage_half[0] <= block_half;
    stage_close_half[0] <= region_half;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
      stage_half[stage] <= stage_half[stage-1];
      stage_close_half[stage] <= stage_close_half[stage-1];
    end
  end

  assign s7_valid = stage_valid[LAST_STAGE];
  assign s7_beat = stage_beat[LAST_STAGE];
  assign s7_half = stage_half[LAST_STAGE];
  assign s7_close = stage_close[LAST_STAGE];
  assign s7_close_half = stage_close_half[LAST_STAGE];

  // WRITE STAGE
  // An odd block completes its pair, which is written at the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= s7_valid & s7_beat[0];
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= {s7_half, 1'b0, s7_beat[BEAT_BITS-1:1]};
  end

endmodule

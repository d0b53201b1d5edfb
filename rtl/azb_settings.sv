// Core side of the settings commit: pending set, shadow banks and sticky status.
module azb_settings #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               commit_req,
  input  logic [9*LANES-1:0] held_offset,
  input  logic [LANES-1:0]   held_lane_en,
  input  logic [7:0]         held_verdict_en,
  input  logic               held_clear,
  output logic               commit_ack,
  input  logic               region_load,
  input  logic               region_parity,
  output logic [9*LANES-1:0] bank0_offset,
  output logic [9*LANES-1:0] bank1_offset,
  output logic [LANES-1:0]   bank0_lane_en,
  output logic [LANES-1:0]   bank1_lane_en,
  output logic [7:0]         bank0_verdict_en,
  output logic [7:0]         bank1_verdict_en,
  input  logic [5:0]         status_set,
  output logic [5:0]         status
);

  localparam logic [8:0] OFFSET_RESET = 9'd171;
  localparam logic [7:0] VERDICT_EN_RESET = 8'hFF;

  logic               request;
  logic               take;
  logic [9*LANES-1:0] pending_offset;
  logic [LANES-1:0]   pending_lane_en;
  logic [7:0]         pending_verdict_en;

  // REQUEST CROSSING
  azb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (commit_req),
    .q  (request)
  );

  // The held bank is stable from the request's rise until the acknowledge is
  // seen on the ring side, so it is sampled here without a synchronizer.
  assign take = request & ~commit_ack;

  // ACKNOWLEDGE
  // A core reset drops the acknowledge only. A request still up after the
  // reset is taken again, so a commit in flight completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (take) begin
      commit_ack <= 1'b1;
    end else if (!request) begin
      commit_ack <= 1'b0;
    end
  end

  // PENDING SET
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_offset <= {LANES{OFFSET_RESET}};
      pending_lane_en <= '1;
      pending_verdict_en <= VERDICT_EN_RESET;
    end else if (take) begin
      pending_offset <= held_offset;
      pending_lane_en <= held_lane_en;
      pending_verdict_en <= held_verdict_en;
    end
  end

  // SHADOW BANKS
  // The pending set is copied at every region start, not only after a commit.
  // Otherwise a new setting would reach only the regions of one parity.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank0_offset <= {LANES{OFFSET_RESET}};
      bank0_lane_en <= '1;
      bank0_verdict_en <= VERDICT_EN_RESET;
    end else if (region_load && !region_parity) begin
      bank0_offset <= pending_offset;
      bank0_lane_en <= pending_lane_en;
      bank0_verdict_en <= pending_verdict_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank1_offset <= {LANES{OFFSET_RESET}};
      bank1_lane_en <= '1;
      bank1_verdict_en <= VERDICT_EN_RESET;
    end else if (region_load && region_parity) begin
      bank1_offset <= pending_offset;
      bank1_lane_en <= pending_lane_en;
      bank1_verdict_en <= pending_verdict_en;
    end
  end

  // STICKY STATUS
  // A set in the cycle of a clearing commit wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else if (take && held_clear) begin
      status <= status_set;
    end else begin
      status <= status | status_set;
    end
  end

endmodule

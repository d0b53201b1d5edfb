// Register ring node with the staging registers and the ring side of the commit.
module azb_ring_node #(
  parameter int LANES = 4
) (
  input  logic               ring_clk,
  input  logic               ring_rst,
  input  logic               in_valid,
  input  logic [31:0]        in_data,
  output logic               out_valid,
  output logic [31:0]        out_data,
  output logic [9*LANES-1:0] held_offset,
  output logic [LANES-1:0]   held_lane_en,
  output logic [7:0]         held_verdict_en,
  output logic               held_clear,
  output logic               commit_req,
  input  logic               commit_ack,
  input  logic [5:0]         core_status
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [3:0] INDEX_LANE_EN = 4'd5;
  localparam logic [3:0] INDEX_VERDICT_EN = 4'd6;
  localparam logic [3:0] INDEX_COMMIT = 4'd7;
  localparam logic [3:0] INDEX_STATUS = 4'd8;
  localparam logic [3:0] INDEX_ID = 4'd9;

  localparam logic [8:0]  OFFSET_RESET = 9'd171;
  localparam logic [7:0]  VERDICT_EN_RESET = 8'hFF;
  localparam logic [19:0] ID_VALUE = 20'hA2B0 | 20'(LANES);

  logic [1:0]  op;
  logic [5:0]  hop;
  logic [3:0]  index;
  logic [8:0]  data;                     // no register is wider than 9 bits

  logic access;                          // write or read addressed to this node
  logic write;
  logic commit_write;
  logic acknowledge;
  logic busy;
  logic start;
  logic [5:0] status_core;

  logic [LANES-1:0][8:0] staging_offset;
  logic [LANES-1:0]      staging_lane_en;
  logic [7:0]            staging_verdict_en;
  logic                  overrun;

  logic [LANES-1:0][8:0] offset_next;
  logic [LANES-1:0]      lane_en_next;
  logic [7:0]            verdict_en_next;
  logic                  overrun_next;
  logic                  commit_req_next;
  logic [19:0]           value;          // register value after the access
  logic [31:0]           word_next;

  // WORD FIELDS
  assign op = in_data[31:30];
  assign hop = in_data[29:24];
  assign index = in_data[23:20];
  assign data = in_data[8:0];

  // The ring reset stays out of the decode. It asserts between clock edges,
  // and in the decode it would reach the enables of the held bank and of
  // out_data, which have no reset, so that a bank could load in part. The
  // registers with a reset are cleared by it directly.
  assign access = in_valid & (op == OP_WRITE || op == OP_READ) & (hop == 6'd0);
  assign write = access & (op == OP_WRITE);
  assign commit_write = write & (index == INDEX_COMMIT);

  // CORE CROSSINGS
  azb_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .d  (commit_ack),
    .q  (acknowledge)
  );

  azb_sync #(
    .WIDTH(6)
  ) u_status_sync (
    .clk(ring_clk),
    .d  (core_status),
    .q  (status_core)
  );

  // The commit stays busy until the acknowledge has gone low again, so the
  // held bank never changes while the core may still sample it.
  assign busy = commit_req | acknowledge;
  assign start = commit_write & ~busy;

  // NEXT REGISTER VALUES
  always_comb begin
    offset_next = staging_offset;
    lane_en_next = staging_lane_en;
    verdict_en_next = staging_verdict_en;
    overrun_next = overrun;
    commit_req_next = commit_req;

    for (int lane = 0; lane < LANES; lane++) begin
      if (write && index == 4'(lane)) begin
        offset_next[lane] = data[8:0];
      end
    end

    if (write && index == INDEX_LANE_EN) begin
      lane_en_next = data[LANES-1:0];
    end

    if (write && index == INDEX_VERDICT_EN) begin
      verdict_en_next = data[7:0];
    end

    if (commit_write && busy) begin
      overrun_next = 1'b1;
    end else if (write && index == INDEX_STATUS && data[8]) begin
      overrun_next = 1'b0;
    end

    if (acknowledge) begin
      commit_req_next = 1'b0;
    end else if (start) begin
      commit_req_next = 1'b1;
    end
  end

  // RESPONSE VALUE
  always_comb begin
    value = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (index == 4'(lane)) begin
        value[8:0] = offset_next[lane];
      end
    end

    case (index)
      INDEX_LANE_EN: value[LANES-1:0] = lane_en_next;
      INDEX_VERDICT_EN: value[7:0] = verdict_en_next;
      INDEX_COMMIT: value[0] = commit_req_next | acknowledge;
      INDEX_STATUS: value[8:0] = {overrun_next, 2'b00, status_core};
      INDEX_ID: value = ID_VALUE;
      default: ;
    endcase
  end

  // FORWARDING
  always_comb begin
    word_next = in_data;
    if (access) begin
      word_next = {OP_RESPONSE, 6'd0, index, value};
    end else if (op == OP_WRITE || op == OP_READ) begin
      word_next[29:24] = hop - 6'd1;
    end
  end

  // RING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      staging_offset <= {LANES{OFFSET_RESET}};
      staging_lane_en <= '1;
      staging_verdict_en <= VERDICT_EN_RESET;
      overrun <= 1'b0;
      commit_req <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      staging_offset <= offset_next;
      staging_lane_en <= lane_en_next;
      staging_verdict_en <= verdict_en_next;
      overrun <= overrun_next;
      commit_req <= commit_req_next;
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      out_data <= word_next;
    end
  end

  // HELD BANK
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_offset <= staging_offset;
      held_lane_en <= staging_lane_en;
      held_verdict_en <= staging_verdict_en;
      held_clear <= data[0];
    end
  end

endmodule

// All-zero-block detector: residual lanes, decision buffers, scoreboard and register ring.
module azb_top
  import azb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // residual stream
  input  logic                         res_valid,
  input  logic                         res_first,
  input  logic [5:0]                   res_qp,
  input  logic [BLOCK_BITS*LANES-1:0]  res_data,
  output logic                         res_credit,

  // controller link
  input  logic                         rc_valid,
  input  logic [31:0]                  rc_data,
  output logic                         rc_ready,

  // gate-mask stream
  output logic                         gm_valid,
  input  logic                         gm_ready,
  output logic [TAG_BITS-1:0]          gm_tag,
  output logic [LANES-1:0]             gm_lanes,
  output logic                         gm_forced,
  output logic [RECORD_BITS*LANES-1:0] gm_data,

  // register ring
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         ring_in_valid,
  input  logic [31:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [31:0]                  ring_out_data,

  // test
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]                  scan_in,             // connected at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]                  scan_out
);

  // RESETS
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  azb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_n_sync)
  );

  azb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // SEQUENCER
  logic                       credit;
  logic [1:0]                 half_free;
  logic [LANES-1:0]           s0_valid;
  logic [BEAT_BITS*LANES-1:0] s0_beat;
  logic [LANES-1:0]           s0_parity;
  logic [6*LANES-1:0]         s0_qp;
  logic                       region_start;
  logic                       region_load;
  logic                       region_parity;
  logic                       s7_valid;
  logic [BEAT_BITS-1:0]       s7_beat;
  logic                       s7_half;
  logic                       s7_close;
  logic                       s7_close_half;
  logic                       wr_en;
  logic [ADDR_BITS-1:0]       wr_addr;
  logic [5:0]                 stream_status;

  azb_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_qp       (res_qp),
    .res_credit   (credit),
    .half_free    (half_free),
    .s0_valid     (s0_valid),
    .s0_beat      (s0_beat),
    .s0_parity    (s0_parity),
    .s0_qp        (s0_qp),
    .region_start (region_start),
    .region_load  (region_load),
    .region_parity(region_parity),
    .s7_valid     (s7_valid),
    .s7_beat      (s7_beat),
    .s7_half      (s7_half),
    .s7_close     (s7_close),
    .s7_close_half(s7_close_half),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .status_set   (stream_status)
  );

  // SETTINGS AND RING
  logic               commit_req;
  logic               commit_ack;
  logic [9*LANES-1:0] held_offset;
  logic [LANES-1:0]   held_lane_en;
  logic [7:0]         held_verdict_en;
  logic               held_clear;
  logic [9*LANES-1:0] bank0_offset;
  logic [9*LANES-1:0] bank1_offset;
  logic [LANES-1:0]   bank0_lane_en;
  logic [LANES-1:0]   bank1_lane_en;
  logic [7:0]         bank0_verdict_en;
  logic [7:0]         bank1_verdict_en;
  logic [5:0]         link_status;
  logic [5:0]         status;
  logic               ring_valid;

  azb_settings #(
    .LANES(LANES)
  ) u_settings (
    .clk             (clk),
    .rst             (rst),
    .commit_req      (commit_req),
    .held_offset     (held_offset),
    .held_lane_en    (held_lane_en),
    .held_verdict_en (held_verdict_en),
    .held_clear      (held_clear),
    .commit_ack      (commit_ack),
    .region_load     (region_load),
    .region_parity   (region_parity),
    .bank0_offset    (bank0_offset),
    .bank1_offset    (bank1_offset),
    .bank0_lane_en   (bank0_lane_en),
    .bank1_lane_en   (bank1_lane_en),
    .bank0_verdict_en(bank0_verdict_en),
    .bank1_verdict_en(bank1_verdict_en),
    .status_set      (stream_status | link_status),
    .status          (status)
  );

  azb_ring_node #(
    .LANES(LANES)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_valid),
    .out_data       (ring_out_data),
    .held_offset    (held_offset),
    .held_lane_en   (held_lane_en),
    .held_verdict_en(held_verdict_en),
    .held_clear     (held_clear),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .core_status    (status)
  );

  // LANES AND DECISION BUFFERS
  logic                         ram_ce;
  logic                         ram_we;
  logic [ADDR_BITS-1:0]         ram_addr;
  logic [RECORD_BITS*LANES-1:0] ram_rdata;
  logic [RECORD_BITS*LANES-1:0] pack_record;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    azb_lane u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .pin_valid       (res_valid),
      .pin_block       (res_data[lane*BLOCK_BITS +: BLOCK_BITS]),
      .s0_valid        (s0_valid[lane]),
      .s0_beat         (s0_beat[lane*BEAT_BITS +: BEAT_BITS]),
      .s0_parity       (s0_parity[lane]),
      .s0_qp           (s0_qp[lane*6 +: 6]),
      .bank0_offset    (bank0_offset[lane*9 +: 9]),
      .bank1_offset    (bank1_offset[lane*9 +: 9]),
      .bank0_lane_en   (bank0_lane_en[lane]),
      .bank1_lane_en   (bank1_lane_en[lane]),
      .bank0_verdict_en(bank0_verdict_en),
      .bank1_verdict_en(bank1_verdict_en),
      .wr_record       (pack_record[lane*RECORD_BITS +: RECORD_BITS])
    );

    azb_decision_ram u_buffer (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(pack_record[lane*RECORD_BITS +: RECORD_BITS]),
      .rdata(ram_rdata[lane*RECORD_BITS +: RECORD_BITS])
    );
  end

  // SCOREBOARD
  logic ready;
  logic answer_valid;

  azb_scoreboard #(
    .LANES(LANES)
  ) u_scoreboard (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rc_valid     (rc_valid),
    .rc_data      (rc_data),
    .rc_ready     (ready),
    .region_start (region_start),
    .region_load  (region_load),
    .half_free    (half_free),
    .s7_valid     (s7_valid),
    .s7_beat      (s7_beat),
    .s7_half      (s7_half),
    .s7_close     (s7_close),
    .s7_close_half(s7_close_half),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .ram_ce       (ram_ce),
    .ram_we       (ram_we),
    .ram_addr     (ram_addr),
    .ram_rdata    (ram_rdata),
    .pack_record  (pack_record),
    .bank0_lane_en(bank0_lane_en),
    .bank1_lane_en(bank1_lane_en),
    .gm_valid     (answer_valid),
    .gm_ready     (gm_ready),
    .gm_tag       (gm_tag),
    .gm_lanes     (gm_lanes),
    .gm_forced    (gm_forced),
    .gm_data      (gm_data),
    .status_set   (link_status)
  );

  // HANDSHAKE OUTPUTS
  // The synchronizer's output lowers these at once when a reset pin falls,
  // before the first clock edge of the reset.
  assign res_credit = credit & rst_n_sync;
  assign rc_ready = ready & rst_n_sync;
  assign gm_valid = answer_valid & rst_n_sync;
  assign ring_out_valid = ring_valid & ring_rst_n_sync;

  assign scan_out = '0;

endmodule

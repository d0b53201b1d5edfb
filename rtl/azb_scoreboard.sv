// Scoreboard: issue lists, region handoff, in-order reads of the decision buffers and the gate-mask stream.
module azb_scoreboard
  import azb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // controller link
  input  logic                         rc_valid,
  input  logic [31:0]                  rc_data,
  output logic                         rc_ready,          // registered, masked by the reset in azb_top

  // regions, from the sequencer
  input  logic                         region_start,
  input  logic                         region_load,
  output logic [1:0]                   half_free,
  input  logic                         s7_valid,
  input  logic [BEAT_BITS-1:0]         s7_beat,
  input  logic                         s7_half,
  input  logic                         s7_close,
  input  logic                         s7_close_half,
  input  logic                         wr_en,
  input  logic [ADDR_BITS-1:0]         wr_addr,

  // decision buffers, one address for every lane
  output logic                         ram_ce,
  output logic                         ram_we,
  output logic [ADDR_BITS-1:0]         ram_addr,
  input  logic [RECORD_BITS*LANES-1:0] ram_rdata,
  input  logic [RECORD_BITS*LANES-1:0] pack_record,

  input  logic [LANES-1:0]             bank0_lane_en,
  input  logic [LANES-1:0]             bank1_lane_en,

  // gate-mask stream
  output logic                         gm_valid,          // registered, masked by the reset in azb_top
  input  logic                         gm_ready,
  output logic [TAG_BITS-1:0]          gm_tag,
  output logic [LANES-1:0]             gm_lanes,
  output logic                         gm_forced,
  output logic [RECORD_BITS*LANES-1:0] gm_data,

  output logic [5:0]                   status_set         // LISTFULL, MISSING and DISABLED pulses
);

  localparam int COUNT_BITS = ADDR_BITS + 1;      // 0 to 256 requests
  localparam int PREFETCH = 4;
  localparam int QUEUE = 4;                       // head register and three skid entries
  localparam int SKID = QUEUE - 1;
  localparam int HEAD_BITS = TAG_BITS + LANES + 1 + ENTRY_BITS + 1;
  localparam int BEAT_WORD_BITS = TAG_BITS + LANES + 1 + RECORD_BITS * LANES;

  // Once the oldest order is 130 regions behind, only the two orders held in
  // the halves can still be answered, since every later one has a dropped
  // region at least 128 regions back. Region numbers wrap beyond that, so
  // the state is kept until a reset instead of being compared again.
  localparam int FAR_GAP = 130;

  // REGION HANDOFF STATE
  logic [REGION_BITS-1:0] region_count;           // regions started since reset
  logic [1:0]             held;
  logic [REGION_BITS-1:0] held_region [2];
  logic [ENTRY_BITS-1:0]  written [2];            // complete pairs at or past the write stage
  logic [1:0]             closed;                 // region closed and every block written
  logic [1:0]             half_held;              // half h holds the region of its order
  logic [1:0]             half_dropped;           // the region of its order started without it
  logic [1:0]             held_late;              // loaded 128 or more regions after the oldest order
  logic                   far_behind;             // oldest order fell FAR_GAP regions behind the stream

  // ISSUE LIST STATE
  logic [COUNT_BITS-1:0]  list_length [2];
  logic [1:0]             list_closed;
  logic [COUNT_BITS-1:0]  issued [2];
  logic                   receive_list;
  logic                   drain;                  // surplus requests after a forced close
  logic                   drain_pending;
  logic [TAG_BITS-1:0]    drain_tag;
  logic [LANES-1:0]       drain_lanes;
  logic [2:0]             occupancy;              // output queue and read path

  // ORDER POINTERS
  // Order retire_order is the oldest one not yet retired. The prefetch works
  // on it or on the next one, so each half and list belongs to one of these
  // two orders at any time.
  logic [REGION_BITS-1:0] retire_order;
  logic                   fetch_list;
  logic [COUNT_BITS-1:0]  read_pointer;

  logic                   retire_list;
  logic                   accept;
  logic                   close_order;
  logic                   full_close;
  logic [1:0]             link_write;
  logic                   launch;
  logic                   fetch_done;
  logic                   retire;
  logic                   head_go;
  logic                   head_half;

  assign retire_list = retire_order[0];
  assign half_free = ~held;

  // LINK ACCEPT
  assign accept = rc_valid & rc_ready;
  assign close_order = accept & ~drain & (rc_data[REQ_LAST] | list_length[receive_list] == COUNT_BITS'(LIST_DEPTH - 1));
  assign full_close = close_order & ~rc_data[REQ_LAST];

  for (genvar list = 0; list < 2; list++) begin : g_link_write
    assign link_write[list] = accept & ~drain & (receive_list == 1'(list));
  end

  // REGION TRACKING
  logic [REGION_BITS-1:0] order_gap;

  assign order_gap = region_count - retire_order;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_count <= '0;
      held <= '0;
      held_late <= '0;
      far_behind <= 1'b0;
      closed <= '0;
      for (int h = 0; h < 2; h++) begin
        written[h] <= '0;
      end
    end else begin
      if (region_start) begin
        region_count <= region_count + REGION_BITS'(1);
      end
      if (order_gap == REGION_BITS'(FAR_GAP)) begin
        far_behind <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (retire && half_held[h] && retire_list == 1'(h)) begin
          held[h] <= 1'b0;
          closed[h] <= 1'b0;
          written[h] <= '0;
        end else begin
          if (region_load && region_count[0] == 1'(h)) begin
            held[h] <= 1'b1;
            held_late[h] <= far_behind | order_gap[REGION_BITS-1];
          end
          if (s7_valid && s7_beat[0] && s7_half == 1'(h)) begin
            written[h] <= written[h] + ENTRY_BITS'(1);
          end
          if (s7_close && s7_close_half == 1'(h)) begin
            closed[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (region_load && region_count[0] == 1'(h)) begin
        held_region[h] <= region_count;
      end
    end
  end

  // Both flags of a half come from one cycle's state, so a region that has
  // just started is never seen as started and not yet held. The order of a
  // half changes only when that half retires, and its next order cannot reach
  // the head within a cycle, so the registered flags are never stale in use.
  // Until far_behind is set the oldest order is fewer than 130 regions back,
  // so the 8-bit differences below are exact. A late region never belongs to
  // an order that can still be answered.
  for (genvar h = 0; h < 2; h++) begin : g_half_flags
    logic [REGION_BITS-1:0] half_order;
    logic [REGION_BITS-1:0] started_gap;
    logic                   match;

    assign half_order = retire_list == 1'(h) ? retire_order : retire_order + REGION_BITS'(1);
    assign started_gap = region_count - half_order;
    assign match = held[h] & ~held_late[h] & held_region[h] == half_order;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_held[h] <= 1'b0;
        half_dropped[h] <= 1'b0;
      end else begin
        half_held[h] <= match;
        half_dropped[h] <= ~match & ~far_behind & started_gap != '0 & ~started_gap[REGION_BITS-1];
      end
    end
  end

  // ISSUE LISTS
  logic [1:0]            list_ce_q;
  logic [1:0]            list_we_q;
  logic [ADDR_BITS-1:0]  list_addr_q [2];
  logic [31:0]           list_wdata_q;
  logic [31:0]           list_rdata [2];

  for (genvar list = 0; list < 2; list++) begin : g_list
    azb_issue_ram u_list (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (list_ce_q[list]),
      .we   (list_we_q[list]),
      .addr (list_addr_q[list]),
      .wdata(list_wdata_q),
      .rdata(list_rdata[list])
    );
  end

  // A link write takes the port, and a read of the same list waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      list_ce_q <= '0;
      list_we_q <= '0;
    end else begin
      for (int list = 0; list < 2; list++) begin
        list_ce_q[list] <= link_write[list] | (launch & fetch_list == 1'(list));
        list_we_q[list] <= link_write[list];
      end
    end
  end

  always_ff @(posedge clk) begin
    list_wdata_q <= rc_data;
    for (int list = 0; list < 2; list++) begin
      list_addr_q[list] <= link_write[list] ? list_length[list][ADDR_BITS-1:0] : read_pointer[ADDR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_list <= 1'b0;
      list_closed <= '0;
      for (int list = 0; list < 2; list++) begin
        list_length[list] <= '0;
        issued[list] <= '0;
      end
    end else begin
      if (close_order) begin
        receive_list <= ~receive_list;
      end
      for (int list = 0; list < 2; list++) begin
        if (retire && retire_list == 1'(list)) begin
          list_length[list] <= '0;
          list_closed[list] <= 1'b0;
          issued[list] <= '0;
        end else begin
          if (link_write[list]) begin
            list_length[list] <= list_length[list] + COUNT_BITS'(1);
            list_closed[list] <= close_order;
          end
          if (head_go && head_half == 1'(list)) begin
            issued[list] <= issued[list] + COUNT_BITS'(1);
          end
        end
      end
    end
  end

  // LINK READY AND SURPLUS DRAIN
  logic drain_issue;
  logic drain_pending_next;
  logic drain_list;
  logic drain_open;
  logic drain_room;
  logic ready_next;

  assign drain_list = ~receive_list;
  assign drain_pending_next = (drain_pending & ~drain_issue) | (accept & drain);

  // Surplus requests are taken once every request of the closed order has
  // issued, so their zero answers follow that order's answers. Room is
  // judged from the occupancy register alone, one entry short for an issue
  // in the same cycle, so that gm_ready and the issue decision stay off the
  // link. A surplus request then always issues in the cycle after it is taken.
  assign drain_open = ~list_closed[drain_list] | issued[drain_list] == list_length[drain_list];
  assign drain_room = occupancy < 3'(QUEUE - 1);

  always_comb begin
    if (drain) begin
      ready_next = ~accept & drain_open & drain_room & ~drain_pending_next;
    end else if (close_order) begin
      ready_next = ~full_close & ~list_closed[~receive_list];
    end else begin
      ready_next = ~list_closed[receive_list];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_ready <= 1'b0;
      drain <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      rc_ready <= ready_next;
      drain_pending <= drain_pending_next;
      if (full_close) begin
        drain <= 1'b1;
      end else if (accept && rc_data[REQ_LAST]) begin
        drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && drain) begin
      drain_tag <= rc_data[REQ_TAG_LSB +: TAG_BITS];
      drain_lanes <= rc_data[REQ_LANES_LSB +: LANES];
    end
  end

  // PREFETCH
  logic                   launch_q;
  logic                   capture_q;
  logic                   launch_list;
  logic                   capture_list;
  logic [2:0]             prefetch_count;
  logic [PREFETCH-1:0][HEAD_BITS-1:0] prefetch;  // packed, so that synthesis keeps one register per bit
  logic [HEAD_BITS-1:0]   fetched;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]            fetched_word;           // last flag and spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             fetched_comp;
  logic [4:0]             fetched_pair;
  logic [ENTRY_BITS-1:0]  fetched_entry;
  logic                   fetched_missing;
  logic                   prefetch_room;

  assign prefetch_room = 3'(prefetch_count) + 3'(launch_q) + 3'(capture_q) < 3'(PREFETCH);
  assign launch = prefetch_room & read_pointer < list_length[fetch_list] & ~link_write[fetch_list];

  // The prefetch moves to the next order once the current one is read in
  // full, but only while the next list no longer holds an older order.
  assign fetch_done = fetch_list == retire_list & list_closed[fetch_list] & read_pointer == list_length[fetch_list];

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_q <= 1'b0;
      capture_q <= 1'b0;
      fetch_list <= 1'b0;
      read_pointer <= '0;
    end else begin
      launch_q <= launch;
      capture_q <= launch_q;
      if (fetch_done) begin
        fetch_list <= ~fetch_list;
        read_pointer <= '0;
      end else if (launch) begin
        read_pointer <= read_pointer + COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_list <= fetch_list;
    capture_list <= launch_list;
  end

  // Luma pair k is entry k, Cb pair k entry 32 + k and Cr pair k entry 40 + k.
  assign fetched_word = list_rdata[capture_list];
  assign fetched_comp = fetched_word[REQ_COMP_LSB +: 2];
  assign fetched_pair = fetched_word[REQ_PAIR_LSB +: 5];
  assign fetched_missing = fetched_comp == 2'd3 | (fetched_comp != 2'd0 & fetched_pair[4:3] != 2'd0);
  assign fetched_entry = fetched_comp == 2'd0 ? {1'b0, fetched_pair} : {2'b10, fetched_comp[1], fetched_pair[2:0]};
  assign fetched = {fetched_word[REQ_TAG_LSB +: TAG_BITS], fetched_word[REQ_LANES_LSB +: LANES], capture_list, fetched_entry, fetched_missing};

  // The list's rdata is valid only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 3'(capture_q) - 3'(head_go);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PREFETCH; slot++) begin
      if (capture_q && 3'(slot) == prefetch_count - 3'(head_go)) begin
        prefetch[slot] <= fetched;
      end else if (head_go && slot < PREFETCH - 1) begin
        prefetch[slot] <= prefetch[(slot + 1) % PREFETCH];
      end
    end
  end

  // ISSUE DECISION
  logic [TAG_BITS-1:0]   head_tag;
  logic [LANES-1:0]      head_lanes;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_missing;
  logic                  head_valid;
  logic                  queue_room;
  logic                  write_next;
  logic                  head_bypass_hit;
  logic                  head_written;
  logic                  head_bypass;
  logic                  head_read;
  logic                  head_forced;
  logic [LANES-1:0]      region_lane_en;

  assign {head_tag, head_lanes, head_half, head_entry, head_missing} = prefetch[0];
  assign head_valid = prefetch_count != '0;

  assign write_next = s7_valid & s7_beat[0];
  assign head_bypass_hit = write_next & s7_half == head_half & s7_beat[BEAT_BITS-1:1] == head_entry;
  assign head_written = head_entry < written[head_half];

  assign drain_issue = drain_pending & queue_room;

  // Writes always win the decision buffer port. A pair whose write is in the
  // next cycle is read from the pack registers instead.
  always_comb begin
    head_bypass = 1'b0;
    head_read = 1'b0;
    head_forced = 1'b0;
    if (head_missing) begin
      head_forced = 1'b1;
    end else if (half_held[head_half]) begin
      if (head_bypass_hit) begin
        head_bypass = 1'b1;
      end else if (head_written) begin
        head_read = ~write_next;
      end else begin
        head_forced = closed[head_half];
      end
    end else begin
      head_forced = half_dropped[head_half];
    end
  end

  assign head_go = head_valid & queue_room & ~drain_pending & (head_bypass | head_read | head_forced);
  assign region_lane_en = head_half ? bank1_lane_en : bank0_lane_en;

  // RETIRE
  // Half and list are freed together once the order has issued in full and
  // its region is closed and written. A dropped region frees the list alone.
  assign retire = list_closed[retire_list] & issued[retire_list] == list_length[retire_list] &
                  (half_held[retire_list] ? closed[retire_list] : half_dropped[retire_list]);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_order <= '0;
    end else if (retire) begin
      retire_order <= retire_order + REGION_BITS'(1);
    end
  end

  // READ PATH
  logic                  r1_valid;
  logic                  r1_bypass;
  logic                  r1_read;
  logic                  r1_forced;
  logic [TAG_BITS-1:0]   r1_tag;
  logic [LANES-1:0]      r1_lanes;
  logic                  r2_valid;
  logic                  r2_forced;
  logic [TAG_BITS-1:0]   r2_tag;
  logic [LANES-1:0]      r2_lanes;
  logic [LANES-1:0]      r2_take_ram;
  logic [LANES-1:0]      r2_take_bypass;
  logic                  read_ce;
  logic [ADDR_BITS-1:0]  read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r1_bypass <= 1'b0;
      r1_read <= 1'b0;
      r1_forced <= 1'b0;
      r2_valid <= 1'b0;
      r2_take_ram <= '0;
      r2_take_bypass <= '0;
      read_ce <= 1'b0;
    end else begin
      r1_valid <= drain_issue | head_go;
      r1_bypass <= head_go & head_bypass;
      r1_read <= head_go & head_read;
      r1_forced <= drain_issue | head_go & head_forced;
      r2_valid <= r1_valid;
      r2_take_ram <= {LANES{r1_read}} & r1_lanes;
      r2_take_bypass <= {LANES{r1_bypass}} & r1_lanes;
      read_ce <= head_go & head_read;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag <= drain_pending ? drain_tag : head_tag;
    r1_lanes <= drain_pending ? drain_lanes : head_lanes;
    r2_forced <= r1_forced;
    r2_tag <= r1_tag;
    r2_lanes <= r1_lanes;
    read_addr <= {head_half, 1'b0, head_entry};
  end

  assign ram_we = wr_en;
  assign ram_ce = wr_en | read_ce;
  assign ram_addr = wr_en ? wr_addr : read_addr;

  // BYPASS CAPTURE AND LANE MUX
  logic [RECORD_BITS*LANES-1:0] answer_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bypass
    logic                   bypass_clk;
    logic [RECORD_BITS-1:0] bypass_record;

    azb_clock_gate u_bypass_gate (
      .clk        (clk),
      .enable     (r1_bypass & r1_lanes[lane]),
      .test_enable(scan_en),
      .gated_clk  (bypass_clk)
    );

    // The pack register holds the pair only in its write cycle.
    always_ff @(posedge bypass_clk) begin
      bypass_record <= pack_record[lane*RECORD_BITS +: RECORD_BITS];
    end

    assign answer_data[lane*RECORD_BITS +: RECORD_BITS] =
        (ram_rdata[lane*RECORD_BITS +: RECORD_BITS] & {RECORD_BITS{r2_take_ram[lane]}}) |
        (bypass_record & {RECORD_BITS{r2_take_bypass[lane]}});
  end

  // STATUS
  logic normal_issue;

  assign normal_issue = head_go & (head_bypass | head_read);

  logic list_full_pulse;
  logic missing_pulse;
  logic disabled_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_full_pulse <= 1'b0;
      missing_pulse <= 1'b0;
      disabled_pulse <= 1'b0;
    end else begin
      list_full_pulse <= full_close;
      missing_pulse <= head_go & head_missing;
      disabled_pulse <= normal_issue & |(head_lanes & ~region_lane_en);
    end
  end

  always_comb begin
    status_set = '0;
    status_set[STATUS_LISTFULL] = list_full_pulse;
    status_set[STATUS_MISSING] = missing_pulse;
    status_set[STATUS_DISABLED] = disabled_pulse;
  end

  // OUTPUT QUEUE
  // Room is counted over the queue and both read stages, so gm_ready reaches
  // no issue decision in the cycle that it arrives.
  logic                      pop;
  logic                      head_free;
  logic                      skid_empty;
  logic                      load_from_skid;
  logic                      load_from_read;
  logic                      skid_push;
  logic [1:0]                skid_count;
  logic [1:0]                skid_read;
  logic [1:0]                skid_write;
  logic [BEAT_WORD_BITS-1:0] answer;
  logic [BEAT_WORD_BITS-1:0] skid [SKID];
  logic                      head_clk;

  assign answer = {r2_tag, r2_lanes, r2_forced, answer_data};
  assign pop = gm_valid & gm_ready;
  assign head_free = ~gm_valid | pop;
  assign skid_empty = skid_count == '0;
  assign load_from_skid = head_free & ~skid_empty;
  assign load_from_read = head_free & skid_empty & r2_valid;
  assign skid_push = r2_valid & ~load_from_read;
  assign queue_room = ~occupancy[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      gm_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      occupancy <= occupancy + 3'(drain_issue | head_go) - 3'(pop);
      gm_valid <= ~head_free | ~skid_empty | r2_valid;
      skid_count <= skid_count + 2'(skid_push) - 2'(load_from_skid);
      if (load_from_skid) begin
        skid_read <= skid_read == 2'(SKID - 1) ? '0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= skid_write == 2'(SKID - 1) ? '0 : skid_write + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SKID; slot++) begin : g_skid
    logic slot_clk;

    azb_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_push & skid_write == 2'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    logic [BEAT_WORD_BITS-1:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= answer;
    end

    assign skid[slot] = slot_word;
  end

  // gm_ready reaches only the clock gate enables and the queue counters, and
  // never the data select of the head register.
  azb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_from_skid | load_from_read),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {gm_tag, gm_lanes, gm_forced, gm_data} <= skid_empty ? answer : skid[skid_read];
  end

endmodule

`timescale 1ns/1ps

module azb_tb;
  import azb_ref_pkg::*;

  localparam int LANES = 4;
  localparam int LANE_BITS = 176;
  localparam int SLOTS = 512;            // regions and orders since reset, dropped ones included
  localparam int ANSWER_DELAY = 11;     // odd block on the pins to gm_valid
  localparam int READ_PATH = 3;
  localparam int WRITE_EDGE = 9;
  localparam int FREE_MARGIN = 6;
  localparam int IN_FLIGHT = 8;         // answers that can be issued ahead of gm acceptance
  localparam int QUEUE_ANSWERS = 4;     // output queue with the gm register and the reads in flight
  localparam int DROP_WINDOW = 128;     // a dropped region's order further back than this waits for a core reset
  localparam int CYCLE_LIMIT = 30000;
  localparam int POLL_LIMIT = 60;
  localparam real DRIVE_DELAY = 0.1;
  localparam real SAMPLE_GUARD = 0.05;
  localparam real RING_PERIOD = 4.0;

  // answer kinds
  localparam int NORMAL = 0;
  localparam int MISSING = 1;
  localparam int SURPLUS = 2;
  localparam int WAITING = 3;

  // release states of a half or list
  localparam int FREE = 0;
  localparam int BUSY = 1;
  localparam int UNSURE = 2;

  // status bits
  localparam int CUT = 0;
  localparam int STRAY = 1;
  localparam int NOHALF = 2;
  localparam int LISTFULL = 3;
  localparam int MISSED = 4;
  localparam int DISABLED = 5;

  // ring registers
  localparam int OFFSET0 = 0;
  localparam int LANE_EN = 5;
  localparam int VERDICT_EN = 6;
  localparam int COMMIT = 7;
  localparam int STATUS = 8;
  localparam int ID = 9;

  // ring operations
  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESPONSE = 3;

  // stimulus patterns
  localparam int WORK = 0;
  localparam int PLANNED = 1;

  // PORTS
  logic clk;
  logic rst_n;
  logic res_valid;
  logic res_first;
  logic [5:0] res_qp;
  logic [LANE_BITS*LANES-1:0] res_data;
  logic res_credit;
  logic rc_valid;
  logic [31:0] rc_data;
  logic rc_ready;
  logic gm_valid;
  logic gm_ready;
  logic [15:0] gm_tag;
  logic [LANES-1:0] gm_lanes;
  logic gm_forced;
  logic [64*LANES-1:0] gm_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  azb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_qp(res_qp),
    .res_data(res_data),
    .res_credit(res_credit),
    .rc_valid(rc_valid),
    .rc_data(rc_data),
    .rc_ready(rc_ready),
    .gm_valid(gm_valid),
    .gm_ready(gm_ready),
    .gm_tag(gm_tag),
    .gm_lanes(gm_lanes),
    .gm_forced(gm_forced),
    .gm_data(gm_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TYPES
  typedef struct packed {
    logic valid;
    logic first;
    logic honor_credit;                 // wait for res_credit before a first beat
    logic [5:0] qp;
    logic [LANE_BITS*LANES-1:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] word;
    int gap;                            // idle cycles before the word is offered
  } request_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [LANES-1:0] lanes;
    int component;
    int pair;
    int region;
    int kind;
    int taken_cycle;
  } answer_t;

  typedef struct packed {
    logic [31:0] word;
    int at_cycle;                       // ring cycle to drive it in, or -1
  } ring_item_t;

  // RUN STATE
  string test_name;
  int failures;
  int cycle;
  int ring_cycle;
  real period_ns;
  real high_ns;                         // whole picoseconds, so the period stays exact
  bit trace;                            // +trace prints every handshake
  bit clocks_ready;
  bit started;
  bit core_reset_applied;               // outputs are judged only once a reset has acted
  bit ring_reset_applied;
  int unsigned random_state;
  int tag_counter;

  // CLOCKS
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    trace = $test$plusargs("trace");
    clocks_ready = 1'b1;
  end

  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // The ring starts off the core grid so that the two clocks never share an edge pattern.
  initial begin
    ring_clk = 1'b0;
    #(1.37);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // FAILURE AND END OF RUN
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (failures >= 25) begin
      $display("BENCH FAIL [%s] too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // WORD FORMATS
  function automatic logic [31:0] request_word(int tag, int component, int pair, int lanes, bit last);
    return {16'(tag), 3'b000, last, 5'(lanes), 2'(component), 5'(pair)};
  endfunction

  function automatic logic [31:0] ring_word(int operation, int hops, int index, int data);
    return {2'(operation), 6'(hops), 4'(index), 20'(data)};
  endfunction

  // CORE-SIDE DRIVE STATE
  beat_t beat_queue [$];
  beat_t driven_beat;
  request_t request_queue [$];
  bit rc_holding;
  int core_reset_cycles;
  bit reset_with_next_first;
  bit core_reset_driven;
  int core_release_edge;
  int core_reset_edge;
  int gm_ready_percent;
  int gm_block_cycles;
  int gm_ready_low_last;
  int last_first_cycle;
  bit credit_fault;
  bit ready_fault;

  // sampled outputs of the cycle that the next edge ends
  logic seen_credit;
  logic seen_rc_ready;
  logic seen_gm_valid;
  logic [15:0] seen_tag;
  logic [LANES-1:0] seen_lanes;
  logic seen_forced;
  logic [64*LANES-1:0] seen_data;
  logic credit_before;                  // res_credit in the previous cycle

  // previous gm cycle, for the hold rule
  logic held_valid;
  logic held_accepted;
  logic [15:0] held_tag;
  logic [LANES-1:0] held_lanes;
  logic held_forced;
  logic [64*LANES-1:0] held_data;
  int head_first_cycle;
  int previous_accept_cycle;

  // after-reset access record
  int first_take_after_reset;
  int first_region_after_reset;
  int first_credit_after_reset;

  // PREDICTOR: REGIONS
  int region_next;
  int region_open;
  int region_number [SLOTS];
  int region_beats [SLOTS];
  bit region_dropped [SLOTS];
  bit region_closed [SLOTS];
  int region_start_cycle [SLOTS];
  int region_last_beat_cycle [SLOTS];
  block_facts_t region_facts [SLOTS][LANES][REGION_BEATS];
  int odd_pin_cycle [SLOTS][REGION_ENTRIES];
  settings_t region_candidate [SLOTS][3];
  int region_candidates [SLOTS];
  int region_choice [SLOTS];

  // PREDICTOR: ORDERS
  int order_next;
  int order_count;
  bit draining;
  int drain_end_cycle;
  int drain_order;
  int order_number [SLOTS];
  bit order_closed [SLOTS];
  int order_total [SLOTS];
  int order_answered [SLOTS];
  int order_last_answer_cycle [SLOTS];
  int order_last_take_cycle [SLOTS];
  answer_t answer_queue [$];
  bit check_drain_room;
  int answers_taken;
  int hold_after_answers;               // gm_ready falls after this many answers, or never when negative
  int hold_cycles;
  int answer_tally [logic [15:0]];

  // PREDICTOR: SETTINGS AND STATUS
  settings_t staging;
  settings_t held_bank;
  settings_t pending [$];
  bit overrun;
  int busy_state;                       // 0 idle, 1 surely busy, 2 unknown
  int busy_sure_until;
  bit window_open;
  bit window_ambiguous;
  bit window_clears_status;
  bit window_opened_in_reset;
  int window_start_cycle;
  int window_end_cycle;
  logic [5:0] status_expected;
  bit status_unknown;

  // FIGURES
  bit measure_throughput;
  int accepted_beats;
  int first_beat_cycle;
  int last_beat_cycle;
  int latency_count [4];
  int latency_min [4];
  int latency_max [4];
  int latency_checks;
  int gapped_checks;                    // of those, with gaps in the stream before the pair

  // RING STATE
  ring_item_t ring_queue [$];
  logic [19:0] ring_responses [$];
  int ring_reset_cycles;
  bit ring_reset_driven;
  int ring_release_edge;
  logic ring_driven_valid;
  logic [31:0] ring_driven_word;
  logic ring_seen_valid;
  logic [31:0] ring_seen_word;
  logic expect_ring_valid;
  logic [31:0] expect_ring_word;
  logic [31:0] expect_ring_mask;
  bit expect_busy_probe;
  bit expect_response;

  // SETTINGS HELPERS
  function automatic bit settings_equal(settings_t a, settings_t b);
    for (int lane = 0; lane < LANES; lane++)
      if (a.offset[lane] != b.offset[lane] || a.lane_enable[lane] != b.lane_enable[lane]) return 1'b0;
    return a.verdict_enable == b.verdict_enable;
  endfunction

  function automatic void add_pending(settings_t item);
    foreach (pending[k]) if (settings_equal(pending[k], item)) return;
    pending.push_back(item);
  endfunction

  function automatic settings_t make_settings(int offset0, int offset1, int offset2, int offset3, int lanes, int verdicts);
    settings_t settings = reset_settings();
    settings.offset[0] = 9'(offset0);
    settings.offset[1] = 9'(offset1);
    settings.offset[2] = 9'(offset2);
    settings.offset[3] = 9'(offset3);
    settings.lane_enable[LANES-1:0] = LANES'(lanes);
    settings.verdict_enable = 8'(verdicts);
    return settings;
  endfunction

  function automatic string settings_text(settings_t settings);
    return $sformatf("offsets %0d/%0d/%0d/%0d lanes %b verdicts %h", settings.offset[0], settings.offset[1],
                     settings.offset[2], settings.offset[3], settings.lane_enable[LANES-1:0], settings.verdict_enable);
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("{sum %0d v32 %b v16 %b v8 %b odd %b even %b satd %0d/%0d}", record[63:42], record[41:40],
                     record[39:38], record[37:36], record[35:34], record[33:32], record[31:16], record[15:0]);
  endfunction

  // PREDICTOR: RELEASE OF HALVES AND LISTS
  function automatic int slot_of(int number);
    return number % SLOTS;
  endfunction

  function automatic bit region_known(int number);
    return number >= 0 && number < region_next && region_number[slot_of(number)] == number;
  endfunction

  // An order whose slot has been taken by a later one was complete before.
  function automatic bit order_done(int number);
    int slot = slot_of(number);
    if (order_number[slot] > number) return 1'b1;
    return order_number[slot] == number && order_closed[slot] && order_answered[slot] == order_total[slot];
  endfunction

  // Whether region and order `number` have given back their half and list.
  function automatic int release_state(int number);
    int slot = slot_of(number);
    int since;
    if (number < 0) return FREE;
    if (number >= region_next) return BUSY;
    if (region_number[slot] != number) return FREE;
    if (region_dropped[slot]) return UNSURE;
    if (!region_closed[slot]) return BUSY;
    if (order_number[slot] > number) return FREE;
    if (order_number[slot] != number || !order_closed[slot]) return BUSY;
    if (order_answered[slot] < order_total[slot])
      return order_total[slot] - order_answered[slot] >= IN_FLIGHT ? BUSY : UNSURE;
    since = order_last_answer_cycle[slot];
    if (region_last_beat_cycle[slot] + WRITE_EDGE > since) since = region_last_beat_cycle[slot] + WRITE_EDGE;
    return cycle >= since + FREE_MARGIN ? FREE : UNSURE;
  endfunction

  // State of the half that region `number` would take.
  function automatic int half_state(int number);
    int holder = number - 2;
    bit coupled = 1'b0;
    int state;
    while (region_known(holder) && region_dropped[slot_of(holder)]) begin
      if (!order_done(holder)) coupled = 1'b1;
      holder -= 2;
    end
    state = release_state(holder);
    return coupled && state == FREE ? UNSURE : state;
  endfunction

  function automatic void status_set(int bit_index);
    status_expected[bit_index] = 1'b1;
  endfunction

  // PREDICTOR: RESET OF THE CORE
  function automatic void predictor_core_reset();
    region_next = 0;
    region_open = -1;
    order_next = 0;
    order_count = 0;
    draining = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      region_number[slot] = -1;
      order_number[slot] = -1;
    end
    answer_queue.delete();
    status_expected = '0;
    pending.delete();
    pending.push_back(reset_settings());
    if (window_open && !window_opened_in_reset) window_ambiguous = 1'b1;
  endfunction

  // PREDICTOR: STREAM
  function automatic block_t beat_block(beat_t beat, int lane);
    block_t block;
    for (int i = 0; i < 16; i++) block[i] = int'($signed(beat.data[lane*LANE_BITS + i*11 +: 11]));
    return block;
  endfunction

  function automatic void close_region(int number);
    region_closed[slot_of(number)] = 1'b1;
  endfunction

  function automatic void observe_beat(beat_t beat, int now);
    int slot;
    int index;
    if (beat.first) begin
      int number = region_next;
      int state = half_state(number);
      if (region_open >= 0 && !region_closed[slot_of(region_open)]) begin
        status_set(CUT);
        close_region(region_open);
      end
      if (region_known(number - SLOTS) && !order_done(number - SLOTS))
        fail("bench: region slots exhausted, too many regions outstanding");
      slot = slot_of(number);
      region_next++;
      region_number[slot] = number;
      region_beats[slot] = 0;
      region_closed[slot] = 1'b0;
      region_start_cycle[slot] = now;
      region_choice[slot] = -1;
      region_candidates[slot] = 0;
      foreach (pending[k]) begin
        region_candidate[slot][region_candidates[slot]] = pending[k];
        region_candidates[slot]++;
      end
      if (window_open) begin
        bit known = 1'b0;
        for (int k = 0; k < region_candidates[slot]; k++) known |= settings_equal(held_bank, region_candidate[slot][k]);
        if (!known) begin
          region_candidate[slot][region_candidates[slot]] = held_bank;
          region_candidates[slot]++;
        end
      end
      if (beat.honor_credit) begin
        if (state == BUSY) fail($sformatf("region %0d started on res_credit while its half is still held", number));
        region_dropped[slot] = state == BUSY;
      end else begin
        if (state == UNSURE) fail($sformatf("bench: forced res_first of region %0d while its half state is unsure", number));
        region_dropped[slot] = state == BUSY;
      end
      if (region_dropped[slot]) status_set(NOHALF);
      region_open = number;
      if (first_region_after_reset < 0) first_region_after_reset = now;
    end else if (region_open < 0 || region_beats[slot_of(region_open)] >= REGION_BEATS || region_closed[slot_of(region_open)]) begin
      status_set(STRAY);
      return;
    end

    slot = slot_of(region_open);
    index = region_beats[slot];
    for (int lane = 0; lane < LANES; lane++) region_facts[slot][lane][index] = block_facts(beat_block(beat, lane), int'(beat.qp));
    if (index % 2 == 1) odd_pin_cycle[slot][index / 2] = now;
    region_beats[slot]++;
    region_last_beat_cycle[slot] = now;
    if (region_beats[slot] == REGION_BEATS) close_region(region_open);
    if (measure_throughput && !region_dropped[slot]) begin
      if (accepted_beats == 0) first_beat_cycle = now;
      accepted_beats++;
      last_beat_cycle = now;
    end
  endfunction

  // PREDICTOR: REQUESTS
  // Region numbers wrap at 8 bits, so the order of a dropped region this far back can no longer be told from a
  // later region of the same number. The gap only grows, so an order found beyond the window when it is taken
  // is never served.
  function automatic bit order_beyond_window(int number);
    return region_known(number) && region_dropped[slot_of(number)] && region_next - number >= DROP_WINDOW;
  endfunction

  // Every answer ahead of a surplus request has issued, so all of them count against the output queue.
  function automatic void check_surplus_room(logic [15:0] tag);
    int ahead = answer_queue.size();
    if (seen_gm_valid === 1'b1 && gm_ready) ahead--;
    if (ahead > QUEUE_ANSWERS - 1)
      fail($sformatf("surplus request tag %h taken with %0d answers ahead of it, and the output queue holds %0d",
                     tag, ahead, QUEUE_ANSWERS));
  endfunction

  function automatic void take_request(logic [31:0] word, int now);
    answer_t item;
    int slot;
    bit last = word[12];
    item.tag = word[31:16];
    item.lanes = word[7 +: LANES];
    item.component = int'(word[6:5]);
    item.pair = int'(word[4:0]);
    item.taken_cycle = now;
    item.region = -1;
    if (first_take_after_reset < 0) first_take_after_reset = now;
    if (draining) begin
      int closed_slot = slot_of(drain_order);
      item.kind = SURPLUS;
      if (order_total[closed_slot] - order_answered[closed_slot] > IN_FLIGHT)
        fail($sformatf("surplus request tag %h taken while order %0d still has %0d answers to give", item.tag, drain_order,
                       order_total[closed_slot] - order_answered[closed_slot]));
      if (check_drain_room) check_surplus_room(item.tag);
      if (last) begin
        draining = 1'b0;
        drain_end_cycle = now;
      end
      answer_queue.push_back(item);
      return;
    end
    slot = slot_of(order_next);
    if (order_count == 0) begin
      if (order_number[slot] >= 0 && !order_done(order_number[slot]) && order_number[slot] != order_next)
        fail("bench: order slots exhausted");
      order_number[slot] = order_next;
      order_closed[slot] = 1'b0;
      order_total[slot] = 0;
      order_answered[slot] = 0;
      order_last_answer_cycle[slot] = now;
    end
    item.region = order_next;
    order_last_take_cycle[slot] = now;
    item.kind = pair_exists(item.component, item.pair) ? NORMAL : MISSING;
    if (order_beyond_window(order_next)) item.kind = WAITING;
    if (item.kind == MISSING) status_set(MISSED);
    order_count++;
    if (last || order_count == 256) begin
      order_closed[slot] = 1'b1;
      order_total[slot] = order_count;
      order_next++;
      order_count = 0;
      if (!last) begin
        draining = 1'b1;
        drain_order = order_next - 1;
        status_set(LISTFULL);
      end
    end
    answer_queue.push_back(item);
  endfunction

  // PREDICTOR: ANSWERS
  function automatic int tu_class(int entry);
    int odd = 2 * entry + 1;
    if (!tu_ends(odd, 3)) return 0;
    if (tu_ends(odd, 5)) return 3;
    if (tu_ends(odd, 4)) return 2;
    return 1;
  endfunction

  function automatic void check_records(answer_t item, int slot, int entry, int now);
    logic [63:0] expected [3][LANES];
    bit match [3];
    int hits = 0;
    int choice = region_choice[slot];
    int shown;
    string alternative = "";

    for (int k = 0; k < region_candidates[slot]; k++) begin
      match[k] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        expected[k][lane] = item.lanes[lane] ? pair_record(region_facts[slot][lane], entry, region_candidate[slot][k], lane) : '0;
        if (expected[k][lane] !== seen_data[lane*64 +: 64]) match[k] = 1'b0;
      end
      if (match[k]) hits++;
    end

    // mismatch against the chosen settings, or against every candidate
    if (choice >= 0 ? !match[choice] : hits == 0) begin
      shown = choice >= 0 ? choice : 0;
      if (region_candidates[slot] > 1) alternative = ", or another candidate";
      for (int lane = 0; lane < LANES; lane++)
        if (item.lanes[lane] && expected[shown][lane] !== seen_data[lane*64 +: 64])
          fail($sformatf("gm_data lane %0d tag %h region %0d component %0d pair %0d: expected %h %s got %h %s (settings %s%s)",
                         lane, item.tag, item.region, item.component, item.pair, expected[shown][lane],
                         record_text(expected[shown][lane]), seen_data[lane*64 +: 64], record_text(seen_data[lane*64 +: 64]),
                         settings_text(region_candidate[slot][shown]), alternative));
      return;
    end
    if (choice < 0 && hits == 1)
      for (int k = 0; k < region_candidates[slot]; k++) if (match[k]) region_choice[slot] = k;
    choice = region_choice[slot];

    // a masked lane that was disabled for the region
    for (int lane = 0; lane < LANES; lane++) begin
      int off = 0;
      if (!item.lanes[lane]) continue;
      for (int k = 0; k < region_candidates[slot]; k++)
        if ((choice < 0 || choice == k) && !region_candidate[slot][k].lane_enable[lane]) off++;
      if (choice >= 0 ? off == 1 : off == region_candidates[slot]) status_set(DISABLED);
      else if (off > 0) status_unknown = 1'b1;
    end
  endfunction

  function automatic void check_latency(answer_t item, int slot, int entry, int now);
    int odd = odd_pin_cycle[slot][entry];
    int first = head_first_cycle;
    int class_index = tu_class(entry);
    if (first < odd + ANSWER_DELAY)
      fail($sformatf("tag %h region %0d entry %0d: gm_valid in cycle %0d, only %0d cycles after its odd block",
                     item.tag, item.region, entry, first, first - odd));
    // A link write to the list being read holds the read back, so such requests are not waiting at the head.
    if (item.taken_cycle > odd || order_last_take_cycle[slot_of(item.region)] >= odd - 2 ||
        previous_accept_cycle > odd + ANSWER_DELAY - 2 || gm_ready_low_last >= odd || core_reset_edge >= odd)
      return;
    if (first != odd + ANSWER_DELAY)
      fail($sformatf("tag %h region %0d entry %0d (TU class %0d) waited at the head: gm_valid rose in cycle %0d, expected t+%0d = %0d",
                     item.tag, item.region, entry, class_index, first, ANSWER_DELAY, odd + ANSWER_DELAY));
    latency_checks++;
    if (odd - region_start_cycle[slot] > 2 * entry + 1) gapped_checks++;
    latency_count[class_index]++;
    if (first - odd - READ_PATH < latency_min[class_index]) latency_min[class_index] = first - odd - READ_PATH;
    if (first - odd - READ_PATH > latency_max[class_index]) latency_max[class_index] = first - odd - READ_PATH;
  endfunction

  function automatic void accept_answer(int now);
    answer_t item;
    int slot;
    int entry;
    bit forced;
    if (answer_queue.size() == 0) begin
      fail($sformatf("gm beat with no request outstanding: tag %h lanes %b forced %b", seen_tag, seen_lanes, seen_forced));
      return;
    end
    item = answer_queue.pop_front();
    if (item.kind == WAITING) begin
      fail($sformatf("gm beat tag %h forced %b for order %0d, which is %0d regions behind the stream and must wait for a core reset (expected tag %h)",
                     seen_tag, seen_forced, item.region, region_next - item.region, item.tag));
      return;
    end
    if (seen_tag !== item.tag || seen_lanes !== item.lanes)
      fail($sformatf("gm beat out of order: tag %h lanes %b, expected tag %h lanes %b", seen_tag, seen_lanes, item.tag, item.lanes));

    forced = 1'b1;
    slot = 0;
    entry = 0;
    if (item.kind == NORMAL) begin
      slot = slot_of(item.region);
      entry = pair_entry(item.component, item.pair);
      if (!region_known(item.region)) begin
        fail($sformatf("tag %h answered for region %0d, which has not started", item.tag, item.region));
        return;
      end
      if (!region_dropped[slot]) begin
        if (region_beats[slot] >= 2 * entry + 2 || item.lanes == '0) forced = 1'b0;
        else if (!region_closed[slot])
          fail($sformatf("tag %h region %0d entry %0d answered before its pair was written", item.tag, item.region, entry));
      end
    end

    if (seen_forced !== forced)
      fail($sformatf("tag %h region %0d component %0d pair %0d kind %0d: gm_forced %b, expected %b",
                     item.tag, item.region, item.component, item.pair, item.kind, seen_forced, forced));
    for (int lane = 0; lane < LANES; lane++)
      if ((forced || !item.lanes[lane]) && seen_data[lane*64 +: 64] !== 64'd0)
        fail($sformatf("tag %h lane %0d: gm_data %h, expected zero (%s)", item.tag, lane, seen_data[lane*64 +: 64],
                       forced ? "forced answer" : "lane not in the mask"));
    if (!forced && seen_forced === 1'b0) begin
      check_records(item, slot, entry, now);
      if (item.lanes != '0) check_latency(item, slot, entry, now);
    end

    if (item.kind != SURPLUS) begin
      int order_slot = slot_of(item.region);
      if (order_number[order_slot] == item.region) begin
        order_answered[order_slot]++;
        order_last_answer_cycle[order_slot] = now;
      end
    end
    previous_accept_cycle = now;
  endfunction

  // RESET RELEASE
  // Edges are counted as the bench drives them, so the pin rises just after edge `released` and is first sampled
  // by the next one. In test_mode the pin reset acts directly, without the synchronizer's two edges. The cycle
  // in which the pin rises is left unjudged in test_mode.
  function automatic int last_reset_cycle(int released);
    return test_mode ? released - 1 : released + 2;
  endfunction

  function automatic int first_open_cycle(int released);
    return test_mode ? released + 1 : released + 3;
  endfunction

  // CORE EDGE
  function automatic void core_edge(int now);
    int state;
    bit accepted;
    if (!core_reset_applied) return;

    // outputs forced low in reset and until the release reaches them
    if (core_reset_driven || now <= last_reset_cycle(core_release_edge)) begin
      if (seen_credit !== 1'b0 || seen_rc_ready !== 1'b0 || seen_gm_valid !== 1'b0)
        fail($sformatf("handshake outputs not low in reset (credit %b rc_ready %b gm_valid %b, release edge %0d)",
                       seen_credit, seen_rc_ready, seen_gm_valid, core_release_edge));
    end
    if (core_reset_driven) begin
      held_valid = 1'b0;
      credit_before = 1'b0;
      return;
    end

    // credit and rc_ready against the release of halves and lists, reported once per episode
    if (now >= first_open_cycle(core_release_edge)) begin
      bit credit_wrong;
      bit ready_wrong = 1'b0;
      state = half_state(region_next);
      credit_wrong = (state == BUSY && seen_credit === 1'b1) || (state == FREE && seen_credit !== 1'b1);
      if (credit_wrong && !credit_fault)
        fail($sformatf("res_credit %b while the half of region %0d is %s", seen_credit, region_next,
                       state == BUSY ? "held" : "free"));
      credit_fault = credit_wrong;
      if (!draining && now > drain_end_cycle + FREE_MARGIN) begin
        state = release_state(order_next - 2);
        ready_wrong = (state == BUSY && seen_rc_ready === 1'b1) || (state == FREE && seen_rc_ready !== 1'b1);
        if (ready_wrong && !ready_fault)
          fail($sformatf("rc_ready %b while the list of order %0d is %s", seen_rc_ready, order_next,
                         state == BUSY ? "held by the order two before it" : "free"));
      end
      ready_fault = ready_wrong;
    end
    if (seen_credit === 1'b1 && first_credit_after_reset < 0) first_credit_after_reset = now;
    if (trace && seen_credit !== credit_before) $display("trace %0d: res_credit %b", now, seen_credit);

    // stream
    if (driven_beat.valid) observe_beat(driven_beat, now);
    if (trace && driven_beat.valid && driven_beat.first) $display("trace %0d: res_first, region %0d", now, region_next - 1);

    // controller link
    if (rc_valid && seen_rc_ready === 1'b1) begin
      if (trace) $display("trace %0d: request %h taken", now, rc_data);
      take_request(rc_data, now);
      void'(request_queue.pop_front());
      rc_holding = 1'b0;
    end

    // gate-mask stream: hold rule, then acceptance
    if (held_valid && !held_accepted) begin
      if (seen_gm_valid !== 1'b1)
        fail($sformatf("gm_valid dropped before the beat was taken (tag %h)", held_tag));
      else if (seen_tag !== held_tag || seen_lanes !== held_lanes || seen_forced !== held_forced || seen_data !== held_data)
        fail($sformatf("gm outputs changed while waiting for gm_ready (tag %h)", held_tag));
    end
    if (seen_gm_valid === 1'b1 && (!held_valid || held_accepted)) head_first_cycle = now;
    accepted = seen_gm_valid === 1'b1 && gm_ready;
    if (trace && accepted) $display("trace %0d: answer tag %h forced %b (valid since %0d)", now, seen_tag, seen_forced, head_first_cycle);
    if (accepted) accept_answer(now);
    if (accepted) note_answer();
    held_valid = seen_gm_valid === 1'b1;
    held_accepted = accepted;
    held_tag = seen_tag;
    held_lanes = seen_lanes;
    held_forced = seen_forced;
    held_data = seen_data;
    credit_before = seen_credit;
  endfunction

  function automatic void note_answer();
    if (answer_tally.exists(seen_tag)) answer_tally[seen_tag]++;
    else answer_tally[seen_tag] = 1;
    answers_taken++;
    if (answers_taken == hold_after_answers) gm_block_cycles = hold_cycles;
  endfunction

  // CORE DRIVE
  function automatic void drive_idle_inputs();
    res_valid = 1'b0;
    res_first = 1'b0;
    res_qp = '0;
    res_data = '0;
    rc_valid = 1'b0;
    rc_data = '0;
    driven_beat = '0;
  endfunction

  function automatic void core_drive(int now);
    bit permitted;
    bit keep_beat = 1'b0;
    beat_t head;

    // reset
    if (reset_with_next_first && beat_queue.size() > 0 && beat_queue[0].valid && beat_queue[0].first &&
        credit_before === 1'b1 && last_first_cycle != now - 1) begin
      reset_with_next_first = 1'b0;
      core_reset_cycles = 3;
      driven_beat = beat_queue[0];
      res_valid = 1'b1;
      res_first = 1'b1;
      res_qp = beat_queue[0].qp;
      res_data = beat_queue[0].data;
      keep_beat = 1'b1;
    end
    if (core_reset_cycles > 0) begin
      if (!core_reset_driven) begin
        beat_queue.delete();
        request_queue.delete();
        rc_holding = 1'b0;
        predictor_core_reset();
        core_reset_edge = now;
      end
      // The request on the link stays offered through the reset, so a port that accepted it would be seen.
      if (core_reset_driven && !keep_beat) begin
        res_valid = 1'b0;
        res_first = 1'b0;
        res_data = '0;
      end
      rst_n = 1'b0;
      core_reset_driven = 1'b1;
      core_reset_applied = 1'b1;
      core_reset_cycles--;
      driven_beat = '0;
      gm_ready = 1'b1;
      return;
    end
    if (core_reset_driven) begin
      core_release_edge = now;
      first_take_after_reset = -1;
      first_region_after_reset = -1;
      first_credit_after_reset = -1;
    end
    rst_n = 1'b1;
    core_reset_driven = 1'b0;
    rc_valid = 1'b0;

    // residual stream
    driven_beat = '0;
    if (beat_queue.size() > 0) begin
      head = beat_queue[0];
      permitted = !head.valid || !head.first || !head.honor_credit || (credit_before === 1'b1 && last_first_cycle != now - 1);
      if (permitted) begin
        driven_beat = beat_queue.pop_front();
        if (driven_beat.valid && driven_beat.first) last_first_cycle = now;
      end
    end
    res_valid = driven_beat.valid;
    res_first = driven_beat.valid && driven_beat.first;
    res_qp = driven_beat.valid ? driven_beat.qp : 6'd0;
    res_data = driven_beat.valid ? driven_beat.data : '0;

    // controller link
    if (!rc_holding && request_queue.size() > 0) begin
      if (request_queue[0].gap > 0) request_queue[0].gap--;
      else rc_holding = 1'b1;
    end
    rc_valid = rc_holding;
    rc_data = rc_holding ? request_queue[0].word : '0;

    // gate-mask ready
    if (gm_block_cycles > 0) begin
      gm_block_cycles--;
      gm_ready = 1'b0;
    end else begin
      gm_ready = chance(gm_ready_percent);
    end
    if (!gm_ready) gm_ready_low_last = now;
  endfunction

  function automatic void core_sample();
    seen_credit = res_credit;
    seen_rc_ready = rc_ready;
    seen_gm_valid = gm_valid;
    seen_tag = gm_tag;
    seen_lanes = gm_lanes;
    seen_forced = gm_forced;
    seen_data = gm_data;
  endfunction

  initial begin : core_loop
    wait (clocks_ready);
    forever begin
      @(posedge clk);
      if (started) core_edge(cycle);
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: the run did not finish");
        $finish;
      end
      #(DRIVE_DELAY);
      if (started) core_drive(cycle);
      #(period_ns - DRIVE_DELAY - SAMPLE_GUARD);
      core_sample();
    end
  end

  // RING MODEL
  function automatic void ring_reset_model();
    staging = reset_settings();
    overrun = 1'b0;
    if (busy_state != 0) busy_state = 2;
    if (window_open) window_ambiguous = 1'b1;
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
    window_end_cycle = cycle;
    if (window_ambiguous) begin
      add_pending(held_bank);
      status_unknown = status_unknown || window_clears_status;
    end else begin
      pending.delete();
      pending.push_back(held_bank);
      if (window_clears_status) status_expected = '0;
    end
    window_ambiguous = 1'b0;
  endfunction

  // Performs the access of a word that this node owns and gives the expected response.
  function automatic void ring_access_model(logic [31:0] word, output logic [19:0] value, output logic [19:0] mask);
    int operation = int'(word[31:30]);
    int index = int'(word[23:20]);
    logic [19:0] data = word[19:0];
    bit write = operation == OP_WRITE;
    value = '0;
    mask = 20'hFFFFF;
    expect_busy_probe = 1'b0;
    case (index)
      0, 1, 2, 3: begin
        if (index < LANES) begin
          if (write) staging.offset[index] = data[8:0];
          value[8:0] = staging.offset[index];
          mask = 20'h001FF;
        end
      end
      LANE_EN: begin
        if (write) staging.lane_enable[LANES-1:0] = data[LANES-1:0];
        value[LANES-1:0] = staging.lane_enable[LANES-1:0];
        mask = 20'((1 << LANES) - 1);
      end
      VERDICT_EN: begin
        if (write) staging.verdict_enable = data[7:0];
        value[7:0] = staging.verdict_enable;
        mask = 20'h000FF;
      end
      COMMIT: begin
        mask = 20'h00001;
        if (write) begin
          if (busy_state == 1) begin
            overrun = 1'b1;
          end else if (busy_state == 2) begin
            fail("bench: COMMIT written while the commit state is unknown");
          end else begin
            held_bank = staging;
            busy_state = 1;
            busy_sure_until = ring_cycle + 2;
            window_open = 1'b1;
            window_ambiguous = 1'b0;
            window_clears_status = data[0];
            window_opened_in_reset = core_reset_driven;
            window_start_cycle = cycle;
          end
          value[0] = 1'b1;
        end else if (busy_state == 2) begin
          mask = '0;
          expect_busy_probe = 1'b1;
        end else begin
          value[0] = busy_state == 1;
        end
      end
      STATUS: begin
        if (write && data[8]) overrun = 1'b0;
        value[8] = overrun;
        mask = 20'h00100;
      end
      ID: begin
        value = 20'h0A2B4;
        mask = 20'h0FFFF;
      end
      default: begin
        value = '0;
        mask = 20'hFFFFF;
      end
    endcase
  endfunction

  function automatic void ring_edge(int now);
    logic [19:0] value;
    logic [19:0] mask;
    if (!ring_reset_applied) return;
    if (busy_state == 1 && now > busy_sure_until) busy_state = 2;

    // output of this cycle
    if (ring_reset_driven || now <= last_reset_cycle(ring_release_edge) || !expect_ring_valid) begin
      if (ring_seen_valid !== 1'b0)
        fail($sformatf("ring_out_valid high in ring cycle %0d with no word due (reset %b, release edge %0d)",
                       now, ring_reset_driven, ring_release_edge));
    end else begin
      if (ring_seen_valid !== 1'b1)
        fail($sformatf("ring word %h sent in ring cycle %0d did not leave one cycle later", expect_ring_word, now - 1));
      else if ((ring_seen_word & expect_ring_mask) !== (expect_ring_word & expect_ring_mask))
        fail($sformatf("ring_out_data %h, expected %h under mask %h", ring_seen_word, expect_ring_word, expect_ring_mask));
      else if (expect_response) begin
        if (expect_busy_probe && ring_seen_word[0] === 1'b0 && busy_state == 2) begin
          busy_state = 0;
          if (window_open) close_window();
        end
        ring_responses.push_back(ring_seen_word[19:0]);
      end
    end

    // input of this cycle
    expect_ring_valid = 1'b0;
    expect_response = 1'b0;
    if (ring_reset_driven || now <= last_reset_cycle(ring_release_edge) || !ring_driven_valid) return;
    expect_ring_valid = 1'b1;
    expect_ring_mask = '1;
    expect_ring_word = ring_driven_word;
    if ((ring_driven_word[31:30] == 2'(OP_WRITE) || ring_driven_word[31:30] == 2'(OP_READ))) begin
      if (ring_driven_word[29:24] == 6'd0) begin
        ring_access_model(ring_driven_word, value, mask);
        expect_ring_word = {2'(OP_RESPONSE), 6'd0, ring_driven_word[23:20], value};
        expect_ring_mask = {12'hFFF, mask};
        expect_response = 1'b1;
      end else begin
        expect_ring_word[29:24] = ring_driven_word[29:24] - 6'd1;
      end
    end
  endfunction

  function automatic void ring_drive(int now);
    ring_item_t head;
    if (ring_reset_cycles > 0) begin
      if (!ring_reset_driven) ring_reset_model();
      ring_rst_n = 1'b0;
      ring_reset_driven = 1'b1;
      ring_reset_applied = 1'b1;
      ring_reset_cycles--;
    end else begin
      if (ring_reset_driven) ring_release_edge = now;
      ring_rst_n = 1'b1;
      ring_reset_driven = 1'b0;
    end
    ring_driven_valid = 1'b0;
    ring_driven_word = '0;
    if (ring_queue.size() > 0 && (ring_queue[0].at_cycle < 0 || ring_queue[0].at_cycle == now)) begin
      ring_driven_valid = 1'b1;
      head = ring_queue.pop_front();
      ring_driven_word = head.word;
    end else if (ring_queue.size() > 0 && ring_queue[0].at_cycle < now) begin
      fail($sformatf("bench: ring word for ring cycle %0d missed its slot", ring_queue[0].at_cycle));
      void'(ring_queue.pop_front());
    end
    ring_in_valid = ring_driven_valid;
    ring_in_data = ring_driven_word;
  endfunction

  initial begin : ring_loop
    forever begin
      @(posedge ring_clk);
      if (started) ring_edge(ring_cycle);
      ring_cycle++;
      #(DRIVE_DELAY);
      if (started) ring_drive(ring_cycle);
      #(RING_PERIOD - DRIVE_DELAY - SAMPLE_GUARD);
      ring_seen_valid = ring_out_valid;
      ring_seen_word = ring_out_data;
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_beat_now(int number, int beats);
    int limit = cycle + 4000;
    while (!(region_known(number) && region_beats[slot_of(number)] >= beats)) begin
      if (cycle > limit) begin
        fail($sformatf("timeout waiting for beat %0d of region %0d", beats, number));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_orders_now(int count);
    int limit = cycle + 2000;
    while (order_next < count) begin
      if (cycle > limit) begin
        fail($sformatf("timeout: order %0d never closed", count - 1));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_taken_now(int number, int count);
    int limit = cycle + 4000;
    while (order_next < number || (order_next == number && order_count < count)) begin
      if (cycle > limit) begin
        fail($sformatf("timeout: request %0d of order %0d never taken", count, number));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_stream_sent_now();
    int limit = cycle + 6000;
    while (beat_queue.size() > 0) begin
      if (cycle > limit) begin
        fail("timeout: residual stream stalled (res_credit never came)");
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_idle_now();
    int limit = cycle + 8000;
    while (beat_queue.size() > 0 || request_queue.size() > 0 || rc_holding || answer_queue.size() > 0) begin
      if (cycle > limit) begin
        fail($sformatf("timeout: %0d beats, %0d requests and %0d answers outstanding (first waiting tag %h region %0d)",
                       beat_queue.size(), request_queue.size(), answer_queue.size(),
                       answer_queue.size() > 0 ? answer_queue[0].tag : 16'h0, answer_queue.size() > 0 ? answer_queue[0].region : -1));
        beat_queue.delete();
        request_queue.delete();
        return;
      end
      @(negedge clk);
    end
    wait_cycles(24);
  endtask

  // RING ACCESS
  task automatic ring_send_now(logic [31:0] word, int at_cycle = -1);
    ring_item_t item;
    item.word = word;
    item.at_cycle = at_cycle;
    ring_queue.push_back(item);
  endtask

  task automatic ring_response_now(output logic [19:0] value);
    int limit = ring_cycle + 20;
    while (ring_responses.size() == 0) begin
      if (ring_cycle > limit) begin
        fail("timeout: no ring response");
        value = '0;
        return;
      end
      @(negedge ring_clk);
    end
    value = ring_responses.pop_front();
  endtask

  task automatic ring_write_now(int index, int data);
    logic [19:0] value;
    ring_send_now(ring_word(OP_WRITE, 0, index, data));
    ring_response_now(value);
  endtask

  task automatic ring_read_now(int index, output logic [19:0] value);
    ring_send_now(ring_word(OP_READ, 0, index, 0));
    ring_response_now(value);
  endtask

  task automatic wait_commit_idle_now();
    logic [19:0] value;
    int polls = 0;
    while (busy_state != 0) begin
      ring_read_now(COMMIT, value);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail("COMMIT stays busy: the commit handshake never completes");
        busy_state = 0;
        if (window_open) close_window();
        return;
      end
    end
  endtask

  task automatic write_staging_now(settings_t settings);
    for (int lane = 0; lane < LANES; lane++) ring_write_now(OFFSET0 + lane, int'(settings.offset[lane]));
    ring_write_now(LANE_EN, int'(settings.lane_enable[LANES-1:0]));
    ring_write_now(VERDICT_EN, int'(settings.verdict_enable));
  endtask

  task automatic commit_settings_now(settings_t settings, bit clear_status);
    wait_commit_idle_now();
    write_staging_now(settings);
    ring_write_now(COMMIT, clear_status);
    wait_commit_idle_now();
  endtask

  task automatic clear_status_now();
    commit_settings_now(staging, 1'b1);
  endtask

  // Reads STATUS once the core has settled and compares the sticky bits.
  task automatic check_status_now(logic [5:0] expected);
    logic [19:0] value;
    wait_idle_now();
    wait_ring_cycles(6);
    if (status_expected !== expected)
      fail($sformatf("bench: predictor status %b differs from the test's %b", status_expected, expected));
    ring_read_now(STATUS, value);
    if (!status_unknown && value[5:0] !== expected)
      fail($sformatf("STATUS bits 5:0 read %b, expected %b", value[5:0], expected));
  endtask

  // STIMULUS: BLOCKS
  block_t planned_blocks [LANES][REGION_BEATS];
  int planned_qp [REGION_BEATS];

  function automatic block_t flat_block(int value);
    block_t block;
    for (int i = 0; i < 16; i++) block[i] = value;
    return block;
  endfunction

  function automatic int clamp_sample(int value);
    return value > 1023 ? 1023 : (value < -1024 ? -1024 : value);
  endfunction

  int work_amplitude [LANES];

  function automatic block_t work_block(int lane, int beat);
    block_t block;
    int choice;
    int amplitude;
    if (beat % 4 == 0) begin
      choice = random_range(0, 99);
      if (choice < 30) work_amplitude[lane] = 0;
      else if (choice < 45) work_amplitude[lane] = 1;
      else if (choice < 60) work_amplitude[lane] = 3;
      else if (choice < 72) work_amplitude[lane] = 8;
      else if (choice < 84) work_amplitude[lane] = 30;
      else if (choice < 93) work_amplitude[lane] = 200;
      else work_amplitude[lane] = 1024;
    end
    amplitude = work_amplitude[lane];
    for (int i = 0; i < 16; i++)
      block[i] = amplitude == 0 ? 0 : clamp_sample(random_range(-amplitude, amplitude));
    return block;
  endfunction

  function automatic logic [LANE_BITS-1:0] pack_block(block_t block);
    logic [LANE_BITS-1:0] bits;
    for (int i = 0; i < 16; i++) bits[i*11 +: 11] = 11'(block[i]);
    return bits;
  endfunction

  // STIMULUS: REGIONS AND ORDERS
  task automatic queue_region_now(int pattern, int qp_luma, int qp_chroma, int gap_percent = 0, int beats = REGION_BEATS,
                              bit honor = 1'b1);
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      if (index > 0 && gap_percent > 0) begin
        while (chance(gap_percent)) begin
          beat = '0;
          beat_queue.push_back(beat);
        end
      end
      beat.valid = 1'b1;
      beat.first = index == 0;
      beat.honor_credit = honor;
      beat.qp = 6'(index < LUMA_BLOCKS ? qp_luma : qp_chroma);
      if (pattern == PLANNED) beat.qp = 6'(planned_qp[index]);
      for (int lane = 0; lane < LANES; lane++) begin
        block_t block;
        case (pattern)
          WORK: block = work_block(lane, index);
          PLANNED: block = planned_blocks[lane][index];
          default: block = flat_block(0);
        endcase
        beat.data[lane*LANE_BITS +: LANE_BITS] = pack_block(block);
      end
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_stray_now(int count);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.qp = 6'd30;
      for (int lane = 0; lane < LANES; lane++) beat.data[lane*LANE_BITS +: LANE_BITS] = pack_block(flat_block(5));
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_request_now(int component, int pair, int lanes, bit last, int gap = 0);
    request_t item;
    item.word = request_word(tag_counter, component, pair, lanes, last);
    item.gap = gap;
    tag_counter = (tag_counter + 1) % 65536;
    request_queue.push_back(item);
  endtask

  task automatic queue_full_order_now(int lanes = (1 << LANES) - 1);
    for (int entry = 0; entry < REGION_ENTRIES; entry++) begin
      int component = entry < 32 ? 0 : (entry < 40 ? 1 : 2);
      int pair = entry < 32 ? entry : (entry < 40 ? entry - 32 : entry - 40);
      queue_request_now(component, pair, lanes, entry == REGION_ENTRIES - 1);
    end
  endtask

  task automatic queue_entry_request_now(int entry, int lanes, bit last, int gap = 0);
    int component = entry < 32 ? 0 : (entry < 40 ? 1 : 2);
    int pair = entry < 32 ? entry : (entry < 40 ? entry - 32 : entry - 40);
    queue_request_now(component, pair, lanes, last, gap);
  endtask

  task automatic queue_word_now(logic [31:0] word);
    request_t item;
    item.word = word;
    item.gap = 0;
    request_queue.push_back(item);
  endtask

  task automatic watch_silence_now(int count, int number);
    repeat (count) begin
      @(negedge clk);
      if (seen_gm_valid === 1'b1) begin
        fail($sformatf("gm beat tag %h forced %b while order %0d waits for a core reset (%0d regions behind the stream)",
                       seen_tag, seen_forced, number, region_next - number));
        return;
      end
    end
  endtask

  // RESETS
  task automatic core_reset_now(int cycles);
    core_reset_cycles = cycles;
    while (!core_reset_driven) @(negedge clk);
  endtask

  task automatic check_access_after_reset_now(bit expect_request, bit expect_region);
    int due = first_open_cycle(core_release_edge);
    $display("reset released at edge %0d: res_credit high in cycle %0d, first request taken in %0d, first region in %0d",
             core_release_edge, first_credit_after_reset, first_take_after_reset, first_region_after_reset);
    if (expect_request && (first_take_after_reset < 0 || first_take_after_reset > due))
      fail($sformatf("first request after reset taken in cycle %0d, release edge %0d (due by %0d)",
                     first_take_after_reset, core_release_edge, due));
    if (first_credit_after_reset < 0 || first_credit_after_reset > due)
      fail($sformatf("res_credit first high in cycle %0d after release edge %0d (due by %0d)",
                     first_credit_after_reset, core_release_edge, due));
    if (expect_region && (first_region_after_reset < 0 || first_region_after_reset > due + 1))
      fail($sformatf("first region after reset started in cycle %0d, release edge %0d (allowed from %0d)",
                     first_region_after_reset, core_release_edge, due + 1));
  endtask

  // At power-up the core reset outlasts the ring reset's first edge, so that
  // the commit request is defined before the core leaves reset.
  task automatic start_run();
    core_reset_cycles = 12;
    ring_reset_cycles = 2;
    started = 1'b1;
    wait_ring_cycles(6);
    wait_cycles(8);
  endtask


  // COMMAND SERVER
  // Test steps are executed here, so that each heavy task has one call site in the compiled bench.
  localparam int C_REGION = 0;
  localparam int C_STRAY = 1;
  localparam int C_REQUEST = 2;
  localparam int C_ORDER = 3;
  localparam int C_ENTRY = 4;
  localparam int C_RING_SEND = 5;
  localparam int C_RING_RESPONSE = 6;
  localparam int C_RING_WRITE = 7;
  localparam int C_RING_READ = 8;
  localparam int C_COMMIT_IDLE = 9;
  localparam int C_STAGING = 10;
  localparam int C_COMMIT = 11;
  localparam int C_STATUS = 12;
  localparam int C_IDLE = 13;
  localparam int C_BEAT = 14;
  localparam int C_SENT = 15;
  localparam int C_CORE_RESET = 16;
  localparam int C_ACCESS = 17;
  localparam int C_ORDERS = 18;
  localparam int C_TAKEN = 19;
  localparam int C_WORD = 20;
  localparam int C_SILENCE = 21;

  typedef struct packed {
    int operation;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    settings_t settings;
  } command_t;

  command_t command_queue [$];
  int commands_issued;
  int commands_done;
  logic [19:0] command_value;

  // Steps that only fill a queue return at once, so that long orders do not pile up zero-delay hand-offs.
  task automatic perform(int operation, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0, int f = 0,
                         settings_t settings = '0);
    command_t command;
    int ticket = commands_issued;
    commands_issued++;
    command.operation = operation;
    command.a = a;
    command.b = b;
    command.c = c;
    command.d = d;
    command.e = e;
    command.f = f;
    command.settings = settings;
    command_queue.push_back(command);
    if (operation > C_RING_SEND) wait (commands_done > ticket);
  endtask

  initial begin : command_server
    command_t command;
    commands_issued = 0;
    commands_done = 0;
    forever begin
      wait (command_queue.size() > 0);
      command = command_queue[0];
      if (trace) $display("trace %0d: step %0d (%0d %0d %0d)", cycle, command.operation, command.a, command.b, command.c);
      case (command.operation)
        C_REGION: queue_region_now(command.a, command.b, command.c, command.d, command.e, command.f[0]);
        C_STRAY: queue_stray_now(command.a);
        C_REQUEST: queue_request_now(command.a, command.b, command.c, command.d[0], command.e);
        C_ORDER: queue_full_order_now(command.a);
        C_ENTRY: queue_entry_request_now(command.a, command.b, command.c[0], command.d);
        C_RING_SEND: ring_send_now(32'(command.a), command.b);
        C_RING_RESPONSE: ring_response_now(command_value);
        C_RING_WRITE: ring_write_now(command.a, command.b);
        C_RING_READ: ring_read_now(command.a, command_value);
        C_COMMIT_IDLE: wait_commit_idle_now();
        C_STAGING: write_staging_now(command.settings);
        C_COMMIT: commit_settings_now(command.settings, command.a[0]);
        C_STATUS: check_status_now(6'(command.a));
        C_IDLE: wait_idle_now();
        C_BEAT: wait_beat_now(command.a, command.b);
        C_SENT: wait_stream_sent_now();
        C_CORE_RESET: core_reset_now(command.a);
        C_ACCESS: check_access_after_reset_now(command.a[0], command.b[0]);
        C_ORDERS: wait_orders_now(command.a);
        C_TAKEN: wait_taken_now(command.a, command.b);
        C_WORD: queue_word_now(32'(command.a));
        C_SILENCE: watch_silence_now(command.a, command.b);
        default: fail("bench: unknown command");
      endcase
      void'(command_queue.pop_front());
      commands_done++;
    end
  end

  // TEST STEPS
  task automatic queue_region(int pattern, int qp_luma, int qp_chroma, int gap_percent = 0, int beats = REGION_BEATS,
                              bit honor = 1'b1);
    perform(C_REGION, pattern, qp_luma, qp_chroma, gap_percent, beats, int'(honor));
  endtask

  task automatic queue_stray(int count);
    perform(C_STRAY, count);
  endtask

  task automatic queue_request(int component, int pair, int lanes, bit last, int gap = 0);
    perform(C_REQUEST, component, pair, lanes, int'(last), gap);
  endtask

  task automatic queue_full_order(int lanes = (1 << LANES) - 1);
    perform(C_ORDER, lanes);
  endtask

  task automatic queue_entry_request(int entry, int lanes, bit last, int gap = 0);
    perform(C_ENTRY, entry, lanes, int'(last), gap);
  endtask

  task automatic queue_random_order(int count, bit last, int gap = 0);
    for (int k = 0; k < count; k++)
      queue_entry_request(random_range(0, REGION_ENTRIES - 1), random_range(1, 15), last && k == count - 1, random_range(0, gap));
  endtask

  task automatic ring_send(logic [31:0] word, int at_cycle = -1);
    perform(C_RING_SEND, int'(word), at_cycle);
  endtask

  task automatic ring_response(output logic [19:0] value);
    perform(C_RING_RESPONSE);
    value = command_value;
  endtask

  task automatic ring_write(int index, int data);
    perform(C_RING_WRITE, index, data);
  endtask

  task automatic ring_read(int index, output logic [19:0] value);
    perform(C_RING_READ, index);
    value = command_value;
  endtask

  task automatic wait_commit_idle();
    perform(C_COMMIT_IDLE);
  endtask

  task automatic write_staging(settings_t settings);
    perform(C_STAGING, 0, 0, 0, 0, 0, 0, settings);
  endtask

  task automatic commit_settings(settings_t settings, bit clear);
    perform(C_COMMIT, int'(clear), 0, 0, 0, 0, 0, settings);
  endtask

  task automatic clear_status();
    perform(C_COMMIT, 1, 0, 0, 0, 0, 0, staging);
  endtask

  task automatic check_status(logic [5:0] expected);
    perform(C_STATUS, int'(expected));
  endtask

  task automatic wait_idle();
    perform(C_IDLE);
  endtask

  task automatic wait_beat(int number, int beats);
    perform(C_BEAT, number, beats);
  endtask

  task automatic wait_orders(int count);
    perform(C_ORDERS, count);
  endtask

  task automatic wait_taken(int number, int count);
    perform(C_TAKEN, number, count);
  endtask

  task automatic wait_stream_sent();
    perform(C_SENT);
  endtask

  task automatic core_reset(int cycles);
    perform(C_CORE_RESET, cycles);
  endtask

  task automatic check_access_after_reset(bit expect_request, bit expect_region);
    perform(C_ACCESS, int'(expect_request), int'(expect_region));
  endtask

  task automatic queue_word(logic [31:0] word);
    perform(C_WORD, int'(word));
  endtask

  task automatic watch_silence(int count, int number);
    perform(C_SILENCE, count, number);
  endtask

  // THRESHOLD EDGES
  int edge_pass_gap [4][2];             // smallest distance below the edge, per size and bound kind
  int edge_fail_gap [4][2];

  // Sum-zero blocks whose SATD rises by 16 per unit of flat offset, one per SATD residue mod 16.
  localparam int RESIDUE_VALUES [8][16] = '{
      '{1, 1, 0, 0, 1, 1, 0, 0, 0, 1, -1, -1, 0, -1, -1, -1},
      '{1, -1, -2, 0, 1, 0, 0, 1, 1, 1, -2, 0, 0, 0, 0, 1},
      '{-1, -1, 1, -1, 0, 1, 0, 0, 0, 0, 0, 2, 1, 0, 0, 0},
      '{1, 1, 1, 1, 1, 1, 1, 1, 0, -1, -1, -1, -1, -2, -1, 0},
      '{-1, 0, -1, -1, 1, 2, 0, 0, 1, -1, 1, 0, 0, 0, -1, 0},
      '{1, -2, 0, 0, 0, 1, 1, -1, 0, 1, 1, -1, 1, 0, 0, 1},
      '{0, 0, 1, 0, -1, 0, 0, 0, 0, 0, 0, -1, 1, 1, 0, 1},
      '{0, 0, 0, 0, -1, 1, 1, 1, 1, -1, -1, 0, -1, 2, 1, 0}};

  function automatic block_t residue_block(int residue);
    block_t block;
    for (int i = 0; i < 16; i++) block[i] = RESIDUE_VALUES[residue / 2][i];
    return block;
  endfunction

  function automatic block_t satd_block(int target);
    block_t block = flat_block(0);
    block_t base;
    int lift;
    if (target <= 0) return block;
    base = residue_block(target % 16);
    lift = (target - hadamard_satd(base)) / 16;
    if (target % 2 == 1 || lift < 0) begin
      block[0] = (target + 15) / 16;
      return block;
    end
    for (int i = 0; i < 16; i++) block[i] = base[i] + lift;
    return block;
  endfunction

  function automatic block_t sum_block(int total);
    block_t block;
    int base = total / 16;
    int rest = total - 16 * base;
    for (int i = 0; i < 16; i++) block[i] = base;
    for (int i = 0; i < (rest < 0 ? -rest : rest); i++) block[(5 * i) % 16] += rest < 0 ? -1 : 1;
    return block;
  endfunction

  // Rows p, m/4, -m/4, -p give C10 near 20.75p + 2.25m with the other terms small.
  function automatic block_t likely_block(int target);
    block_t block;
    int center = target * 4 / 83;
    if (target % 2 == 0 && target / 2 <= 16000) begin
      block = sum_block(target / 2);
      if (likely_4x4(block) == target) return block;
    end
    for (int p = center - 3; p <= center + 3; p++) begin
      if (p < 0 || p > 1000) continue;
      for (int m = -80; m <= 80; m++) begin
        int spread = (m < 0 ? -m : m) % 4;
        for (int x = 0; x < 4; x++) begin
          block[x] = p;
          block[4 + x] = m / 4 + (x < spread ? (m < 0 ? -1 : 1) : 0);
          block[8 + x] = -block[4 + x];
          block[12 + x] = -p;
        end
        if (likely_4x4(block) == target) return block;
      end
    end
    return sum_block(target / 2);
  endfunction

  function automatic longint proven_of(int first, int count, int lane, int log2_size);
    longint total = 0;
    for (int beat = first; beat < first + count; beat++) total += longint'(hadamard_satd(planned_blocks[lane][beat]));
    return proven_bound(log2_size, total);
  endfunction

  function automatic longint likely_of(int first, int count, int lane, int log2_size);
    longint total = 0;
    if (log2_size == 2) return longint'(likely_4x4(planned_blocks[lane][first]));
    for (int beat = first; beat < first + count; beat++) total += longint'(residual_sum(planned_blocks[lane][beat]));
    return dc_magnitude(log2_size, total);
  endfunction

  // Spreads a SATD sum over the blocks of a TU.
  function automatic void place_satd(int lane, int first, int count, longint total);
    longint rest = total;
    for (int beat = first; beat < first + count; beat++) begin
      longint part = rest > 15000 ? 15000 : rest;
      if (rest > 15000 && rest - 15000 < 64) part = 14000;
      planned_blocks[lane][beat] = satd_block(int'(part));
      rest -= part;
    end
  endfunction

  function automatic void place_sum(int lane, int first, int count, longint total);
    longint rest = total;
    for (int beat = first; beat < first + count; beat++) begin
      longint part = rest > 16000 ? 16000 : (rest < -16000 ? -16000 : rest);
      planned_blocks[lane][beat] = sum_block(int'(part));
      rest -= part;
    end
  endfunction

  // Builds one TU whose proven or likely bound sits on a target value and returns the bound reached. The
  // proven search tries even SATD sums around the estimate and places the best one again on its last pass.
  function automatic longint place_target(int lane, int first, int log2_size, bit likely, longint target, bit fail_side);
    int count = 1 << (2 * (log2_size - 2));
    longint best_bound = -1;
    longint best_value = 0;
    longint estimate;
    longint bound;
    for (int beat = first; beat < first + count; beat++) planned_blocks[lane][beat] = flat_block(0);
    if (target < 0) target = 0;
    if (!likely) begin
      case (log2_size)
        2: estimate = (target - 1) / 2;
        3: estimate = 2 * (target - 1);
        4: estimate = (target - 1) * 1024 / 209;
        default: estimate = (target - 1) * 1024 / 61;
      endcase
      for (longint satd = estimate - 48; satd <= estimate + 49; satd++) begin
        bit last_pass = satd == estimate + 49;
        if (!last_pass && (satd < 0 || satd % 2 == 1)) continue;
        place_satd(lane, first, count, last_pass ? best_value : satd);
        bound = proven_of(first, count, lane, log2_size);
        if (bound == target || last_pass) return bound;
        if (fail_side ? (bound > target && (best_bound < 0 || bound < best_bound))
                      : (bound < target && bound > best_bound)) begin
          best_bound = bound;
          best_value = satd;
        end
      end
    end
    if (log2_size == 2) begin
      planned_blocks[lane][first] = likely_block(int'(target));
    end else begin
      estimate = target << (2 * log2_size - 5);
      if (random_range(0, 1) == 1) estimate = -estimate;
      place_sum(lane, first, count, estimate);
    end
    return likely_of(first, count, lane, log2_size);
  endfunction

  // TARGET LIST
  // The planners list their TUs here and one loop builds them all.
  localparam int MAX_TARGETS = 512;
  int target_count;
  int target_lane [MAX_TARGETS];
  int target_first [MAX_TARGETS];
  int target_size [MAX_TARGETS];
  bit target_likely [MAX_TARGETS];
  bit target_fail_side [MAX_TARGETS];
  bit target_exact [MAX_TARGETS];       // a wrap target that must be reached exactly
  longint target_value [MAX_TARGETS];
  longint target_limit [MAX_TARGETS];   // largest passing bound, for the edge record

  function automatic void add_target(int lane, int first, int log2_size, bit likely, bit fail_side, bit exact,
                                     longint value, longint limit);
    if (target_count >= MAX_TARGETS) begin
      fail($sformatf("bench: more than %0d planned targets", MAX_TARGETS));
      return;
    end
    target_lane[target_count] = lane;
    target_first[target_count] = first;
    target_size[target_count] = log2_size;
    target_likely[target_count] = likely;
    target_fail_side[target_count] = fail_side;
    target_exact[target_count] = exact;
    target_value[target_count] = value;
    target_limit[target_count] = limit;
    target_count++;
  endfunction

  function automatic void build_targets();
    for (int k = 0; k < target_count; k++) begin
      longint bound = place_target(target_lane[k], target_first[k], target_size[k], target_likely[k], target_value[k],
                                   target_fail_side[k]);
      if (target_exact[k] && bound != target_value[k])
        fail($sformatf("bench: wrap target %0d reached %0d", target_value[k], bound));
      if (!target_exact[k]) note_edge(target_size[k], target_likely[k], bound, target_limit[k]);
    end
    target_count = 0;
  endfunction

  function automatic void note_edge(int log2_size, bit likely, longint bound, longint pass_limit);
    int size_slot = log2_size - 2;
    if (bound <= pass_limit && pass_limit - bound < edge_pass_gap[size_slot][likely]) edge_pass_gap[size_slot][likely] = int'(pass_limit - bound);
    if (bound > pass_limit && bound - pass_limit - 1 < edge_fail_gap[size_slot][likely]) edge_fail_gap[size_slot][likely] = int'(bound - pass_limit - 1);
  endfunction

  // Fills one component of the planned region with TUs of one size at the edge. Kind k of TU j is
  // (first_kind + j) mod 4: proven pass, proven fail, likely pass, likely fail.
  function automatic void plan_component(int lane, int component, int log2_size, int first_kind, int qp, int fraction);
    int base = component_base(component);
    int blocks = component == 0 ? LUMA_BLOCKS : CHROMA_BLOCKS;
    int count = 1 << (2 * (log2_size - 2));
    longint pass_limit = largest_zero_bound(qp, log2_size, fraction);
    for (int beat = base; beat < base + blocks; beat++) planned_qp[beat] = qp;
    for (int tu = 0; tu < blocks / count; tu++) begin
      int kind = (first_kind + tu) % 4;
      bit fail_side = kind % 2 == 1;
      add_target(lane, base + tu * count, log2_size, kind >= 2, fail_side, 1'b0, fail_side ? pass_limit + 1 : pass_limit,
                 pass_limit);
    end
  endfunction

  // Bounds just above 2^W, whose low bits alone would pass the narrowed compare.
  localparam int WRAP_PLACES [8][4] = '{
      '{0, 2, 0, 16385},
      '{1, 2, 1, 16386},
      '{4, 3, 0, 8193},
      '{8, 3, 1, 8193},
      '{64, 4, 0, 4097},
      '{80, 4, 1, 4097},
      '{0, 5, 0, 2049},
      '{0, 5, 1, 2049}};

  function automatic void plan_wrap(int lane, int qp, bit whole_region);
    for (int beat = 0; beat < REGION_BEATS; beat++) begin
      planned_blocks[lane][beat] = flat_block(0);
      planned_qp[beat] = qp;
    end
    for (int k = 0; k < 8; k++)
      if (whole_region ? k == 6 + lane % 2 : k < 6)
        add_target(lane, WRAP_PLACES[k][0], WRAP_PLACES[k][1], WRAP_PLACES[k][2] == 1, 1'b1, 1'b1, longint'(WRAP_PLACES[k][3]), 0);
  endfunction

  // Largest residuals: flat, checkerboard, stripes and sign patterns at +1023 and -1024.
  function automatic block_t extreme_block(int kind);
    block_t block;
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++) begin
        bit high;
        case (kind % 8)
          0: high = 1'b1;
          1: high = 1'b0;
          2: high = (x + y) % 2 == 0;
          3: high = y % 2 == 0;
          4: high = x < 2;
          5: high = ((x & y) % 2 == 1) ^ (x == 3 - y);
          6: high = chance(50);
          default: high = x == 0 && y == 0;
        endcase
        block[4*y + x] = high ? 1023 : -1024;
      end
    if (kind % 8 == 7 && kind >= 8) block = flat_block(0);
    if (kind % 8 == 7 && kind >= 8) block[15] = -1024;
    return block;
  endfunction

  // ROUNDING EDGES
  int rounding_counts [3];              // C01 blocks, C10 blocks, small-residual blocks

  // A pair a = x0 - x3, b = x1 - x2 with 83a + 36b = value, b picked at random.
  function automatic void split_terms(int value, output int a, output int b);
    int start = random_range(-40, 40);
    a = 0;
    b = 0;
    for (int k = 0; k < 83; k++)
      if ((value - 36 * (start + k)) % 83 == 0) begin
        b = start + k;
        a = (value - 36 * b) / 83;
        return;
      end
  endfunction

  // Row y gets the differences a and b and a row sum of 0, or of `lean` when a + b is odd.
  function automatic block_t fill_row(block_t block, int y, int a, int b, int lean);
    int pair_sum = (a + b) % 2 == 0 ? -(a + b) / 2 : (lean - a - b) / 2;
    int x2 = (pair_sum >>> 1) + random_range(-2, 2);
    int x3 = pair_sum - x2;
    block[4*y] = x3 + a;
    block[4*y+1] = x2 + b;
    block[4*y+2] = x2;
    block[4*y+3] = x3;
    return block;
  endfunction

  // Row y gets the row sum `total`, spread so that the row adds little to C01.
  function automatic block_t spread_row(block_t block, int y, int total);
    int base = total >>> 2;
    int rest = total - 4 * base;
    bit swap = random_range(0, 1) == 1;
    for (int x = 0; x < 4; x++) block[4*y + x] = base;
    if (rest >= 1) block[4*y + (swap ? 2 : 1)] += 1;
    if (rest >= 2) block[4*y + (swap ? 1 : 2)] += 1;
    if (rest == 3) block[4*y + (swap ? 3 : 0)] += 1;
    return block;
  endfunction

  // The term under test equals the target, and the two others stay below its magnitude.
  function automatic bit term_leads(block_t block, bit vertical, int target);
    int lead = vertical ? dct_c10(block) : dct_c01(block);
    int other = vertical ? dct_c01(block) : dct_c10(block);
    for (int i = 0; i < 16; i++) if (block[i] > 1023 || block[i] < -1024) return 1'b0;
    return lead == target && magnitude(dct_c00(block)) < magnitude(lead) && magnitude(other) < magnitude(lead);
  endfunction

  // A block whose C01 (or C10 when vertical) is the target and the largest term, with the sum before the last
  // shift `slack` units inside the upper or lower end of its rounding step. C01's four rows are rounded at random
  // points of their own steps.
  function automatic bit rounding_block(bit vertical, int target, bit upper, int slack, output block_t block);
    int step = vertical ? 32 : 4;
    int low = vertical ? step * target - 16 : step * target - 2;
    int total = upper ? low + step - 1 - slack : low + slack;
    block = flat_block(0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      int a;
      int b;
      if (vertical) begin
        split_terms(total, a, b);
        block = spread_row(block, 0, a - (a >>> 1));
        block = spread_row(block, 3, -(a >>> 1));
        block = spread_row(block, 1, b - (b >>> 1));
        block = spread_row(block, 2, -(b >>> 1));
      end else begin
        int rest = total;
        for (int y = 0; y < 4; y++) begin
          int share = y == 3 ? rest : rest / (4 - y) + random_range(-3, 3);
          split_terms(8 * share - 4 + random_range(0, 7), a, b);
          block = fill_row(block, y, a, b, y % 2 == 0 ? 1 : -1);
          rest -= share;
        end
      end
      if ((vertical ? dct_c10_rows(block) : dct_c01_rows(block)) == total && term_leads(block, vertical, target))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic block_t small_block();
    block_t block;
    int amplitude = random_range(1, 8);
    for (int i = 0; i < 16; i++) block[i] = random_range(-amplitude, amplitude);
    return block;
  endfunction

  // Fills the planned region with C01 and C10 blocks on the 4x4 likely edge, each next to a rounding step in
  // the direction that crosses the edge. A lane whose edge is below 10 at the QP gets small residuals, because
  // C00 and the other term could not stay below its target there.
  function automatic void plan_rounding(int qps [3], int fractions [4], bit small_only);
    for (int beat = 0; beat < REGION_BEATS; beat++) begin
      int qp = qps[component_of(beat)];
      planned_qp[beat] = qp;
      for (int lane = 0; lane < LANES; lane++) begin
        int limit = int'(largest_zero_bound(qp, 2, fractions[lane]));
        int kind = (beat + 3 * lane) % 8;
        bit vertical = kind >= 4;
        bit negative = kind % 4 >= 2;
        bit fail_side = kind % 2 == 1;
        int target = (fail_side ? limit + 1 : limit) * (negative ? -1 : 1);
        int slack = random_range(0, 1) == 1 ? 0 : random_range(0, vertical ? 3 : 1);
        block_t block;
        if (small_only || limit < 10) begin
          planned_blocks[lane][beat] = small_block();
          rounding_counts[2]++;
          continue;
        end
        if (!rounding_block(vertical, target, negative == fail_side, slack, block))
          fail($sformatf("bench: no %s block found for target %0d", vertical ? "C10" : "C01", target));
        planned_blocks[lane][beat] = block;
        rounding_counts[vertical ? 1 : 0]++;
      end
    end
  endfunction

  // RUNS
  task automatic run_workload();
    settings_t settings = make_settings(171, 85, 171, 85, 4'hF, 8'hFF);
    commit_settings(settings, 1'b0);
    measure_throughput = 1'b1;
    for (int region = 0; region < 10; region++) queue_full_order();
    wait_orders(2);
    for (int region = 0; region < 10; region++) queue_region(WORK, random_range(18, 44), random_range(18, 44));
    wait_idle();
    measure_throughput = 1'b0;
    report_figures();
  endtask

  task automatic report_figures();
    real rate;
    int latency;
    if (accepted_beats == 0) begin
      fail("no beats were accepted");
      return;
    end
    rate = real'(accepted_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("FIGURE lane_blocks_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("throughput %0.3f blocks per lane per cycle, below 1.0 (%0d beats in %0d cycles)",
                     rate, accepted_beats, last_beat_cycle - first_beat_cycle + 1));
    latency = latency_min[0];
    for (int size_slot = 0; size_slot < 4; size_slot++) begin
      if (latency_count[size_slot] == 0)
        fail($sformatf("no waiting request measured for TU size %0d", 4 << size_slot));
      else if (latency_min[size_slot] != latency || latency_max[size_slot] != latency)
        fail($sformatf("verdict latency differs by TU size: size %0d gives %0d to %0d, 4x4 gives %0d",
                       4 << size_slot, latency_min[size_slot], latency_max[size_slot], latency));
      $display("latency TU %0dx%0d: %0d requests, %0d to %0d cycles", 4 << size_slot, 4 << size_slot,
               latency_count[size_slot], latency_min[size_slot], latency_max[size_slot]);
    end
    if (latency > 12) fail($sformatf("verdict latency %0d above 12", latency));
    $display("FIGURE verdict_latency_cycles %0d", latency);
  endtask

  localparam int RESET_BEATS [4] = '{30, 95, 61, 1};

  task automatic run_core_reset();
    settings_t settings = make_settings(85, 300, 0, 511, 4'hF, 8'hFF);
    settings_t later = make_settings(3, 200, 171, 64, 4'hF, 8'h3F);
    logic [19:0] value;
    commit_settings(settings, 1'b0);

    // mid-region at several beats, with a request and an answer pending
    for (int point = 0; point < 4; point++) begin
      int base = region_next;
      queue_full_order();
      queue_full_order();
      queue_full_order();
      queue_region(WORK, 30, 33);
      queue_region(WORK, 22, 25);
      wait_beat(base + 1, RESET_BEATS[point]);
      if (point == 3) begin
        gm_block_cycles = 40;
        wait_cycles(20);
      end
      core_reset(2 + point);
      queue_full_order();
      queue_region(WORK, 27, 29);
      queue_full_order();
      queue_region(WORK, 40, 41);
      wait_idle();
      check_access_after_reset(1'b1, 1'b1);
    end

    // in the cycle of res_first
    queue_full_order();
    queue_region(WORK, 12, 13);
    queue_region(WORK, 14, 15);
    wait_beat(region_next, 50);
    reset_with_next_first = 1'b1;
    while (!core_reset_driven) @(negedge clk);
    queue_full_order();
    queue_region(WORK, 35, 37);
    wait_idle();
    check_access_after_reset(1'b1, 1'b1);

    // between regions, nothing in flight: the ring keeps its registers
    core_reset(5);
    queue_full_order();
    queue_region(WORK, 50, 51);
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(OFFSET0 + lane, value);
      if (value[8:0] !== settings.offset[lane])
        fail($sformatf("OFFSET%0d reads %0d after a core reset, expected the staged %0d", lane, value[8:0], settings.offset[lane]));
    end
    wait_idle();
    check_access_after_reset(1'b1, 1'b1);

    // a commit written while the core is in reset completes after it
    core_reset_cycles = 120;
    while (!core_reset_driven) @(negedge clk);
    write_staging(later);
    ring_write(COMMIT, 0);
    wait_commit_idle();
    if (window_end_cycle <= core_release_edge)
      fail($sformatf("commit written in core reset completed in cycle %0d, before the reset ended (edge %0d)",
                     window_end_cycle, core_release_edge));
    queue_full_order();
    queue_region(WORK, 28, 30);
    queue_full_order();
    queue_region(WORK, 44, 44);
    wait_idle();

    // Order 1 goes to list 1. It is cut by a reset before its region starts, then while its region streams
    // with answers held back, and shorter orders afterwards read the entries that it wrote.
    for (int point = 0; point < 2; point++) begin
      core_reset(3);
      queue_full_order();
      queue_random_order(200, 1'b1, 1);
      queue_region(WORK, 31, 34);
      if (point == 1) queue_region(WORK, 26, 29, 10);
      wait_taken(1, point == 0 ? 60 : 90);
      if (point == 1) begin
        gm_block_cycles = 30;
        wait_cycles(10);
      end
      core_reset(2);
      queue_random_order(30, 1'b1);
      queue_random_order(10, 1'b1);
      queue_random_order(130, 1'b1, 1);
      queue_full_order();
      for (int region = 0; region < 4; region++) queue_region(WORK, random_range(10, 50), random_range(10, 50));
      wait_idle();
      check_access_after_reset(1'b1, 1'b1);
    end
    check_status(6'b000000);
  endtask

  task automatic run_ring_reset();
    settings_t first = make_settings(85, 171, 300, 7, 4'hF, 8'hFF);
    settings_t interrupted = make_settings(1, 2, 3, 4, 4'hF, 8'hCF);
    settings_t last = make_settings(511, 0, 85, 171, 4'hF, 8'hFC);
    logic [19:0] value;
    commit_settings(first, 1'b0);
    for (int region = 0; region < 9; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(10, 50), random_range(10, 50));
    end

    // a commit written while busy is ignored and raises OVERRUN
    wait_beat(0, 20);
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    ring_response(value);
    ring_response(value);
    wait_commit_idle();
    ring_read(STATUS, value);
    if (value[8] !== 1'b1) fail("OVERRUN not set by a COMMIT written while busy");

    // plain ring reset in mid-traffic: words in reset and in cycle e+1 are dropped, one in cycle e+3 is taken
    wait_beat(2, 40);
    ring_reset_cycles = 3;
    while (!ring_reset_driven) @(negedge ring_clk);
    ring_send(ring_word(OP_READ, 0, ID, 0));
    while (ring_reset_driven) @(negedge ring_clk);
    ring_send(ring_word(OP_WRITE, 0, OFFSET0 + 2, 55), ring_release_edge + 1);
    ring_send(ring_word(OP_READ, 0, OFFSET0, 0), ring_release_edge + 3);
    ring_response(value);
    if (value[8:0] !== 9'd171) fail($sformatf("OFFSET0 after ring reset reads %0d, expected 171", value[8:0]));
    ring_read(STATUS, value);
    if (value[8] !== 1'b0) fail("OVERRUN survives a ring reset");
    if (ring_responses.size() != 0) fail("a word sent during ring reset was answered");

    // ring reset in mid-commit: the core keeps a complete bank, old or new
    wait_beat(4, 10);
    write_staging(interrupted);
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    ring_response(value);
    ring_reset_cycles = 2;
    while (!ring_reset_driven) @(negedge ring_clk);
    while (ring_reset_driven) @(negedge ring_clk);
    ring_send(ring_word(OP_WRITE, 0, OFFSET0 + 1, 99), ring_release_edge + 3);
    ring_response(value);
    wait_commit_idle();

    // words that pass through
    ring_send(ring_word(OP_READ, 2, STATUS, 0));
    ring_send(ring_word(OP_WRITE, 1, OFFSET0, 77));
    ring_send(ring_word(OP_NONE, 0, 3, 20'h12345));
    ring_send(ring_word(OP_RESPONSE, 0, OFFSET0, 20'h00055));
    ring_send(ring_word(OP_READ, 0, 4, 0));
    ring_send(ring_word(OP_READ, 0, 12, 0));
    ring_send(ring_word(OP_WRITE, 0, ID, 20'h00001));
    for (int k = 0; k < 3; k++) ring_response(value);
    ring_read(OFFSET0, value);
    if (value[8:0] !== 9'd171) fail($sformatf("a forwarded write changed OFFSET0 to %0d", value[8:0]));

    commit_settings(last, 1'b0);
    for (int region = 0; region < 2; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(10, 50), random_range(10, 50));
    end
    wait_idle();
    check_status(6'b000000);
  endtask

  // Reads every index with data bits set. A read changes nothing, so the responses show the staging values.
  task automatic read_with_data();
    logic [19:0] value;
    for (int index = 0; index < 16; index++) begin
      ring_send(ring_word(OP_READ, 0, index, 20'hFFF00 | 17 * index));
      ring_response(value);
    end
  endtask

  // LANE_EN and VERDICT_EN written in the two ring cycles after COMMIT stay out of that commit.
  task automatic commit_then_write(int lanes, int verdicts);
    logic [19:0] value;
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    ring_send(ring_word(OP_WRITE, 0, LANE_EN, lanes));
    ring_send(ring_word(OP_WRITE, 0, VERDICT_EN, verdicts));
    for (int k = 0; k < 3; k++) ring_response(value);
    if (staging.lane_enable[LANES-1:0] !== LANES'(lanes) || staging.verdict_enable !== 8'(verdicts))
      fail("bench: staging writes after COMMIT not recorded");
  endtask

  task automatic run_commit();
    settings_t update = make_settings(85, 0, 511, 300, 4'b1101, 8'hF3);
    settings_t second = make_settings(20, 171, 85, 1, 4'hF, 8'hFF);
    settings_t third = make_settings(171, 85, 300, 20, 4'hF, 8'hFF);
    settings_t fourth = make_settings(85, 171, 20, 300, 4'hF, 8'hFF);
    logic [19:0] value;
    int first_after;
    for (int region = 0; region < 11; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(20, 45), random_range(20, 45));
    end

    // new offsets and a lane disable between back-to-back regions
    wait_beat(1, 2);
    write_staging(update);
    wait_beat(2, 4);
    ring_write(COMMIT, 0);
    wait_commit_idle();
    first_after = region_next;
    $display("first commit written in cycle %0d and done in cycle %0d, region %0d open, region %0d is the first sure to use it",
             window_start_cycle, window_end_cycle, region_open, first_after);
    if (first_after != 3) fail($sformatf("bench: the first commit did not complete within region 2 (first region after it %0d)", first_after));

    // a staging write right after COMMIT and a second COMMIT while busy
    wait_beat(5, 2);
    write_staging(second);
    wait_beat(6, 4);
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    ring_send(ring_word(OP_WRITE, 0, OFFSET0, 400));
    ring_send(ring_word(OP_WRITE, 0, COMMIT, 0));
    for (int k = 0; k < 3; k++) ring_response(value);
    wait_commit_idle();
    ring_read(STATUS, value);
    if (value[8] !== 1'b1) fail("OVERRUN not set by a second COMMIT");

    // reads with data bits, and words for other nodes, leave every register as it was
    read_with_data();
    ring_send(ring_word(OP_NONE, 0, VERDICT_EN, 20'h00011));
    ring_send(ring_word(OP_RESPONSE, 0, VERDICT_EN, 20'h00022));
    ring_send(ring_word(OP_READ, 1, VERDICT_EN, 20'h00033));
    ring_send(ring_word(OP_WRITE, 3, VERDICT_EN, 20'h00044));
    ring_send(ring_word(OP_WRITE, 2, LANE_EN, 20'h00005));
    ring_send(ring_word(OP_WRITE, 1, COMMIT, 20'h00001));
    read_with_data();
    ring_read(STATUS, value);
    if (value[8] !== 1'b1) fail("OVERRUN cleared by a read or a passing word");
    ring_write(STATUS, 20'h00100);
    ring_read(STATUS, value);
    if (value[8] !== 1'b0) fail("OVERRUN not cleared by writing 1 to bit 8");
    wait_idle();

    check_status(6'b100000);
    clear_status();
    check_status(6'b000000);

    // the commit takes the staging values of its own ring cycle, even when reads with data came before it
    write_staging(third);
    read_with_data();
    commit_then_write(4'b0110, 8'h3C);
    wait_commit_idle();
    for (int region = 0; region < 2; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(20, 45), random_range(20, 45));
    end
    wait_idle();

    // The core in reset takes the held bank only after the staging writes that follow COMMIT.
    core_reset_cycles = 150;
    while (!core_reset_driven) @(negedge clk);
    write_staging(fourth);
    commit_then_write(4'b1001, 8'hC3);
    wait_commit_idle();
    if (window_end_cycle <= core_release_edge)
      fail($sformatf("commit written in core reset completed in cycle %0d, before the reset ended (edge %0d)",
                     window_end_cycle, core_release_edge));
    for (int region = 0; region < 2; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(20, 45), random_range(20, 45));
    end
    wait_idle();
    check_status(6'b000000);

    // the next commit carries the later writes
    ring_write(COMMIT, 0);
    wait_commit_idle();
    queue_full_order();
    queue_region(WORK, 30, 33);
    check_status(6'b100000);
  endtask

  task automatic run_stalls();
    settings_t settings = make_settings(171, 85, 300, 0, 4'hF, 8'hFF);
    commit_settings(settings, 1'b0);
    gm_ready_percent = 50;
    for (int region = 0; region < 8; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(5, 55), random_range(5, 55), region % 2 == 1 ? 15 : 0);
    end
    wait_beat(2, 10);
    gm_block_cycles = 420;
    wait_cycles(430);
    gm_ready_percent = 25;
    wait_beat(5, 10);
    gm_ready_percent = 90;
    wait_beat(7, 10);
    gm_ready_percent = 100;
    wait_idle();
    check_status(6'b000000);
  endtask

  task automatic run_orders();
    settings_t settings = make_settings(171, 85, 171, 85, 4'hF, 8'hFF);
    int entries [48];
    commit_settings(settings, 1'b0);

    // short orders on back-to-back regions
    queue_entry_request(0, 4'hF, 1'b1);
    queue_entry_request(47, 4'hF, 1'b1);
    queue_entry_request(31, 4'h3, 1'b1);
    queue_entry_request(32, 4'hF, 1'b1);
    queue_entry_request(5, 4'b0100, 1'b1);
    queue_entry_request(46, 4'hF, 1'b0);
    queue_entry_request(1, 4'hF, 1'b1);
    for (int region = 0; region < 7; region++) queue_region(WORK, random_range(0, 63), random_range(0, 63));
    queue_full_order();

    // a long order with repeats and masks of every kind, including none and lanes above LANES
    for (int k = 0; k < 200; k++) queue_entry_request(random_range(0, 47), random_range(0, 31), k == 199);
    queue_region(WORK, 33, 34);

    // every pair, out of order
    for (int k = 0; k < 48; k++) entries[k] = k;
    for (int k = 47; k > 0; k--) begin
      int other = random_range(0, k);
      int swap = entries[k];
      entries[k] = entries[other];
      entries[other] = swap;
    end
    for (int k = 0; k < 48; k++) queue_entry_request(entries[k], random_range(1, 15), k == 47, random_range(0, 2));
    queue_region(WORK, 20, 21);
    wait_idle();

    // orders after their regions: the stream waits on the credit
    for (int region = 0; region < 3; region++) queue_region(WORK, random_range(0, 63), random_range(0, 63));
    wait_cycles(400);
    for (int region = 0; region < 3; region++) queue_full_order();
    wait_idle();

    // orders ahead of their regions, and gaps in the stream
    queue_full_order();
    queue_full_order();
    wait_cycles(60);
    queue_region(WORK, 25, 26, 30);
    queue_region(WORK, 45, 46, 30);
    wait_idle();

    // Four orders of 256 requests fill both issue lists twice, and short orders then reuse their first entries.
    // Stalls on the gate-mask stream keep reads of one list waiting while the link writes the other.
    gm_ready_percent = 60;
    for (int order = 0; order < 4; order++) queue_random_order(256, 1'b1);
    for (int region = 0; region < 4; region++) queue_region(WORK, random_range(0, 63), random_range(0, 63));
    queue_random_order(3, 1'b1);
    queue_random_order(5, 1'b1);
    queue_full_order();
    queue_full_order();
    for (int region = 0; region < 4; region++) queue_region(WORK, random_range(0, 63), random_range(0, 63), 20);
    wait_idle();

    // answers held back while the next order fills the other list, once from each list
    for (int round = 0; round < 2; round++) begin
      int base = region_next;
      for (int order = 0; order < 3; order++) queue_random_order(64, 1'b1);
      for (int region = 0; region < 3; region++) queue_region(WORK, random_range(0, 63), random_range(0, 63));
      wait_beat(base, 30);
      gm_block_cycles = 200;
      wait_beat(base + 1, 30);
      gm_block_cycles = 120;
      wait_idle();
    end

    // orders sent while their regions stream, so the link writes the list that is being read
    gm_ready_percent = 90;
    for (int round = 0; round < 2; round++) begin
      int base = region_next;
      queue_region(WORK, random_range(0, 63), random_range(0, 63));
      queue_region(WORK, random_range(0, 63), random_range(0, 63), 10);
      wait_beat(base, 12);
      queue_random_order(48, 1'b1, 3);
      queue_random_order(60, 1'b1, 2);
      wait_idle();
    end
    gm_ready_percent = 100;
    check_status(6'b000000);
  endtask

  task automatic run_errors();
    settings_t settings = make_settings(171, 85, 171, 85, 4'hF, 8'hFF);
    commit_settings(settings, 1'b0);
    queue_full_order();
    queue_region(WORK, 30, 30);
    wait_idle();

    // region cut short by an early res_first
    queue_full_order();
    queue_full_order();
    queue_region(WORK, 31, 31, 0, 41);
    queue_region(WORK, 32, 32);
    check_status(6'b000001);
    clear_status();
    check_status(6'b000000);

    // beats after beat 95
    queue_full_order();
    queue_region(WORK, 33, 33);
    queue_stray(3);
    queue_full_order();
    queue_region(WORK, 34, 34);
    check_status(6'b000010);
    clear_status();

    // res_first with no free half: both halves wait for their orders
    queue_region(WORK, 35, 35);
    queue_region(WORK, 36, 36);
    wait_stream_sent();
    wait_cycles(30);
    if (credit_before !== 1'b0) fail("res_credit high while both halves wait for their orders");
    queue_region(WORK, 37, 37, 0, REGION_BEATS, 1'b0);
    wait_stream_sent();
    queue_full_order();
    queue_full_order();
    queue_full_order();
    queue_full_order();
    queue_region(WORK, 38, 38);
    check_status(6'b000100);
    clear_status();

    // res_first in the cycle after a res_first while the other half is held
    queue_region(WORK, 39, 39);
    wait_stream_sent();
    wait_cycles(30);
    queue_region(WORK, 40, 40, 0, 1);
    queue_region(WORK, 41, 41, 0, REGION_BEATS, 1'b0);
    wait_stream_sent();
    queue_full_order();
    queue_full_order();
    queue_full_order();
    queue_full_order();
    queue_region(WORK, 42, 42);
    check_status(6'b000101);
    clear_status();

    // 257 requests, the last one carrying the last flag, then 258
    for (int k = 0; k < 257; k++) queue_entry_request(k % 48, 4'hF, k == 256);
    queue_region(WORK, 43, 43);
    queue_full_order();
    queue_region(WORK, 44, 44);
    wait_idle();
    for (int k = 0; k < 258; k++) queue_entry_request((k * 7) % 48, k % 2 == 0 ? 4'hF : 4'h5, k == 257);
    queue_region(WORK, 45, 45);
    queue_full_order();
    queue_region(WORK, 46, 46);
    check_status(6'b001000);
    clear_status();

    // missing pairs in their places
    queue_entry_request(0, 4'hF, 1'b0);
    queue_request(3, 2, 4'hF, 1'b0);
    queue_request(1, 9, 4'hF, 1'b0);
    queue_request(2, 8, 4'h3, 1'b0);
    queue_request(1, 7, 4'hF, 1'b0);
    queue_request(3, 0, 4'hF, 1'b0);
    queue_request(2, 7, 4'hF, 1'b1);
    queue_region(WORK, 47, 47);
    queue_full_order();
    queue_region(WORK, 48, 48);
    check_status(6'b010000);
    clear_status();

    // a request naming a disabled lane
    commit_settings(make_settings(171, 85, 171, 85, 4'b0111, 8'hFF), 1'b0);
    queue_full_order();
    queue_region(WORK, 49, 49);
    check_status(6'b100000);
    commit_settings(settings, 1'b1);
    queue_full_order();
    queue_region(WORK, 50, 50);
    check_status(6'b000000);

    // Both lists are closed at 256 in a row, each followed by surplus requests. Short orders then read the
    // first entries of both lists again, and an order of exactly 256 ends with its own last flag.
    gm_ready_percent = 70;
    for (int order = 0; order < 2; order++) begin
      queue_random_order(256, 1'b0);
      queue_random_order(3, 1'b1);
    end
    for (int region = 0; region < 2; region++) queue_region(WORK, 51 + region, 51 + region);
    queue_random_order(4, 1'b1);
    queue_random_order(7, 1'b1);
    queue_random_order(256, 1'b1);
    queue_random_order(256, 1'b0);
    queue_random_order(1, 1'b1);
    queue_full_order();
    for (int region = 0; region < 5; region++) queue_region(WORK, 53 + region, 53 + region);
    wait_idle();
    gm_ready_percent = 100;
    check_status(6'b001000);
    clear_status();
    check_status(6'b000000);
  endtask

  localparam int THRESHOLD_FRACTIONS [4] = '{0, 85, 171, 511};

  localparam int THRESHOLD_PLANS [10][6] = '{
      '{0, 51, 63, 5, 4, 3},
      '{51, 63, 0, 5, 4, 2},
      '{63, 0, 51, 4, 3, 4},
      '{30, 46, 45, 3, 2, 4},
      '{45, 22, 38, 5, 4, 3},
      '{17, 40, 27, 2, 4, 2},
      '{38, 59, 8, 4, 2, 3},
      '{59, 5, 33, 3, 3, 4},
      '{27, 63, 12, 5, 4, 2},
      '{8, 33, 63, 4, 3, 3}};

  task automatic run_threshold();
    commit_settings(make_settings(THRESHOLD_FRACTIONS[0], THRESHOLD_FRACTIONS[1], THRESHOLD_FRACTIONS[2], THRESHOLD_FRACTIONS[3], 4'hF, 8'hFF), 1'b0);
    target_count = 0;
    for (int size_slot = 0; size_slot < 4; size_slot++)
      for (int kind = 0; kind < 2; kind++) begin
        edge_pass_gap[size_slot][kind] = 1 << 30;
        edge_fail_gap[size_slot][kind] = 1 << 30;
      end

    // TUs at the pass/fail edge of every size, QP and offset
    for (int region = 0; region < 10; region++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int component = 0; component < 3; component++)
          plan_component(lane, component, THRESHOLD_PLANS[region][3 + component], region + lane + component, THRESHOLD_PLANS[region][component],
                         THRESHOLD_FRACTIONS[lane]);
      end
      build_targets();
      queue_full_order();
      queue_region(PLANNED, 0, 0);
      wait_stream_sent();
    end

    // bounds just past the narrowed width, and the largest residuals
    for (int whole = 0; whole < 2; whole++) begin
      for (int lane = 0; lane < LANES; lane++) plan_wrap(lane, whole == 1 ? 62 - lane : 63 - 4 * lane, whole == 1);
      build_targets();
      queue_full_order();
      queue_region(PLANNED, 0, 0);
      wait_stream_sent();
    end
    for (int variant = 0; variant < 2; variant++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int beat = 0; beat < REGION_BEATS; beat++) begin
          planned_blocks[lane][beat] = extreme_block(beat + 3 * lane + variant * 8);
          planned_qp[beat] = variant == 0 ? (beat < 64 ? 0 : 63) : (beat < 64 ? 63 : 51);
        end
      queue_full_order();
      queue_region(PLANNED, 0, 0);
      wait_stream_sent();
    end
    wait_idle();

    for (int size_slot = 0; size_slot < 4; size_slot++)
      for (int kind = 0; kind < 2; kind++) begin
        $display("edge %0dx%0d %s: closest pass %0d below, closest fail %0d above", 4 << size_slot, 4 << size_slot,
                 kind == 1 ? "likely" : "proven", edge_pass_gap[size_slot][kind], edge_fail_gap[size_slot][kind]);
        if (edge_pass_gap[size_slot][kind] != 0 || edge_fail_gap[size_slot][kind] != 0)
          fail($sformatf("bench: the %0dx%0d %s edge was not reached", 4 << size_slot, 4 << size_slot,
                         kind == 1 ? "likely" : "proven"));
      end

    // C01 and C10 on the 4x4 likely edge next to a rounding step, then small residuals at low QPs
    rounding_counts = '{0, 0, 0};
    for (int region = 0; region < 6; region++) begin
      int qps [3];
      for (int component = 0; component < 3; component++)
        qps[component] = region < 4 ? random_range(12, 63) : random_range(0, 20);
      plan_rounding(qps, THRESHOLD_FRACTIONS, region >= 4);
      queue_full_order();
      queue_region(PLANNED, 0, 0);
      wait_stream_sent();
    end
    wait_idle();
    $display("rounding edges: %0d C01 blocks, %0d C10 blocks, %0d small-residual blocks", rounding_counts[0],
             rounding_counts[1], rounding_counts[2]);
    check_status(6'b000000);
  endtask

  // Scan is off, so the block runs normally with the pin resets in place of the synchronized ones.
  task automatic run_test_mode();
    settings_t settings = make_settings(300, 85, 171, 0, 4'hF, 8'hFF);
    logic [19:0] value;
    commit_settings(settings, 1'b0);
    for (int region = 0; region < 3; region++) begin
      queue_full_order();
      queue_region(WORK, random_range(10, 50), random_range(10, 50));
    end

    // core reset in mid-region with an answer held back
    wait_beat(1, 40);
    gm_block_cycles = 30;
    wait_cycles(20);
    core_reset(3);
    queue_full_order();
    queue_region(WORK, 26, 27);
    wait_idle();
    check_access_after_reset(1'b1, 1'b1);

    // a plain core reset between regions
    core_reset(1);
    queue_full_order();
    queue_region(WORK, 40, 42);
    wait_idle();
    check_access_after_reset(1'b1, 1'b1);

    // ring reset: the word in the first ring cycle after the pin rises is taken
    ring_reset_cycles = 2;
    while (!ring_reset_driven) @(negedge ring_clk);
    ring_send(ring_word(OP_READ, 0, ID, 0));
    while (ring_reset_driven) @(negedge ring_clk);
    ring_send(ring_word(OP_WRITE, 0, OFFSET0 + 3, 44), ring_release_edge + 1);
    ring_response(value);
    if (value[8:0] !== 9'd44) fail($sformatf("OFFSET3 write right after the ring reset reads back %0d", value[8:0]));
    if (ring_responses.size() != 0) fail("a word sent during ring reset was answered");
    ring_read(OFFSET0, value);
    if (value[8:0] !== 9'd171) fail($sformatf("OFFSET0 after ring reset reads %0d, expected 171", value[8:0]));

    ring_write(COMMIT, 0);
    wait_commit_idle();
    queue_full_order();
    queue_region(WORK, 33, 35);
    wait_idle();
    check_status(6'b000000);
  endtask

  // Each point closes order 0 at 256 and lets gm_ready fall for six cycles after answer `fall` of it, while the
  // surplus requests and order 1 wait at the link. The surplus answers carry their own tags and lane masks.
  localparam int SURPLUS_PAIRS [3] = '{3, 4, 5};
  localparam int SURPLUS_LANES [3] = '{4'b1100, 4'b0101, 4'b0110};
  localparam int NEXT_LANES = 4'b1011;

  task automatic drain_point(int point, int fall, int surplus);
    logic [15:0] base = 16'h0500 + 16'(16 * point);
    logic [15:0] tags [$];
    int first_tag = 4096 + 512 * point;
    core_reset(2);
    tag_counter = first_tag;
    answers_taken = 0;
    hold_after_answers = fall;
    hold_cycles = 6;
    answer_tally.delete();

    // region 0, then the overflowing order and order 1
    queue_region(WORK, 30, 32);
    wait_stream_sent();
    for (int k = 0; k < 256; k++) begin
      queue_entry_request(k % 32, 4'hF, 1'b0);
      tags.push_back(16'(first_tag + k));
    end
    for (int k = 0; k < surplus; k++) begin
      logic [15:0] tag = base + 16'(9 - (surplus - 1 - k));
      queue_word(request_word(tag, 0, SURPLUS_PAIRS[3 - surplus + k], SURPLUS_LANES[3 - surplus + k], k == surplus - 1));
      tags.push_back(tag);
    end
    queue_word(request_word(base + 16'd10, 0, 1, NEXT_LANES, 1'b1));
    tags.push_back(base + 16'd10);
    wait_orders(2);
    queue_region(WORK, 33, 35);
    wait_idle();
    hold_after_answers = -1;

    // every tag exactly once
    foreach (tags[k]) begin
      int seen = answer_tally.exists(tags[k]) ? answer_tally[tags[k]] : 0;
      if (seen != 1) fail($sformatf("point %0d (gm_ready low after answer %0d): tag %h answered %0d times", point, fall, tags[k], seen));
    end
    if (answers_taken != tags.size())
      fail($sformatf("point %0d: %0d answers for %0d requests", point, answers_taken, tags.size()));
    $display("drain point %0d: gm_ready low after answer %0d, %0d surplus, %0d answers", point, fall, surplus, answers_taken);
    check_status(6'b001000);
  endtask

  task automatic run_drain_order();
    check_drain_room = 1'b1;
    for (int point = 0; point < 9; point++) drain_point(point, 248 + point, 1);
    drain_point(9, 250, 3);
    drain_point(10, 253, 3);
    check_drain_room = 1'b0;
  endtask

  // Regions 0 and 1 stream and hold both halves, then `dropped` regions start without credit. Orders 0 and 1
  // follow, and order 2 belongs to a dropped region. It is answered with zeros up to 127 regions behind the
  // stream, and further back it waits until the core reset.
  task automatic far_point(int dropped, int later);
    logic [19:0] value;
    bit waits = dropped + later >= DROP_WINDOW;
    string outcome;
    core_reset(2);
    queue_region(WORK, 24, 26);
    queue_region(WORK, 36, 38);
    wait_stream_sent();
    for (int k = 0; k < dropped; k++) queue_region(WORK, 30, 30, 0, 1 + k % 2, 1'b0);
    wait_stream_sent();
    queue_full_order();
    queue_full_order();
    wait_idle();

    // regions on the freed halves, then order 2
    for (int k = 0; k < later; k++) queue_region(WORK, 40, 41);
    queue_entry_request(3, 4'hF, 1'b0);
    queue_entry_request(36, 4'b0101, 1'b0);
    queue_entry_request(20, 4'hF, 1'b1);
    outcome = waits ? "waits" : "is answered with zeros";
    $display("far point: %0d dropped regions, %0d later, order 2 is %0d regions behind and %s", dropped, later,
             dropped + later, outcome);
    if (!waits) begin
      check_status(6'b000101);
      return;
    end

    watch_silence(600, 2);
    wait_stream_sent();
    ring_read(STATUS, value);
    if (!status_unknown && value[5:0] !== status_expected)
      fail($sformatf("STATUS bits 5:0 read %b while order 2 waits, expected %b", value[5:0], status_expected));

    // the core reset discards order 2, and the next region is served
    core_reset(3);
    queue_full_order(4'b0111);
    queue_region(WORK, 28, 29);
    wait_idle();
    check_access_after_reset(1'b1, 1'b1);
    check_status(6'b000000);
  endtask

  task automatic run_far_order();
    far_point(256, 2);
    far_point(299, 0);
    far_point(127, 0);
    far_point(128, 0);
  endtask

  // MAIN
  initial begin : main
    logic [19:0] value;
    failures = 0;
    cycle = 0;
    ring_cycle = 0;
    started = 1'b0;
    core_reset_applied = 1'b0;
    ring_reset_applied = 1'b0;
    ring_driven_valid = 1'b0;
    ring_driven_word = '0;
    seen_credit = 1'b0;
    seen_rc_ready = 1'b0;
    seen_gm_valid = 1'b0;
    ring_seen_valid = 1'b0;
    latency_checks = 0;
    gapped_checks = 0;
    random_state = 32'h2545_F491;
    tag_counter = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    gm_ready = 1'b1;
    drive_idle_inputs();
    core_reset_cycles = 0;
    reset_with_next_first = 1'b0;
    core_reset_driven = 1'b0;
    core_release_edge = 0;
    core_reset_edge = 0;
    gm_ready_percent = 100;
    gm_block_cycles = 0;
    gm_ready_low_last = 0;
    last_first_cycle = -10;
    credit_fault = 1'b0;
    ready_fault = 1'b0;
    rc_holding = 1'b0;
    credit_before = 1'b0;
    held_valid = 1'b0;
    held_accepted = 1'b0;
    head_first_cycle = 0;
    previous_accept_cycle = 0;
    drain_end_cycle = -100;
    check_drain_room = 1'b0;
    answers_taken = 0;
    hold_after_answers = -1;
    hold_cycles = 0;
    staging = reset_settings();
    held_bank = reset_settings();
    overrun = 1'b0;
    busy_state = 0;
    busy_sure_until = 0;
    window_open = 1'b0;
    window_ambiguous = 1'b0;
    window_clears_status = 1'b0;
    window_opened_in_reset = 1'b0;
    window_end_cycle = 0;
    status_unknown = 1'b0;
    measure_throughput = 1'b0;
    accepted_beats = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    for (int size_slot = 0; size_slot < 4; size_slot++) begin
      latency_count[size_slot] = 0;
      latency_min[size_slot] = 1 << 30;
      latency_max[size_slot] = -1;
    end
    for (int lane = 0; lane < LANES; lane++) work_amplitude[lane] = 0;
    ring_reset_cycles = 0;
    ring_reset_driven = 1'b0;
    ring_release_edge = 0;
    expect_ring_valid = 1'b0;
    expect_response = 1'b0;
    expect_busy_probe = 1'b0;
    predictor_core_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = test_name == "test_mode";
    wait (clocks_ready);
    start_run();
    ring_read(ID, value);
    if (value[3:0] !== 4'(LANES)) fail($sformatf("ID reports %0d lanes, the bench drives %0d", value[3:0], LANES));

    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "commit": run_commit();
      "stalls": run_stalls();
      "orders": run_orders();
      "errors": run_errors();
      "threshold": run_threshold();
      "test_mode": run_test_mode();
      "drain_order": run_drain_order();
      "far_order": run_far_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_commit_idle();
    if (answer_queue.size() != 0) fail($sformatf("%0d answers never arrived", answer_queue.size()));
    $display("run %s: %0d core cycles, %0d regions after the last reset, %0d answers timed at t+%0d (%0d after gaps), %0d failures",
             test_name, cycle, region_next, latency_checks, ANSWER_DELAY, gapped_checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d failures", test_name, failures);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module azb_reset_xsim_tb;

  localparam int LANES = 4;
  localparam int BEATS = 96;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 600;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic                 rst_n;
  logic                 res_valid;
  logic                 res_first;
  logic [5:0]           res_qp;
  logic [176*LANES-1:0] res_data;
  wire                  res_credit;
  logic                 rc_valid;
  logic [31:0]          rc_data;
  wire                  rc_ready;
  wire                  gm_valid;
  logic                 gm_ready;
  wire  [15:0]          gm_tag;
  wire  [LANES-1:0]     gm_lanes;
  wire                  gm_forced;
  wire  [64*LANES-1:0]  gm_data;
  logic                 ring_rst_n;
  logic                 ring_in_valid;
  logic [31:0]          ring_in_data;
  wire                  ring_out_valid;
  wire  [31:0]          ring_out_data;
  logic                 scan_en;
  logic                 test_mode;
  logic [16:0]          scan_in;
  wire  [16:0]          scan_out;

  azb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_qp         (res_qp),
    .res_data       (res_data),
    .res_credit     (res_credit),
    .rc_valid       (rc_valid),
    .rc_data        (rc_data),
    .rc_ready       (rc_ready),
    .gm_valid       (gm_valid),
    .gm_ready       (gm_ready),
    .gm_tag         (gm_tag),
    .gm_lanes       (gm_lanes),
    .gm_forced      (gm_forced),
    .gm_data        (gm_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKERS
  // Payload inputs stay X while their valid is low, so that no control output can lean on them.
  // +payload_zero drives them to zero instead, to tell that case apart from a missing reset.
  bit payload_zero;
  bit checking;
  int errors;
  int core_samples;
  int ring_samples;
  int gm_beats;
  int ring_words_out;

  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string what);
    errors++;
    if (errors <= 12)
      $display("reset_xsim: ERROR at %0t ps: %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if (unknown(res_credit)) report($sformatf("res_credit is %b", res_credit));
      if (unknown(rc_ready))   report($sformatf("rc_ready is %b", rc_ready));
      if (unknown(gm_valid))   report($sformatf("gm_valid is %b", gm_valid));
      if (unknown(scan_out))   report($sformatf("scan_out is %b", scan_out));
      if (rst_n === 1'b0 && {res_credit, rc_ready, gm_valid} !== 3'b000)
        report($sformatf("res_credit, rc_ready, gm_valid are %b%b%b in core reset", res_credit, rc_ready, gm_valid));
      if (gm_valid === 1'b1) begin
        if (unknown(gm_tag))    report($sformatf("gm_tag is %h under gm_valid", gm_tag));
        if (unknown(gm_lanes))  report($sformatf("gm_lanes is %b under gm_valid", gm_lanes));
        if (unknown(gm_forced)) report($sformatf("gm_forced is %b under gm_valid", gm_forced));
        if (unknown(gm_data)) report($sformatf("gm_data is %h under gm_valid", gm_data));
        if (gm_ready === 1'b1)
          gm_beats++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if (unknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
        report($sformatf("ring_out_valid is %b in ring reset", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_words_out++;
        if (unknown(ring_out_data)) report($sformatf("ring_out_data is %h under ring_out_valid", ring_out_data));
      end
    end
  end

  // The handshake outputs fall with the reset pin, ahead of any clock edge.
  task automatic check_forced_low;
    #0.02;
    if ({res_credit, rc_ready, gm_valid} !== 3'b000 && rst_n === 1'b0)
      report($sformatf("res_credit, rc_ready, gm_valid are %b%b%b right after rst_n fell", res_credit, rc_ready, gm_valid));
    if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b0)
      report($sformatf("ring_out_valid is %b right after ring_rst_n fell", ring_out_valid));
  endtask

  // STIMULUS
  task automatic idle_payload;
    res_first = payload_zero ? 1'b0 : 1'bx;
    res_qp    = payload_zero ? '0 : 'x;
    res_data  = payload_zero ? '0 : 'x;
  endtask

  function automatic logic handshake(input int which);
    return which == 0 ? res_credit : rc_ready;
  endfunction

  task automatic wait_high(input int which, input int cycles, input string what);
    int count;
    count = 0;
    while (handshake(which) !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > cycles) begin
        report($sformatf("%s did not rise within %0d cycles", what, cycles));
        return;
      end
    end
  endtask

  task automatic send_region(input int qp, input int beats);
    wait_high(0, 20, "res_credit");
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      res_valid = 1'b1;
      res_first = (beat == 0);
      res_qp    = qp;
      for (int sample = 0; sample < 16 * LANES; sample++)
        res_data[sample*11 +: 11] = 11'($signed($urandom_range(0, 40)) - 20);
    end
    @(negedge clk);
    res_valid = 1'b0;
    idle_payload();
  endtask

  task automatic send_request(input int pair, input int component, input bit last, input int tag);
    @(negedge clk);
    rc_valid = 1'b1;
    rc_data  = {16'(tag), 3'b000, last, 5'((1 << LANES) - 1), 2'(component), 5'(pair)};
    @(posedge clk);
    for (int cycle = 0; rc_ready !== 1'b1; cycle++) begin
      if (cycle == TIMEOUT_CYCLES) begin
        report($sformatf("request %h was not taken in %0d cycles", rc_data, TIMEOUT_CYCLES));
        break;
      end
      @(posedge clk);
    end
    @(negedge clk);
    rc_valid = 1'b0;
    rc_data  = payload_zero ? '0 : 'x;
  endtask

  task automatic send_ring(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = payload_zero ? '0 : 'x;
  endtask

  localparam int REQUESTS = 6;

  initial begin
    #(20 * TIMEOUT_CYCLES);
    $display("reset_xsim: FAIL, the bench timed out with %0d errors", errors);
    $fatal(1);
  end

  task automatic traffic;
    int first_beats;
    int first_words;
    first_beats = gm_beats;
    first_words = ring_words_out;
    fork
      send_region(30, BEATS);
      begin
        repeat (20) @(posedge clk);
        send_request(0, 0, 1'b0, 16'h1000);
        send_request(1, 0, 1'b0, 16'h1001);
        send_request(31, 0, 1'b0, 16'h101f);
        send_request(0, 1, 1'b0, 16'h1100);
        send_request(7, 2, 1'b0, 16'h1207);
        send_request(3, 3, 1'b1, 16'h1303);
      end
      begin
        repeat (4) @(posedge ring_clk);
        send_ring({2'd2, 6'd0, 4'd9, 20'd0});
        send_ring({2'd1, 6'd0, 4'd0, 20'd85});
        send_ring({2'd2, 6'd3, 4'd8, 20'd0});
        send_ring({2'd3, 6'd0, 4'd5, 20'hf});
      end
    join
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && gm_beats - first_beats < REQUESTS; cycle++)
      @(posedge clk);
    repeat (4) @(posedge ring_clk);
    if (gm_beats - first_beats < REQUESTS)
      report($sformatf("%0d of %0d answers left the gate-mask stream", gm_beats - first_beats, REQUESTS));
    if (ring_words_out - first_words < 4)
      report($sformatf("%0d of 4 ring words left the node", ring_words_out - first_words));
  endtask

  initial begin
    payload_zero = $test$plusargs("payload_zero");
    checking = 1'b0;
    errors = 0;
    core_samples = 0;
    ring_samples = 0;
    gm_beats = 0;
    ring_words_out = 0;

    // every input unknown
    {rst_n, ring_rst_n, res_valid, res_first, res_qp, res_data} = 'x;
    {rc_valid, rc_data, gm_ready, ring_in_valid, ring_in_data} = 'x;
    {scan_en, test_mode, scan_in} = 'x;
    #3.1;

    // both resets, control inputs defined
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    res_valid     = 1'b0;
    rc_valid      = 1'b0;
    gm_ready      = 1'b1;
    ring_in_valid = 1'b0;
    idle_payload();
    rc_data       = payload_zero ? '0 : 'x;
    ring_in_data  = payload_zero ? '0 : 'x;
    checking = 1'b1;
    check_forced_low();
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (3) @(posedge ring_clk);

    // release, ring first
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_high(1, 8, "rc_ready after both resets");
    traffic();

    // core reset alone, in the middle of a region
    fork
      send_region(31, 40);
      begin
        send_ring({2'd2, 6'd0, 4'd6, 20'd0});
        send_ring({2'd2, 6'd1, 4'd6, 20'd0});
      end
    join
    #0.1;
    rst_n = 1'b0;
    check_forced_low();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_high(1, 8, "rc_ready after the core reset");
    wait_high(0, 8, "res_credit after the core reset");

    // ring reset alone, with a word dropped in it
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 1'b0;
    check_forced_low();
    send_ring({2'd2, 6'd0, 4'd9, 20'd0});
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    traffic();
    repeat (8) @(posedge clk);

    $display("reset_xsim: %0d core and %0d ring samples, %0d answers, %0d ring words, %s payload",
             core_samples, ring_samples, gm_beats, ring_words_out, payload_zero ? "zero" : "unknown");
    if (errors != 0) begin
      $display("reset_xsim: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("reset_xsim: PASS");
    $finish;
  end

endmodule

// Acknowledge at the reset edge

`timescale 1ns/1ps

module ack_reset_edge_tb;

  localparam real SAMPLE_LEAD_NS = 0.020;
  localparam real READY_LEAD_NS = 0.004;
  localparam real DROP_MARGIN_NS = 0.010;
  localparam real PROBE_NS = 0.001;
  localparam int RESET_EDGES = 10;
  localparam int FIRST_QUIET_EDGE = 3;
  localparam int FRAME_CYCLES = 32;
  localparam int ENABLE_WAIT = 25;
  localparam int PHASE_LOOKBACK = 9;
  localparam int CFG_LIMIT = 16;
  localparam int GAIN_ACK_LIMIT = 64;
  localparam int HOLD_CYCLES = 3;
  localparam int BEHIND_CYCLES = 16;
  localparam int FINAL_IDLE = 48;
  localparam int WATCHDOG_CYCLES = 8000;
  localparam int LOG_EDGES = 256;
  localparam int KINDS = 4;
  localparam int DROPS = 3;

  typedef enum int {ACK_NONE, ACK_MAY, ACK_MUST} ack_rule_t;
  typedef enum int {KIND_ENABLE, KIND_GAIN, KIND_ENABLE_GAIN, KIND_GAIN_ENABLE} kind_t;
  typedef enum int {DROP_AFTER, DROP_MIDDLE, DROP_BEFORE} drop_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [9:0]  band_i [4];
  logic [9:0]  band_q [4];
  logic        band_valid [4];
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  wire         cfg_ready;
  wire  [31:0] ack_data;
  wire         ack_valid;
  logic        ack_ready = 1'b0;
  wire  [47:0] wb_data;
  wire         wb_valid;
  wire  [7:0]  scan_out;

  fbr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .band0_i     (band_i[0]),
    .band0_q     (band_q[0]),
    .band0_valid (band_valid[0]),
    .band1_i     (band_i[1]),
    .band1_q     (band_q[1]),
    .band1_valid (band_valid[1]),
    .band2_i     (band_i[2]),
    .band2_q     (band_q[2]),
    .band2_valid (band_valid[2]),
    .band3_i     (band_i[3]),
    .band3_q     (band_q[3]),
    .band3_valid (band_valid[3]),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .ack_data    (ack_data),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .wb_data     (wb_data),
    .wb_valid    (wb_valid),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  real period_ns = 0.888;
  bit  failed = 1'b0;

  // monitor state
  int          edges = 0;
  int          release_edge = 0;
  bit          quiet = 1'b0;
  int          quiet_from = 0;
  ack_rule_t   ack_rule = ACK_NONE;
  logic [31:0] ack_expect = '0;
  bit          ack_taken = 1'b0;
  bit          cfg_taken = 1'b0;
  int          ack_first_edge = 0;
  logic        valid_log [4][LOG_EDGES];

  // results
  int episode_count = 0;
  int taken_at_reset = 0;
  int left_at_reset = 0;
  int behind_at_reset = 0;
  int acks_checked = 0;
  int quiet_checks = 0;
  int phase_ones = 0;
  int phase_zeros = 0;
  int gain_latency_max = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    @(negedge clk);
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: no result within %0d cycles, at edge %0d", WATCHDOG_CYCLES, edges));
  end

  // edge count and band valid log
  always @(posedge clk) begin
    edges <= edges + 1;
    for (int b = 0; b < 4; b++) begin
      valid_log[b][(edges + 1) % LOG_EDGES] <= band_valid[b];
    end
  end

  // band converters, valid in alternate cycles
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      band_valid[b] <= ~band_valid[b];
      if (!band_valid[b]) begin
        band_i[b] <= band_i[b] + 10'd3 + 10'(b);
        band_q[b] <= band_q[b] - 10'd5;
      end
    end
  end

  function automatic logic [31:0] enable_header(input logic [7:0] tag, input int band, input int delay);
    return {4'd5, 4'd0, tag, band[1:0], 1'b1, delay[3:0], 9'd0};
  endfunction

  function automatic logic [31:0] gain_header(input logic [7:0] tag, input int band, input int subchannel);
    return {4'd2, 4'd1, tag, band[1:0], 2'd3, subchannel[3:0], 8'd0};
  endfunction

  function automatic logic [31:0] gain_word(input int index);
    int gi;
    int gq;

    gi = 1000 + 37 * index;
    gq = 2000 - 53 * index;
    return {4'd0, gq[13:0], gi[13:0]};
  endfunction

  function automatic logic [31:0] ack_word(input logic [3:0] kind, input logic [7:0] tag, input logic phase);
    return {kind, 4'd0, tag, 15'd0, phase};
  endfunction

  // first boundary at or after an edge
  function automatic int boundary_after(input int earliest);
    int j;

    j = 1;
    while (release_edge + 3 + FRAME_CYCLES * j < earliest) begin
      j++;
    end
    return release_edge + 3 + FRAME_CYCLES * j;
  endfunction

  // Check the outputs seen after the current edge, just ahead of the next.
  task automatic check_sample();
    int n;

    n = edges;
    cfg_taken = 1'b0;
    ack_taken = 1'b0;
    if (quiet && n < quiet_from) begin
      return;
    end
    cfg_taken = cfg_valid && cfg_ready === 1'b1;

    if (quiet) begin
      if (cfg_ready !== 1'b0 || ack_valid !== 1'b0 || wb_valid !== 1'b0) begin
        fail($sformatf("after edge %0d: in reset, expected cfg_ready 0 ack_valid 0 wb_valid 0, seen %b %b %b",
                       n, cfg_ready, ack_valid, wb_valid));
        return;
      end
      quiet_checks++;
    end

    if (ack_valid === 1'b1) begin
      if (ack_rule == ACK_NONE) begin
        fail($sformatf("after edge %0d: acknowledge %08h present where none is due", n, ack_data));
        return;
      end
      if (ack_data !== ack_expect) begin
        fail($sformatf("after edge %0d: acknowledge expected %08h, seen %08h", n, ack_expect, ack_data));
        return;
      end
      if (ack_rule == ACK_MAY) begin
        ack_first_edge = n;
        acks_checked++;
      end
      ack_taken = ack_ready;
      if (ack_ready) begin
        ack_rule = ACK_NONE;
      end else begin
        ack_rule = ACK_MUST;
      end
    end else if (ack_valid !== 1'b0) begin
      fail($sformatf("after edge %0d: ack_valid is %b", n, ack_valid));
    end else if (ack_rule == ACK_MUST) begin
      fail($sformatf("after edge %0d: ack_valid low, acknowledge %08h should be present", n, ack_expect));
    end
  endtask

  // sample, stop at the rising edge
  task automatic sample_to_edge();
    #(period_ns / 2.0 - SAMPLE_LEAD_NS);
    check_sample();
    @(posedge clk);
  endtask

  // sample, stop at the falling edge
  task automatic tick();
    sample_to_edge();
    @(negedge clk);
  endtask

  task automatic wait_edge(input int target);
    while (edges < target && !failed) begin
      tick();
    end
  endtask

  // present a word until taken
  task automatic send_word(input logic [31:0] word, output int taken_edge);
    bit done;

    done = 1'b0;
    taken_edge = -1;
    cfg_data = word;
    cfg_valid = 1'b1;
    for (int k = 0; k < CFG_LIMIT && !done; k++) begin
      tick();
      if (cfg_taken) begin
        done = 1'b1;
        taken_edge = edges;
      end
    end
    cfg_valid = 1'b0;
    cfg_data = '0;
    if (!done) begin
      fail($sformatf("cfg word %08h not taken within %0d cycles, at edge %0d", word, CFG_LIMIT, edges));
    end
  endtask

  // send a gain write to profile 3
  task automatic send_gain(input logic [7:0] tag, input int band, input int index, input bit first,
                           output int decoder_edge);
    int header_edge;
    int data_edge;

    send_word(gain_header(tag, band, index % 16), header_edge);
    if (first && header_edge != release_edge + 3) begin
      fail($sformatf("first word after the reset taken at edge %0d, expected r+3 = %0d", header_edge, release_edge + 3));
    end
    send_word(gain_word(index), data_edge);
    decoder_edge = data_edge + 1;
  endtask

  // wait for a gain acknowledge
  // The interface gives no exact edge for a write's acknowledge, so it may rise at
  // any edge after the decoder takes the packet, within GAIN_ACK_LIMIT.
  task automatic expect_gain_ack(input logic [7:0] tag, input int decoder_edge);
    bit done;
    int latency;

    ack_expect = ack_word(4'd2, tag, 1'b0);
    wait_edge(decoder_edge);
    ack_rule = ACK_MAY;
    done = 1'b0;
    for (int k = 0; k < GAIN_ACK_LIMIT && !done && !failed; k++) begin
      tick();
      done = ack_rule != ACK_MAY;
    end
    if (!done) begin
      fail($sformatf("no acknowledge %08h within %0d cycles of edge %0d", ack_expect, GAIN_ACK_LIMIT, decoder_edge));
      return;
    end
    latency = ack_first_edge - decoder_edge;
    if (latency > gain_latency_max) begin
      gain_latency_max = latency;
    end
  endtask

  // send a band enable
  task automatic send_enable(input logic [7:0] tag, input int band, input int delay, output int boundary);
    int port_edge;

    send_word(enable_header(tag, band, delay), port_edge);
    boundary = boundary_after(port_edge + 1 + ENABLE_WAIT);
  endtask

  // expected band-enable acknowledge
  // Bit 0 is band_valid of edge E-9 XOR bit 0 of the delay, because no band is
  // enabled when it is loaded.
  function automatic logic [31:0] enable_ack(input logic [7:0] tag, input int band, input int delay, input int boundary);
    logic phase;

    phase = valid_log[band][(boundary - PHASE_LOOKBACK) % LOG_EDGES] ^ delay[0];
    return ack_word(4'd5, tag, phase);
  endfunction

  // check a band-enable acknowledge
  task automatic expect_enable_ack(input logic [7:0] tag, input int band, input int delay, input int boundary);
    wait_edge(boundary);
    ack_expect = enable_ack(tag, band, delay, boundary);
    ack_rule = ACK_MUST;
    if (ack_expect[0]) begin
      phase_ones++;
    end else begin
      phase_zeros++;
    end
    acks_checked++;
    tick();
  endtask

  // check the waiting head
  task automatic check_head(input logic [31:0] head, input bit ready, input int reset_edge, input string moment);
    if (ack_valid !== 1'b1 || ack_data !== head || ack_ready !== ready) begin
      fail($sformatf("%s, before edge %0d: expected ack_valid 1 ack_data %08h ack_ready %b, seen %b %08h %b",
                     moment, reset_edge, head, ready, ack_valid, ack_data, ack_ready));
    end
  endtask

  // reset between two edges
  task automatic reset_at_edge(input int drop, input bit ready, input logic [31:0] head, output int reset_edge);
    real drop_ns;

    case (drop)
      DROP_AFTER: drop_ns = DROP_MARGIN_NS;
      DROP_MIDDLE: drop_ns = period_ns / 2.0;
      default: drop_ns = period_ns - DROP_MARGIN_NS;
    endcase
    reset_edge = edges + 2;

    // reach the edge before the reset edge
    sample_to_edge();
    if (failed) begin
      return;
    end
    if (ack_taken) begin
      fail($sformatf("acknowledge %08h taken at edge %0d with ack_ready low", head, reset_edge - 1));
      return;
    end

    // set ack_ready for the reset edge, then drop rst_n
    // Raise ack_ready only after the edge before, because a handshake there would
    // take the head one edge early.
    #(READY_LEAD_NS);
    ack_ready = ready;
    #(drop_ns - READY_LEAD_NS);
    rst_n = 1'b0;
    #(PROBE_NS);
    check_head(head, ready, reset_edge, "just after rst_n fell");
    if (drop_ns + PROBE_NS < period_ns - 2.0 * PROBE_NS) begin
      #(period_ns - drop_ns - 3.0 * PROBE_NS);
      check_head(head, ready, reset_edge, "just ahead of the edge");
    end
    @(posedge clk);
    if (ready) begin
      taken_at_reset++;
    end else begin
      left_at_reset++;
    end
    @(negedge clk);

    // expect silence from the reset edge on
    ack_rule = ACK_NONE;
    quiet = 1'b1;
    quiet_from = reset_edge;
    wait_edge(reset_edge + RESET_EDGES - 1);
  endtask

  // release mid-cycle, wait for edge r+2
  task automatic release_reset();
    rst_n = 1'b1;
    release_edge = edges + 1;
    wait_edge(release_edge + 2);
    quiet = 1'b0;
  endtask

  // gain write after a reset
  task automatic check_after_reset(input logic [7:0] tag, input int index);
    int decoder_edge;

    ack_ready = 1'b1;
    send_gain(tag, (index + 1) % 4, index, 1'b1, decoder_edge);
    expect_gain_ack(tag, decoder_edge);
    tick();
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_ENABLE: return "band enable";
      KIND_GAIN: return "gain write";
      KIND_ENABLE_GAIN: return "band enable, gain write behind";
      default: return "gain write, band enable behind";
    endcase
  endfunction

  function automatic string drop_name(input int drop);
    case (drop)
      DROP_AFTER: return "just after the edge before";
      DROP_MIDDLE: return "mid-cycle";
      default: return "just ahead of the reset edge";
    endcase
  endfunction

  // one reset episode
  task automatic run_episode(input int index, input int kind, input bit ready, input int drop);
    logic [7:0] check_tag;
    logic [7:0] head_tag;
    logic [7:0] behind_tag;
    logic [31:0] head;
    logic [31:0] behind;
    int band;
    int delay;
    int boundary;
    int decoder_edge;
    int reset_edge;
    string outcome;

    check_tag = 8'(4 * index);
    head_tag = 8'(4 * index + 1);
    behind_tag = 8'(4 * index + 2);
    band = (index / KINDS) % 4;
    delay = (7 * index + 1) % 16;
    behind = '0;

    // check configuration after the last reset
    check_after_reset(check_tag, index);
    if (failed) begin
      return;
    end

    // queue the acknowledges
    ack_ready = 1'b0;
    if (kind == KIND_ENABLE || kind == KIND_ENABLE_GAIN) begin
      send_enable(head_tag, band, delay, boundary);
      expect_enable_ack(head_tag, band, delay, boundary);
    end else begin
      send_gain(head_tag, band, index + 7, 1'b0, decoder_edge);
      expect_gain_ack(head_tag, decoder_edge);
    end
    head = ack_expect;
    if (kind == KIND_ENABLE_GAIN) begin
      send_gain(behind_tag, band, index + 11, 1'b0, decoder_edge);
      wait_edge(decoder_edge + BEHIND_CYCLES);
      behind = ack_word(4'd2, behind_tag, 1'b0);
    end else if (kind == KIND_GAIN_ENABLE) begin
      send_enable(behind_tag, band, delay, boundary);
      wait_edge(boundary);
      behind = enable_ack(behind_tag, band, delay, boundary);
    end
    for (int k = 0; k < HOLD_CYCLES + drop && !failed; k++) begin
      tick();
    end
    if (failed) begin
      return;
    end

    // reset with the head waiting
    reset_at_edge(drop, ready, head, reset_edge);
    if (failed) begin
      return;
    end
    if (ready) begin
      outcome = "taken at the reset edge";
    end else begin
      outcome = "dropped";
    end
    if (behind != '0) begin
      behind_at_reset++;
      outcome = {outcome, $sformatf(", %08h behind it dropped", behind)};
    end
    $display("episode %0d: %s, rst_n low %s, reset edge %0d, ack_ready %b: head %08h %s",
             index, kind_name(kind), drop_name(drop), reset_edge, ready, head, outcome);
    release_reset();
    episode_count++;
  endtask

  // packets after the last reset
  task automatic run_final(input int index);
    logic [7:0] tag;
    int band;
    int delay;
    int boundary;

    tag = 8'(4 * index + 3);
    band = 2;
    delay = 4;
    check_after_reset(8'(4 * index), index);
    send_enable(tag, band, delay, boundary);
    expect_enable_ack(tag, band, delay, boundary);
    if (!failed && !ack_taken) begin
      fail($sformatf("band enable acknowledge %08h not taken with ack_ready high", ack_expect));
    end
    wait_edge(edges + FINAL_IDLE);
  endtask

  // main sequence
  initial begin
    string test_name;
    bit run_taken;
    bit run_held;
    int index;

    for (int b = 0; b < 4; b++) begin
      band_i[b] = 10'(100 * b);
      band_q[b] = 10'(50 * b);
      band_valid[b] = b[0];
    end

    // +test=all (default), taken or held picks ack_ready at the reset edge
    test_name = "all";
    void'($value$plusargs("test=%s", test_name));
    run_taken = test_name == "all" || test_name == "taken";
    run_held = test_name == "all" || test_name == "held";
    if (!run_taken && !run_held) begin
      fail($sformatf("unknown +test=%s, expected all, taken or held", test_name));
    end

    // hold the first reset for 10 edges
    @(negedge clk);
    $display("test %s: clock %0.3f ns, rst_n low for %0d edges per reset", test_name, period_ns, RESET_EDGES);
    quiet = 1'b1;
    quiet_from = FIRST_QUIET_EDGE;
    wait_edge(RESET_EDGES);
    release_reset();

    // sweep the queued content, ack_ready and the drop time
    index = 0;
    for (int drop = 0; drop < DROPS && !failed; drop++) begin
      for (int ready = 1; ready >= 0 && !failed; ready--) begin
        if ((ready == 1 && run_taken) || (ready == 0 && run_held)) begin
          for (int kind = 0; kind < KINDS && !failed; kind++) begin
            run_episode(index, kind, ready[0], drop);
            index++;
          end
        end
      end
    end
    if (!failed) begin
      run_final(index);
    end

    // judge the totals
    if (!failed) begin
      $display("%0d episodes: %0d heads taken at the reset edge, %0d dropped, %0d entries behind a head dropped",
               episode_count, taken_at_reset, left_at_reset, behind_at_reset);
      $display("%0d acknowledges checked (%0d band enables with phase bit 1, %0d with 0), %0d reset samples, gain acknowledge within %0d edges",
               acks_checked, phase_ones, phase_zeros, quiet_checks, gain_latency_max);
      if (episode_count == 0 || (run_taken && taken_at_reset == 0) || (run_held && left_at_reset == 0)) begin
        fail("an episode kind did not run");
      end else if (phase_ones == 0 || phase_zeros == 0) begin
        fail("the band enables did not cover both values of the phase bit");
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

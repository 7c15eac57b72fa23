// Synthesis datapath gate bench

`timescale 1ns/1ps

module synth_gate_tb;

  localparam real SETTLE_NS = 0.020;
  localparam real PROBE_NS = 0.020;
  localparam real PI = 3.14159265358979323846;
  localparam int FRAME_CYCLES = 32;
  localparam int SLOTS = 16;
  localparam int BANDS = 4;
  localparam int POINTS = 64;
  localparam int WORDS = 32;
  localparam int TAPS = 3;
  localparam int SETS = 4;
  localparam int SYNTH_LATENCY = 66;
  localparam int FIRST_RESET = 10;
  localparam int RESET_EDGES = 8;
  localparam int SAMPLE_RANGE = 12000;
  localparam int STREAM_FRAMES = 6;
  localparam int HOLD_FRAMES = 24;
  localparam int RESET_HOLD_FRAMES = 6;
  localparam int TAIL_FRAMES = 4;
  localparam int CFG_LIMIT = 16;
  localparam int DONE_LIMIT = 8;
  localparam int MAX_FRAMES = 512;
  localparam int WATCHDOG_CYCLES = 30000;

  // The top's frame timer gives the first sub_first after reset to the input
  // register at edge E(1) + 71, which is 103 edges after the first edge at which
  // the partition's rst_n is high.
  localparam int FIRST_FRAME = 103;

  // The last word of a valid input frame's third output frame leaves LAST_WORD
  // edges after the input register takes the frame's sub_first.
  localparam int LAST_WORD = (TAPS - 1) * FRAME_CYCLES + SYNTH_LATENCY + WORDS - 1;

  // The top hands a synthesis write over at E(j) + 234 at the earliest, which
  // is 195 edges after the last valid frame's sub_first reaches the input
  // register. A band enabled after a write is taken at H + 4, has its boundary
  // 25 edges later at the earliest and its first valid frame two frames and 71
  // edges after that.
  localparam int WRITE_GAP = 195;
  localparam int ENABLE_GAP = 4 + 25 + 2 * FRAME_CYCLES + 71;

  // The first synthesis write after a reset reaches the partition 5 edges after
  // the first edge at which its rst_n is high, at the earliest.
  localparam int FIRST_WRITE = 5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              sub_first = 1'b0;
  logic [3:0]        sub_valid = '0;
  logic [15:0]       sub_i [BANDS];
  logic [15:0]       sub_q [BANDS];
  logic              cfg_valid = 1'b0;
  wire               cfg_ready;
  logic              cfg_sel = 1'b0;
  logic [6:0]        cfg_addr = '0;
  logic [63:0]       cfg_data = '0;
  wire               cfg_done;
  logic [1:0]        synth_set = '0;
  wire               syn_valid;
  wire  [15:0]       syn_i0;
  wire  [15:0]       syn_q0;
  wire  [15:0]       syn_i1;
  wire  [15:0]       syn_q1;
  wire  [7:0]        scan_out;

  fbr_synth dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .sub_first  (sub_first),
    .sub0_valid (sub_valid[0]),
    .sub0_i     (sub_i[0]),
    .sub0_q     (sub_q[0]),
    .sub1_valid (sub_valid[1]),
    .sub1_i     (sub_i[1]),
    .sub1_q     (sub_q[1]),
    .sub2_valid (sub_valid[2]),
    .sub2_i     (sub_i[2]),
    .sub2_q     (sub_q[2]),
    .sub3_valid (sub_valid[3]),
    .sub3_i     (sub_i[3]),
    .sub3_q     (sub_q[3]),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_done   (cfg_done),
    .synth_set  (synth_set),
    .syn_valid  (syn_valid),
    .syn_i0     (syn_i0),
    .syn_q0     (syn_q0),
    .syn_i1     (syn_i1),
    .syn_q1     (syn_q1)
  );

  real period_ns = 0.888;
  bit  failed = 1'b0;

  // twiddle constants
  longint u64_re [POINTS];
  longint u64_im [POINTS];
  longint u16_re [SLOTS];
  longint u16_im [SLOTS];

  // frame timer and settings for the next frame
  int         edges = 0;
  int         frame_origin = 0;
  int         frames = 0;
  int         epoch_first = 1;
  int         release_edge = 0;
  logic [3:0] next_mask = '0;
  logic [1:0] next_set = '0;

  // what each input frame carried, and its time samples u[n]
  int         frame_edge [MAX_FRAMES];
  logic [3:0] frame_mask [MAX_FRAMES];
  logic [1:0] frame_set [MAX_FRAMES];
  int         u_re [MAX_FRAMES][POINTS];
  int         u_im [MAX_FRAMES][POINTS];
  int         slot_i [BANDS][SLOTS];
  int         slot_q [BANDS][SLOTS];
  int         last_valid = 0;

  // coefficient banks as written, bank 0 even and 1 odd
  int taps [SETS][2][WORDS][TAPS];
  bit written [SETS][2][WORDS];

  // port outputs seen just after the latest edge
  logic seen_ready;
  logic seen_done;

  // monitor state
  bit          watching = 1'b0;
  bit          write_open = 1'b0;
  bit          bus_loaded = 1'b0;
  bit          holding = 1'b0;
  int          hold_from = -1;
  int          hold_to = -1;
  logic [63:0] held;
  int          last_write_edge = -1000000;
  int          low_from = 1;

  // results
  int edge_checks = 0;
  int fall_checks = 0;
  int reset_checks = 0;
  int hold_checks = 0;
  int holds_done = 0;
  int nonzero_holds = 0;
  int words_checked = 0;
  int valid_frames = 0;
  int writes_done = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      failed = 1'b1;
      $fatal(1, "synth_gate_tb stopped at edge %0d", edges);
    end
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

  // rounding and saturation
  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint top;

    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end else if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint nearest(input real value);
    return value < 0.0 ? -longint'($rtoi($floor(0.5 - value))) : longint'($rtoi($floor(value + 0.5)));
  endfunction

  // inverse twiddles U64 and U16, 16384 for 1.0
  initial begin
    for (int e = 0; e < POINTS; e++) begin
      u64_re[e] = nearest(16384.0 * $cos(2.0 * PI * e / 64.0));
      u64_im[e] = nearest(16384.0 * $sin(2.0 * PI * e / 64.0));
    end
    for (int e = 0; e < SLOTS; e++) begin
      u16_re[e] = nearest(16384.0 * $cos(2.0 * PI * e / 16.0));
      u16_im[e] = nearest(16384.0 * $sin(2.0 * PI * e / 16.0));
    end
  end

  // multiply by j to the power of quarters
  task automatic rotate(input longint re, input longint im, input int quarters,
                        output longint out_re, output longint out_im);
    case (quarters % 4)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = -im; out_im = re;  end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endtask

  // exact complex product, then round and saturate each part
  task automatic rotate_by(input longint re, input longint im, input longint w_re, input longint w_im,
                           input int bits, output longint out_re, output longint out_im);
    out_re = saturate(round_shift(re * w_re - im * w_im, 14), bits);
    out_im = saturate(round_shift(re * w_im + im * w_re, 14), bits);
  endtask

  // Work out u[n] of input frame k from its slots, as the specification's
  // combiner, twiddle and inverse transforms do.
  task automatic synthesize_frame(input int k);
    longint y_re [SLOTS][BANDS];
    longint y_im [SLOTS][BANDS];
    longint b_re [BANDS][SLOTS];
    longint b_im [BANDS][SLOTS];
    longint d_re [4][4];
    longint d_im [4][4];
    longint a_re;
    longint a_im;
    longint c_re;
    longint c_im;
    longint s_re;
    longint s_im;
    longint t_re;
    longint t_im;
    int k2;
    int n2;

    // gather bins, zero for a band that is not valid
    for (int s = 0; s < SLOTS; s++) begin
      k2 = (s + 8) % SLOTS;
      for (int b = 0; b < BANDS; b++) begin
        y_re[k2][b] = frame_mask[k][b] ? longint'(slot_i[b][s]) : 0;
        y_im[k2][b] = frame_mask[k][b] ? longint'(slot_q[b][s]) : 0;
      end
    end

    // combine the bands and apply U64
    for (int n1 = 0; n1 < BANDS; n1++) begin
      for (int bin = 0; bin < SLOTS; bin++) begin
        a_re = 0;
        a_im = 0;
        for (int k1 = 0; k1 < BANDS; k1++) begin
          rotate(y_re[bin][k1], y_im[bin][k1], n1 * k1, t_re, t_im);
          a_re += t_re;
          a_im += t_im;
        end
        rotate_by(a_re, a_im, u64_re[n1 * bin], u64_im[n1 * bin], 18, b_re[n1][bin], b_im[n1][bin]);
      end
    end

    // one 16-point inverse transform for each n1
    for (int n1 = 0; n1 < BANDS; n1++) begin
      for (int q2 = 0; q2 < 4; q2++) begin
        for (int r1 = 0; r1 < 4; r1++) begin
          c_re = 0;
          c_im = 0;
          for (int q1 = 0; q1 < 4; q1++) begin
            rotate(b_re[n1][4 * q1 + q2], b_im[n1][4 * q1 + q2], q1 * r1, t_re, t_im);
            c_re += t_re;
            c_im += t_im;
          end
          rotate_by(c_re, c_im, u16_re[q2 * r1], u16_im[q2 * r1], 20, d_re[q2][r1], d_im[q2][r1]);
        end
      end
      for (int r1 = 0; r1 < 4; r1++) begin
        for (int r2 = 0; r2 < 4; r2++) begin
          s_re = 0;
          s_im = 0;
          for (int q2 = 0; q2 < 4; q2++) begin
            rotate(d_re[q2][r1], d_im[q2][r1], q2 * r2, t_re, t_im);
            s_re += t_re;
            s_im += t_im;
          end
          n2 = r1 + 4 * r2;
          u_re[k][n1 + 4 * n2] = int'(saturate(round_shift(s_re, 6), 16));
          u_im[k][n1 + 4 * n2] = int'(saturate(round_shift(s_im, 6), 16));
        end
      end
    end
  endtask

  function automatic bit frame_any(input int k);
    return k >= epoch_first && k <= frames && frame_mask[k] != '0;
  endfunction

  // An output frame is valid when some band was valid in its input frame or
  // in one of the two before it, all since the last reset.
  function automatic bit output_valid(input int k);
    for (int t = 0; t < TAPS; t++) begin
      if (frame_any(k - t)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expect word w of output frame k, y[k][2w] and y[k][2w+1].
  function automatic logic [63:0] expect_word(input int k, input int w);
    logic [63:0] word;
    longint sum_re;
    longint sum_im;
    int n;
    int g;

    g = int'(frame_set[k]);
    for (int h = 0; h < 2; h++) begin
      n = 2 * w + h;
      sum_re = 0;
      sum_im = 0;
      for (int t = 0; t < TAPS; t++) begin
        if (frame_any(k - t)) begin
          sum_re += longint'(taps[g][h][w][t]) * u_re[k - t][n];
          sum_im += longint'(taps[g][h][w][t]) * u_im[k - t][n];
        end
      end
      word[32 * h +: 16] = 16'(saturate(round_shift(sum_re, 15), 16));
      word[32 * h + 16 +: 16] = 16'(saturate(round_shift(sum_im, 15), 16));
    end
    return word;
  endfunction

  function automatic bit set_known(input int g);
    for (int bank = 0; bank < 2; bank++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (!written[g][bank][w]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Find the valid output frame whose window holds edge n, or -1.
  function automatic int frame_at(input int n);
    for (int k = frames; k >= epoch_first && k > frames - 6; k--) begin
      if (n - frame_edge[k] - SYNTH_LATENCY >= 0 && n - frame_edge[k] - SYNTH_LATENCY < WORDS) begin
        return output_valid(k) ? k : -1;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] outputs_word();
    return {syn_q1, syn_i1, syn_q0, syn_i0};
  endfunction

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("i0 %0d q0 %0d i1 %0d q1 %0d", $signed(word[15:0]), $signed(word[31:16]),
                     $signed(word[47:32]), $signed(word[63:48]));
  endfunction

  // Check the outputs after an edge.
  // The reset rules apply from the first edge that sees rst_n low, and the
  // output, hold and port rules at every other edge.
  task automatic check_edge(input int n, input logic reset_seen);
    int k;
    int w;
    logic [63:0] word;

    seen_ready = cfg_ready;
    seen_done = cfg_done;
    if (!watching && reset_seen !== 1'b0) begin
      return;
    end
    watching = 1'b1;
    edge_checks++;

    // reset
    if (reset_seen === 1'b0) begin
      if (syn_valid !== 1'b0 || cfg_ready !== 1'b0 || cfg_done !== 1'b0) begin
        fail($sformatf("after edge %0d: in reset, expected syn_valid 0 cfg_ready 0 cfg_done 0, seen %b %b %b",
                       n, syn_valid, cfg_ready, cfg_done));
      end
      reset_checks++;
      return;
    end

    // output words
    k = frame_at(n);
    if (syn_valid !== (k >= 0)) begin
      if (k >= 0) begin
        fail($sformatf("after edge %0d: syn_valid %b in word %0d of valid output frame %0d",
                       n, syn_valid, n - frame_edge[k] - SYNTH_LATENCY, k));
      end else begin
        fail($sformatf("after edge %0d: syn_valid %b outside the words of a valid output frame", n, syn_valid));
      end
    end
    if (k >= 0) begin
      if (!set_known(int'(frame_set[k]))) begin
        fail($sformatf("bench error: output frame %0d reads synthesis set %0d, which is not written", k, frame_set[k]));
      end
      w = n - frame_edge[k] - SYNTH_LATENCY;
      word = expect_word(k, w);
      if (outputs_word() !== word) begin
        fail($sformatf("after edge %0d: output frame %0d word %0d expected %s, seen %s",
                       n, k, w, word_text(word), word_text(outputs_word())));
      end
      words_checked++;
      if (w == WORDS - 1) begin
        valid_frames++;
      end
    end

    // held outputs
    if (holding && n == hold_from) begin
      held = outputs_word();
      if (held != '0) begin
        nonzero_holds++;
      end
    end else if (holding && n > hold_from && (n <= hold_to || hold_to < 0)) begin
      if (outputs_word() !== held) begin
        fail($sformatf("after edge %0d: outputs held since edge %0d changed from %s to %s",
                       n, hold_from, word_text(held), word_text(outputs_word())));
      end
      hold_checks++;
      if (n == hold_to) begin
        holds_done++;
      end
    end

    // configuration port at rest
    if (!write_open && (cfg_ready !== 1'b1 || cfg_done !== 1'b0)) begin
      fail($sformatf("after edge %0d: no write open, expected cfg_ready 1 cfg_done 0, seen %b %b", n, cfg_ready, cfg_done));
    end
  endtask

  // count edges and check the outputs after each
  always @(posedge clk) begin : edge_monitor
    logic reset_seen;

    edges++;
    reset_seen = rst_n;
    if (reset_seen === 1'b1) begin
      low_from = edges + 1;
    end
    #(SETTLE_NS);
    check_edge(edges, reset_seen);
  end

  function automatic string outputs_text(input logic [74:0] value);
    return $sformatf("syn_valid %b syn_i0 %h syn_q0 %h syn_i1 %h syn_q1 %h cfg_ready %b cfg_done %b scan_out %h",
                     value[74], value[73:58], value[57:42], value[41:26], value[25:10], value[9], value[8], value[7:0]);
  endfunction

  function automatic logic [74:0] all_outputs();
    return {syn_valid, syn_i0, syn_q0, syn_i1, syn_q1, cfg_ready, cfg_done, scan_out};
  endfunction

  // Compare every output just after a rising edge, around the falling edge and
  // just ahead of the next rising edge, so that a register clocked on the falling
  // edge shows even where its value is not marked valid.
  always @(posedge clk) begin : fall_monitor
    logic [74:0] after_rise;
    logic [74:0] before_fall;
    logic [74:0] after_fall;
    logic [74:0] before_rise;
    int n;

    #(SETTLE_NS);
    n = edges;
    after_rise = all_outputs();
    #(period_ns / 2.0 - SETTLE_NS - PROBE_NS);
    before_fall = all_outputs();
    #(2.0 * PROBE_NS);
    after_fall = all_outputs();
    #(period_ns / 2.0 - 2.0 * PROBE_NS);
    before_rise = all_outputs();
    if (watching) begin
      if (before_fall !== after_rise) begin
        fail($sformatf("after edge %0d: outputs changed before the falling edge, from %s to %s",
                       n, outputs_text(after_rise), outputs_text(before_fall)));
      end else if (after_fall !== before_fall) begin
        fail($sformatf("after edge %0d: outputs changed at the falling edge, from %s to %s",
                       n, outputs_text(before_fall), outputs_text(after_fall)));
      end else if (before_rise !== after_fall) begin
        fail($sformatf("after edge %0d: outputs changed after the falling edge, from %s to %s",
                       n, outputs_text(after_fall), outputs_text(before_rise)));
      end
      fall_checks++;
    end
  end

  // draw the subchannels of frame k for every band, random in every slot
  task automatic draw_frame(input int k);
    for (int b = 0; b < BANDS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_i[b][s] = int'($urandom_range(2 * SAMPLE_RANGE)) - SAMPLE_RANGE;
        slot_q[b][s] = int'($urandom_range(2 * SAMPLE_RANGE)) - SAMPLE_RANGE;
      end
    end
    synthesize_frame(k);
  endtask

  // Drive the partition's inputs for edge e, as the top's band-to-synthesis
  // register and frame timer do: sub_first and the synthesis set every 32 edges,
  // each band's valid in the 16 slot cycles of its valid frames, and random words
  // in every other cycle and on the write bus while no write is loaded.
  task automatic drive_inputs(input int e);
    int position;
    int slot;
    int k;

    sub_first = 1'b0;
    if (!bus_loaded) begin
      cfg_sel = 1'($urandom);
      cfg_addr = 7'($urandom);
      cfg_data = {$urandom, $urandom};
    end
    for (int b = 0; b < BANDS; b++) begin
      sub_valid[b] = 1'b0;
      sub_i[b] = 16'($urandom);
      sub_q[b] = 16'($urandom);
    end
    if (rst_n === 1'b0) begin
      synth_set = '0;
      return;
    end
    position = e - frame_origin;
    if (position >= 0 && position % FRAME_CYCLES == 0) begin
      frames++;
      k = frames;
      if (k >= MAX_FRAMES) begin
        fail("too many frames for the bench's tables");
        return;
      end
      frame_edge[k] = e;
      frame_mask[k] = next_mask;
      frame_set[k] = next_set;
      draw_frame(k);
      if (next_mask != '0) begin
        last_valid = k;
      end
      sub_first = 1'b1;
      synth_set = next_set;
    end
    if (position >= 0 && position % 2 == 0 && frames >= epoch_first) begin
      slot = (position % FRAME_CYCLES) / 2;
      for (int b = 0; b < BANDS; b++) begin
        if (frame_mask[frames][b]) begin
          sub_valid[b] = 1'b1;
          sub_i[b] = 16'(slot_i[b][slot]);
          sub_q[b] = 16'(slot_q[b][slot]);
        end
      end
    end
  endtask

  // Drive the inputs for the next edge after every falling edge.
  // The driver runs as a process of its own, so that the frame arithmetic is
  // built once and not into every task that waits for an edge.
  always @(negedge clk) begin : driver
    drive_inputs(edges + 1);
  end

  // one cycle, stopping after the falling edge
  task automatic tick();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_edge(input int target);
    while (edges < target && !failed) begin
      tick();
    end
  endtask

  // edge at which the input register takes the sub_first of frame k
  function automatic int start_edge(input int k);
    return frame_origin + FRAME_CYCLES * (k - epoch_first);
  endfunction

  // assert rst_n for a number of edges, from and to a falling edge
  task automatic apply_reset(input int length);
    int first_edge;

    rst_n = 1'b0;
    holding = 1'b0;
    next_mask = '0;
    next_set = '0;
    sub_first = 1'b0;
    sub_valid = '0;
    first_edge = low_from;
    epoch_first = frames + 1;
    wait_edge(first_edge + length - 1);
    rst_n = 1'b1;
    release_edge = edges + 1;
    frame_origin = release_edge + FIRST_FRAME;
    $display("reset: rst_n low at edges %0d to %0d, high from edge %0d, first sub_first at edge %0d",
             first_edge, first_edge + length - 1, release_edge, start_edge(epoch_first));
  endtask

  // A write is allowed once the partition has drained, as the top holds it.
  function automatic bit write_allowed();
    if (next_mask != '0) begin
      return 1'b0;
    end
    return last_valid < epoch_first || edges >= frame_edge[last_valid] + WRITE_GAP;
  endfunction

  // Write one coefficient word through the configuration port.
  // The bus is loaded one edge ahead of cfg_valid, held up to the edge that takes
  // the write and changed at once after it, as the decoder is allowed to.
  task automatic cfg_write(input int bank, input int g, input int w, input int tap0, input int tap1, input int tap2);
    int take_edge;
    int done_edge;

    wait_edge(release_edge + FIRST_WRITE - 1);
    if (!write_allowed()) begin
      fail($sformatf("bench error: synthesis write at edge %0d before the partition has drained", edges));
      return;
    end
    bus_loaded = 1'b1;
    cfg_sel = 1'(bank);
    cfg_addr = {2'(g), 5'(w)};
    cfg_data = {16'd0, 16'(tap2), 16'(tap1), 16'(tap0)};
    tick();
    for (int k = 0; k < CFG_LIMIT && seen_ready !== 1'b1; k++) begin
      tick();
    end
    if (seen_ready !== 1'b1) begin
      fail($sformatf("cfg_ready low for %0d cycles before a write, at edge %0d", CFG_LIMIT, edges));
      return;
    end
    write_open = 1'b1;
    cfg_valid = 1'b1;
    tick();
    take_edge = edges;
    cfg_valid = 1'b0;
    bus_loaded = 1'b0;
    cfg_sel = 1'($urandom);
    cfg_addr = 7'($urandom);
    cfg_data = {$urandom, $urandom};
    if (seen_ready !== 1'b0) begin
      fail($sformatf("after edge %0d: cfg_ready still high, so the partition did not take the write at its first edge", take_edge));
      return;
    end
    done_edge = -1;
    for (int k = 0; k < DONE_LIMIT && done_edge < 0 && !failed; k++) begin
      tick();
      if (seen_done === 1'b1) begin
        done_edge = edges;
      end
    end
    if (done_edge < 0) begin
      fail($sformatf("no cfg_done within %0d edges of the write taken at edge %0d", DONE_LIMIT, take_edge));
      return;
    end

    // expect the port free by the edge that takes cfg_done
    tick();
    if (seen_ready !== 1'b1 || seen_done !== 1'b0) begin
      fail($sformatf("after edge %0d: expected cfg_ready 1 cfg_done 0 once cfg_done was taken, seen %b %b", edges, seen_ready, seen_done));
      return;
    end
    write_open = 1'b0;
    taps[g][bank][w][0] = tap0;
    taps[g][bank][w][1] = tap1;
    taps[g][bank][w][2] = tap2;
    written[g][bank][w] = 1'b1;
    last_write_edge = edges;
    writes_done++;
  endtask

  function automatic int random_tap();
    return int'($urandom_range(65535)) - 32768;
  endfunction

  // write random taps into every word of a synthesis set
  task automatic write_set(input int g);
    int first;

    first = writes_done;
    for (int bank = 0; bank < 2 && !failed; bank++) begin
      for (int w = 0; w < WORDS && !failed; w++) begin
        cfg_write(bank, g, w, random_tap(), random_tap(), random_tap());
      end
    end
    $display("wrote synthesis set %0d in %0d writes up to edge %0d", g, writes_done - first, edges);
  endtask

  // write random taps into some words of a set
  task automatic write_words(input int g, input int count);
    int first;
    int bank;
    int w;

    first = writes_done;
    for (int index = 0; index < count && !failed; index++) begin
      bank = index % 2;
      w = (index * 13 + g * 7) % WORDS;
      cfg_write(bank, g, w, random_tap(), random_tap(), random_tap());
    end
    $display("wrote %0d words of synthesis set %0d up to edge %0d", writes_done - first, g, edges);
  endtask

  // Set the band valids and the synthesis set of input frame k.
  task automatic set_frame(input int k, input logic [3:0] mask, input int g);
    while (frames < k - 1 && !failed) begin
      tick();
    end
    if (frames != k - 1) begin
      fail($sformatf("bench error: frame %0d already driven, at edge %0d", k, edges));
      return;
    end
    next_mask = mask;
    next_set = 2'(g);
    if (mask != '0) begin
      $display("frame %0d: bands %b valid from edge %0d, synthesis set %0d", k, mask, start_edge(k), g);
    end else begin
      $display("frame %0d: no band valid from edge %0d, synthesis set %0d", k, start_edge(k), g);
    end
  endtask

  // First frame that the top could make valid from here: two frames after the
  // boundary of a band enable taken after the last write.
  function automatic int next_valid_frame();
    int k;

    k = epoch_first + TAPS - 1;
    while (start_edge(k) < edges + ENABLE_GAP || start_edge(k) < last_write_edge + ENABLE_GAP || k <= frames) begin
      k++;
    end
    return k;
  endfunction

  // Check that the outputs hold after the edge 'from' up to the edge 'to', or with no end for -1.
  // A period with an end is checked to that end before the next one starts.
  task automatic hold_outputs(input int from, input int to);
    if (holding && hold_to >= 0) begin
      wait_edge(hold_to);
    end
    holding = 1'b1;
    hold_from = from;
    hold_to = to;
    if (to < 0) begin
      $display("hold: outputs must keep their values of edge %0d until valid input arrives", from);
    end else begin
      $display("hold: outputs must keep their values of edge %0d up to edge %0d", from, to);
    end
  endtask

  // close a period that has no end
  task automatic end_hold();
    if (holding && hold_to < 0 && edges > hold_from) begin
      holds_done++;
    end
    holding = 1'b0;
  endtask

  // Run to the end of each output frame's window and report it.
  task automatic expect_frames(input int first, input int last);
    logic [63:0] word;

    for (int k = first; k <= last && !failed; k++) begin
      wait_edge(start_edge(k) + SYNTH_LATENCY + WORDS - 1);
      if (failed) begin
        return;
      end
      if (output_valid(k)) begin
        word = expect_word(k, 0);
        $display("output frame %0d: valid after edges %0d to %0d, set %0d, word 0 %s",
                 k, start_edge(k) + SYNTH_LATENCY, start_edge(k) + SYNTH_LATENCY + WORDS - 1,
                 frame_set[k], word_text(word));
      end else begin
        $display("output frame %0d: syn_valid low after edges %0d to %0d",
                 k, start_edge(k) + SYNTH_LATENCY, start_edge(k) + SYNTH_LATENCY + WORDS - 1);
      end
    end
  endtask

  // Make the frames from start valid with the given masks and sets, then stop.
  task automatic stream(input int start, input int count, input logic [3:0] masks [STREAM_FRAMES],
                        input int sets [STREAM_FRAMES], output int stop);
    for (int index = 0; index < count && !failed; index++) begin
      set_frame(start + index, masks[index], sets[index]);
    end
    stop = start + count;
    set_frame(stop, 4'b0000, sets[count - 1]);
  endtask

  // stream, stop, hold with writes, stream again on the new words
  task automatic run_hold();
    logic [3:0] masks [STREAM_FRAMES];
    int sets [STREAM_FRAMES];
    int start;
    int stop;
    int restart;
    int drained;

    $display("test hold: partition drained for %0d frames, with writes to the set in use and to another", HOLD_FRAMES);
    apply_reset(FIRST_RESET);
    hold_outputs(release_edge, -1);
    write_set(0);
    start = next_valid_frame();
    hold_outputs(release_edge, start_edge(start));
    masks = '{4'b1111, 4'b1111, 4'b0111, 4'b1011, 4'b1111, 4'b0001};
    sets = '{0, 0, 0, 0, 0, 0};
    stream(start, STREAM_FRAMES, masks, sets, stop);

    // drain, then hold through writes
    restart = stop + HOLD_FRAMES;
    drained = start_edge(stop - 1) + LAST_WORD;
    hold_outputs(drained, start_edge(restart));
    expect_frames(start, stop + TAPS - 1);
    wait_edge(start_edge(stop - 1) + WRITE_GAP);
    write_set(1);
    write_words(0, 6);
    if (next_valid_frame() > restart) begin
      fail($sformatf("bench error: writes end at edge %0d, too late for frame %0d", edges, restart));
      return;
    end

    // stream on both sets
    masks = '{4'b1111, 4'b1111, 4'b0110, 4'b1001, 4'b1111, 4'b1111};
    sets = '{1, 0, 1, 1, 0, 1};
    stream(restart, STREAM_FRAMES, masks, sets, stop);
    hold_outputs(start_edge(stop - 1) + LAST_WORD, -1);
    expect_frames(restart, stop + TAPS - 1);
    wait_edge(start_edge(stop - 1) + LAST_WORD + TAIL_FRAMES * FRAME_CYCLES);
    end_hold();
  endtask

  // one valid frame alone, twice, with writes while drained
  task automatic run_lone();
    int lone;
    int drained;

    $display("test lone: one valid input frame with none before or after it, after writes to a closed gate");
    apply_reset(FIRST_RESET);
    hold_outputs(release_edge, -1);
    write_set(0);
    write_set(1);

    // one band in one frame, its later output frames on another set
    lone = next_valid_frame();
    hold_outputs(release_edge, start_edge(lone));
    set_frame(lone, 4'b0100, 1);
    set_frame(lone + 1, 4'b0000, 0);
    drained = start_edge(lone) + LAST_WORD;
    hold_outputs(drained, -1);
    expect_frames(lone, lone + TAPS - 1);

    // overwrite words of both sets while drained
    wait_edge(start_edge(lone) + WRITE_GAP);
    write_words(1, 8);
    write_words(0, 4);

    // every band in one frame
    lone = next_valid_frame();
    hold_outputs(drained, start_edge(lone));
    set_frame(lone, 4'b1111, 1);
    set_frame(lone + 1, 4'b0000, 1);
    hold_outputs(start_edge(lone) + LAST_WORD, -1);
    expect_frames(lone, lone + TAPS - 1);
    wait_edge(start_edge(lone) + LAST_WORD + TAIL_FRAMES * FRAME_CYCLES);
    end_hold();
  endtask

  // stream, drain, reset of the minimum length while drained, hold, stream again
  task automatic run_reset();
    logic [3:0] masks [STREAM_FRAMES];
    int sets [STREAM_FRAMES];
    int start;
    int stop;
    int reset_edge;

    $display("test reset: rst_n low for %0d edges while the partition is drained, coefficients kept across it", RESET_EDGES);
    apply_reset(FIRST_RESET);
    hold_outputs(release_edge, -1);
    write_set(0);
    start = next_valid_frame();
    hold_outputs(release_edge, start_edge(start));
    masks = '{4'b1111, 4'b1101, 4'b1111, 4'b0000, 4'b0000, 4'b0000};
    sets = '{0, 0, 0, 0, 0, 0};
    stream(start, 3, masks, sets, stop);
    reset_edge = start_edge(stop + RESET_HOLD_FRAMES) + FRAME_CYCLES / 2 + 3;
    hold_outputs(start_edge(stop - 1) + LAST_WORD, reset_edge - 1);
    expect_frames(start, stop + TAPS - 1);
    wait_edge(reset_edge - 1);

    // reset for the minimum length, then stream on the kept words
    apply_reset(RESET_EDGES);
    hold_outputs(release_edge, -1);
    write_words(0, 4);
    start = next_valid_frame();
    hold_outputs(release_edge, start_edge(start));
    masks = '{4'b1111, 4'b0011, 4'b1111, 4'b1100, 4'b0000, 4'b0000};
    stream(start, 4, masks, sets, stop);
    hold_outputs(start_edge(stop - 1) + LAST_WORD, -1);
    expect_frames(start, stop + TAPS - 1);
    wait_edge(start_edge(stop - 1) + LAST_WORD + TAIL_FRAMES * FRAME_CYCLES);
    end_hold();
  endtask

  // main sequence
  initial begin
    string test_name;
    bit run_hold_test;
    bit run_lone_test;
    bit run_reset_test;

    // +test=all (default), hold, lone or reset
    test_name = "all";
    void'($value$plusargs("test=%s", test_name));
    run_hold_test = test_name == "all" || test_name == "hold";
    run_lone_test = test_name == "all" || test_name == "lone";
    run_reset_test = test_name == "all" || test_name == "reset";
    @(negedge clk);
    if (!run_hold_test && !run_lone_test && !run_reset_test) begin
      fail($sformatf("unknown +test=%s, expected all, hold, lone or reset", test_name));
    end
    $display("test %s: clock %0.3f ns", test_name, period_ns);
    if (run_hold_test && !failed) begin
      run_hold();
    end
    if (run_lone_test && !failed) begin
      run_lone();
    end
    if (run_reset_test && !failed) begin
      run_reset();
    end
    tick();

    // check the totals
    if (!failed) begin
      $display("%0d edges checked, %0d cycles stable around the falling edge, %0d reset edges, %0d writes",
               edge_checks, fall_checks, reset_checks, writes_done);
      $display("%0d valid output frames and %0d words checked, %0d held edges over %0d periods, %0d of them on nonzero words",
               valid_frames, words_checked, hold_checks, holds_done, nonzero_holds);
      if (valid_frames == 0 || hold_checks == 0 || nonzero_holds == 0 || writes_done == 0
          || (run_reset_test && reset_checks == 0)) begin
        fail("a check did not run");
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

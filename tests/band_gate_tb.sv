// Band datapath gate bench

`timescale 1ns/1ps

module band_gate_tb;

  localparam real SETTLE_NS = 0.020;
  localparam real PROBE_NS = 0.020;
  localparam int FRAME_CYCLES = 32;
  localparam int BAND_LATENCY = 69;
  localparam int SLOTS = 16;
  localparam int TAPS = 3;
  localparam int FIRST_RESET = 10;
  localparam int RESET_EDGES = 8;
  localparam int DRAIN_EDGES = BAND_LATENCY + 3;
  localparam int HOLD_FRAMES = 20;
  localparam int RESET_HOLD_FRAMES = 6;
  localparam int RESTART_HOLD_FRAMES = 4;
  localparam int CHECKED_FRAMES = 4;
  localparam int CFG_LIMIT = 16;
  localparam int DONE_LIMIT = 8;
  localparam int MAX_FRAMES = 256;
  localparam int WATCHDOG_CYCLES = 12000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        band_en = 1'b0;
  logic [2:0]  coef_set = '0;
  logic [1:0]  gain_profile = '0;
  logic        cfg_valid = 1'b0;
  wire         cfg_ready;
  logic        cfg_sel = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  wire         cfg_done;
  wire         sub_valid;
  wire         sub_first;
  wire  [15:0] sub_i;
  wire  [15:0] sub_q;
  wire  [1:0]  scan_out;

  fbr_band dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .band_en      (band_en),
    .coef_set     (coef_set),
    .gain_profile (gain_profile),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_done     (cfg_done),
    .sub_valid    (sub_valid),
    .sub_first    (sub_first),
    .sub_i        (sub_i),
    .sub_q        (sub_q)
  );

  real period_ns = 0.888;
  bit  failed = 1'b0;

  // frame timer and settings for the next boundary
  int         edges = 0;
  int         frame_origin = 0;
  int         boundaries = 0;
  int         epoch_first = 1;
  bit         zero_samples = 1'b0;
  logic       next_en = 1'b0;
  logic [2:0] next_set = '0;
  logic [1:0] next_profile = '0;

  // what each boundary carried
  int         frame_edge [MAX_FRAMES];
  logic       frame_en [MAX_FRAMES];
  logic [2:0] frame_set [MAX_FRAMES];
  logic [1:0] frame_profile [MAX_FRAMES];
  int         frame_dc_i [MAX_FRAMES];
  int         frame_dc_q [MAX_FRAMES];

  // memory contents written so far
  int taps [8][TAPS];
  bit set_known [8];
  int gain_i [4];
  int gain_q [4];
  bit profile_known [4];

  // port outputs seen just after the latest edge
  logic        seen_ready;
  logic        seen_done;

  // monitor state
  bit          watching = 1'b0;
  bit          write_open = 1'b0;
  bit          holding = 1'b0;
  int          hold_from = -1;
  int          hold_to = -1;
  logic [15:0] held_i;
  logic [15:0] held_q;
  int          quiet_from = -1;

  // results
  int edge_checks = 0;
  int fall_checks = 0;
  int reset_checks = 0;
  int hold_checks = 0;
  int holds_done = 0;
  int quiet_checks = 0;
  int slots_checked = 0;
  int valid_frames = 0;
  int writes_done = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      failed = 1'b1;
      $fatal(1, "band_gate_tb stopped at edge %0d", edges);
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

  // Expect subchannel 0 of a frame whose branches all see one constant sample.
  // Equal branch outputs give bin 0 sixteen times v and every other bin exactly 0.
  task automatic expect_bin0(input int k, output logic [15:0] zi, output logic [15:0] zq);
    longint vi;
    longint vq;
    longint ai;
    longint aq;
    longint bi;
    longint bq;
    longint xi;
    longint xq;
    int c;
    int r;

    c = int'(frame_set[k]);
    r = int'(frame_profile[k]);
    vi = 0;
    vq = 0;
    for (int t = 0; t < TAPS; t++) begin
      vi += longint'(taps[c][t]) * frame_dc_i[k - t];
      vq += longint'(taps[c][t]) * frame_dc_q[k - t];
    end
    vi = saturate(round_shift(vi, 13), 16);
    vq = saturate(round_shift(vq, 13), 16);
    ai = 4 * vi;
    aq = 4 * vq;
    bi = saturate(round_shift(ai * 16384, 14), 18);
    bq = saturate(round_shift(aq * 16384, 14), 18);
    xi = saturate(4 * bi, 16);
    xq = saturate(4 * bq, 16);
    zi = 16'(saturate(round_shift(xi * gain_i[r] - xq * gain_q[r], 12), 16));
    zq = 16'(saturate(round_shift(xi * gain_q[r] + xq * gain_i[r], 12), 16));
  endtask

  // A frame is valid when the band was enabled at its boundary and the two before, all since the last reset.
  function automatic bit frame_is_valid(input int k);
    if (k < epoch_first + TAPS - 1) begin
      return 1'b0;
    end
    for (int t = 0; t < TAPS; t++) begin
      if (!frame_en[k - t]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the valid frame whose output window holds edge n, or -1.
  function automatic int frame_at(input int n);
    for (int k = boundaries; k >= epoch_first && k > boundaries - 6; k--) begin
      if (n - frame_edge[k] - BAND_LATENCY >= 0 && n - frame_edge[k] - BAND_LATENCY < FRAME_CYCLES) begin
        return frame_is_valid(k) ? k : -1;
      end
    end
    return -1;
  endfunction

  // Check the outputs after an edge.
  // The reset rules apply from the first edge that sees rst_n low, and the
  // subchannel, hold and port rules at every other edge.
  task automatic check_edge(input int n, input logic reset_seen);
    int k;
    int offset;
    logic expect_valid;
    logic [15:0] zi;
    logic [15:0] zq;

    seen_ready = cfg_ready;
    seen_done = cfg_done;
    if (!watching && reset_seen !== 1'b0) begin
      return;
    end
    watching = 1'b1;
    edge_checks++;

    // reset
    if (reset_seen === 1'b0) begin
      if (sub_valid !== 1'b0 || cfg_ready !== 1'b0 || cfg_done !== 1'b0) begin
        fail($sformatf("after edge %0d: in reset, expected sub_valid 0 cfg_ready 0 cfg_done 0, seen %b %b %b",
                       n, sub_valid, cfg_ready, cfg_done));
      end
      reset_checks++;
      return;
    end

    // subchannel slots
    k = frame_at(n);
    offset = k < 0 ? 1 : n - frame_edge[k] - BAND_LATENCY;
    expect_valid = k >= 0 && offset % 2 == 0;
    if (sub_valid !== expect_valid) begin
      if (k >= 0) begin
        fail($sformatf("after edge %0d: sub_valid %b, expected %b in cycle %0d of valid frame %0d", n, sub_valid, expect_valid, offset, k));
      end else begin
        fail($sformatf("after edge %0d: sub_valid %b outside the slots of a valid frame", n, sub_valid));
      end
    end
    if (expect_valid) begin
      zi = '0;
      zq = '0;
      if (offset == 0) begin
        expect_bin0(k, zi, zq);
      end
      if (sub_i !== zi || sub_q !== zq) begin
        fail($sformatf("after edge %0d: frame %0d subchannel %0d expected %0d %0d, seen %0d %0d",
                       n, k, offset / 2, $signed(zi), $signed(zq), $signed(sub_i), $signed(sub_q)));
      end
      slots_checked++;
      if (offset == 2 * (SLOTS - 1)) begin
        valid_frames++;
      end
    end

    // held subchannel outputs
    if (holding && n == hold_from) begin
      held_i = sub_i;
      held_q = sub_q;
    end else if (holding && n > hold_from && (n <= hold_to || hold_to < 0)) begin
      if (sub_i !== held_i || sub_q !== held_q) begin
        fail($sformatf("after edge %0d: datapath stopped since edge %0d, sub_i %h sub_q %h changed from %h %h",
                       n, hold_from, sub_i, sub_q, held_i, held_q));
      end
      hold_checks++;
      if (n == hold_to) begin
        holds_done++;
      end
    end

    // subchannel outputs after zero samples
    if (quiet_from >= 0 && n >= quiet_from) begin
      if (sub_i !== 16'd0 || sub_q !== 16'd0) begin
        fail($sformatf("after edge %0d: zero samples only, sub_i %h sub_q %h, expected 0 0 after every edge from %0d",
                       n, sub_i, sub_q, quiet_from));
      end
      quiet_checks++;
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
    #(SETTLE_NS);
    check_edge(edges, reset_seen);
  end

  function automatic string outputs_text(input logic [37:0] value);
    return $sformatf("sub_valid %b sub_first %b sub_i %h sub_q %h cfg_ready %b cfg_done %b scan_out %b",
                     value[37], value[36], value[35:20], value[19:4], value[3], value[2], value[1:0]);
  endfunction

  // Compare every output just after a rising edge, around the falling edge and
  // just ahead of the next rising edge, so that a register clocked on the falling
  // edge shows even where its value is not marked valid.
  always @(posedge clk) begin : fall_monitor
    logic [37:0] after_rise;
    logic [37:0] before_fall;
    logic [37:0] after_fall;
    logic [37:0] before_rise;
    int n;

    #(SETTLE_NS);
    n = edges;
    after_rise = {sub_valid, sub_first, sub_i, sub_q, cfg_ready, cfg_done, scan_out};
    #(period_ns / 2.0 - SETTLE_NS - PROBE_NS);
    before_fall = {sub_valid, sub_first, sub_i, sub_q, cfg_ready, cfg_done, scan_out};
    #(2.0 * PROBE_NS);
    after_fall = {sub_valid, sub_first, sub_i, sub_q, cfg_ready, cfg_done, scan_out};
    #(period_ns / 2.0 - 2.0 * PROBE_NS);
    before_rise = {sub_valid, sub_first, sub_i, sub_q, cfg_ready, cfg_done, scan_out};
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

  // Drive the band ports for edge e, as the top does.
  // Converter samples are constant through a frame that starts with the band
  // enabled, so its bins are known, and random in every other frame. With
  // zero_samples set, every sample is zero.
  task automatic drive_inputs(input int e);
    int position;
    int k;

    position = e - frame_origin;
    smp_first = 1'b0;
    if (rst_n === 1'b0) begin
      smp_valid = 1'b0;
      smp_i = zero_samples ? 10'd0 : 10'($urandom);
      smp_q = zero_samples ? 10'd0 : 10'($urandom);
      return;
    end
    if (position > 0 && position % FRAME_CYCLES == 0) begin
      boundaries++;
      k = boundaries;
      if (k >= MAX_FRAMES) begin
        fail("too many frames for the bench's tables");
        return;
      end
      frame_edge[k] = e;
      frame_en[k] = next_en;
      frame_set[k] = next_set;
      frame_profile[k] = next_profile;
      frame_dc_i[k] = zero_samples ? 0 : (97 * k) % 801 - 400;
      frame_dc_q[k] = zero_samples ? 0 : 350 - (61 * k) % 701;
      band_en = next_en;
      coef_set = next_set;
      gain_profile = next_profile;
      smp_first = 1'b1;
    end
    smp_valid = position % 2 == 0;
    if (boundaries >= epoch_first && band_en) begin
      smp_i = 10'(frame_dc_i[boundaries]);
      smp_q = 10'(frame_dc_q[boundaries]);
    end else begin
      smp_i = zero_samples ? 10'd0 : 10'($urandom);
      smp_q = zero_samples ? 10'd0 : 10'($urandom);
    end
  endtask

  // one cycle, stopping after the falling edge
  task automatic tick();
    @(posedge clk);
    @(negedge clk);
    drive_inputs(edges + 1);
  endtask

  task automatic wait_edge(input int target);
    while (edges < target && !failed) begin
      tick();
    end
  endtask

  // edge of boundary k, counted from the first boundary after the last reset
  function automatic int boundary_edge(input int k);
    return frame_origin + FRAME_CYCLES * (k - epoch_first + 1);
  endfunction

  // assert rst_n for a number of edges, from and to a falling edge
  task automatic apply_reset(input int length, output int release_edge);
    int first_edge;

    rst_n = 1'b0;
    holding = 1'b0;
    next_en = 1'b0;
    band_en = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    first_edge = edges + 1;
    epoch_first = boundaries + 1;
    wait_edge(first_edge + length - 1);
    rst_n = 1'b1;
    release_edge = edges + 1;
    frame_origin = release_edge + 1;
    $display("reset: rst_n low at edges %0d to %0d, high from edge %0d, first boundary at edge %0d",
             first_edge, first_edge + length - 1, release_edge, boundary_edge(epoch_first));
  endtask

  // Write one memory word through the configuration port.
  // The bus is loaded one edge ahead of cfg_valid, held up to the edge that takes
  // the write and changed at once after it, as the decoder is allowed to.
  task automatic cfg_write(input logic sel, input logic [6:0] addr, input logic [63:0] data);
    int take_edge;
    int done_edge;

    cfg_sel = sel;
    cfg_addr = addr;
    cfg_data = data;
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
    cfg_sel = 1'($urandom);
    cfg_addr = 7'($urandom);
    cfg_data = {$urandom, $urandom};
    if (seen_ready !== 1'b0) begin
      fail($sformatf("after edge %0d: cfg_ready still high, so the band did not take the write at its first edge", take_edge));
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
    writes_done++;
  endtask

  // write the taps of one analysis set into all 16 branches
  task automatic write_set(input int c, input int tap0, input int tap1, input int tap2);
    int first;

    first = writes_done;
    taps[c][0] = tap0;
    taps[c][1] = tap1;
    taps[c][2] = tap2;
    for (int p = 0; p < SLOTS && !failed; p++) begin
      cfg_write(1'b0, {3'(c), 4'(p)}, {16'd0, 16'(tap2), 16'(tap1), 16'(tap0)});
    end
    set_known[c] = 1'b1;
    $display("wrote analysis set %0d, taps %0d %0d %0d, in %0d writes up to edge %0d", c, tap0, tap1, tap2, writes_done - first, edges);
  endtask

  // write one gain into all 16 subchannels of a profile
  task automatic write_profile(input int r, input int gi, input int gq);
    int first;

    first = writes_done;
    gain_i[r] = gi;
    gain_q[r] = gq;
    for (int s = 0; s < SLOTS && !failed; s++) begin
      cfg_write(1'b1, {1'b0, 2'(r), 4'(s)}, {36'd0, 14'(gq), 14'(gi)});
    end
    profile_known[r] = 1'b1;
    $display("wrote gain profile %0d, gi %0d gq %0d, in %0d writes up to edge %0d", r, gi, gq, writes_done - first, edges);
  endtask

  // Set band_en, coef_set and gain_profile for boundary k.
  task automatic set_boundary(input int k, input logic enable, input int c, input int r);
    while (boundaries < k - 1 && !failed) begin
      tick();
    end
    if (boundaries != k - 1) begin
      fail($sformatf("bench error: boundary %0d already driven, at edge %0d", k, edges));
      return;
    end
    if (enable && (!set_known[c] || !profile_known[r])) begin
      fail($sformatf("bench error: set %0d or profile %0d not written before the enable", c, r));
      return;
    end
    next_en = enable;
    next_set = 3'(c);
    next_profile = 2'(r);
    if (enable) begin
      $display("enable: band_en high from boundary %0d at edge %0d, set %0d profile %0d, so frames %0d and %0d stay invalid",
               k, boundary_edge(k), c, r, k, k + TAPS - 2);
    end else begin
      $display("disable: band_en low from boundary %0d at edge %0d", k, boundary_edge(k));
    end
  endtask

  // Check that sub_i and sub_q hold after the edge 'from' up to the edge 'to', or with no end for -1.
  task automatic hold_outputs(input int from, input int to);
    holding = 1'b1;
    hold_from = from;
    hold_to = to;
    if (to < 0) begin
      $display("hold: sub_i and sub_q must hold from edge %0d until the band is enabled", from);
    end else begin
      $display("hold: sub_i and sub_q must hold after edges %0d to %0d", from, to);
    end
  endtask

  // Check that sub_i and sub_q are zero after every edge from 'from' on, valid or not.
  task automatic quiet_outputs(input int from);
    quiet_from = from;
    $display("zero: sub_i and sub_q must be 0 after every edge from %0d, valid or not", from);
  endtask

  // Run to the end of each frame's output window and report it.
  task automatic expect_frames(input int first, input int last);
    logic [15:0] zi;
    logic [15:0] zq;

    for (int k = first; k <= last && !failed; k++) begin
      wait_edge(boundary_edge(k) + BAND_LATENCY + FRAME_CYCLES - 1);
      if (failed) begin
        return;
      end
      if (frame_is_valid(k)) begin
        expect_bin0(k, zi, zq);
        $display("frame %0d: valid in its 16 slots after edges %0d to %0d, subchannel 0 %0d %0d",
                 k, boundary_edge(k) + BAND_LATENCY, boundary_edge(k) + BAND_LATENCY + 2 * (SLOTS - 1), $signed(zi), $signed(zq));
      end else begin
        $display("frame %0d: sub_valid low after edges %0d to %0d",
                 k, boundary_edge(k) + BAND_LATENCY, boundary_edge(k) + BAND_LATENCY + FRAME_CYCLES - 1);
      end
    end
  endtask

  // Enable the band, then disable it after its first valid frames.
  task automatic stream_and_stop(input int release_edge, output int start, output int stop);
    start = boundaries + 2;
    set_boundary(start, 1'b1, 0, 0);
    hold_outputs(release_edge, boundary_edge(start));
    stop = start + TAPS - 1 + CHECKED_FRAMES;
    set_boundary(stop, 1'b0, 0, 0);
  endtask

  // stop, hold with writes, enable again
  task automatic run_hold();
    int release_edge;
    int start;
    int stop;
    int restart;

    $display("test hold: band stopped for %0d frames, with writes to a set and a profile not in use", HOLD_FRAMES);
    apply_reset(FIRST_RESET, release_edge);
    hold_outputs(release_edge, -1);
    write_set(0, 8192, 4096, -2048);
    write_profile(0, 4096, 0);
    stream_and_stop(release_edge, start, stop);
    restart = stop + HOLD_FRAMES;
    hold_outputs(boundary_edge(stop) + DRAIN_EDGES, boundary_edge(restart));
    expect_frames(start, stop);
    write_set(1, 16384, -3000, 1234);
    write_profile(1, 2048, 2048);
    set_boundary(restart, 1'b1, 1, 1);
    expect_frames(restart, restart + TAPS);
  endtask

  // stop, reset while stopped, hold, write, enable again
  task automatic run_reset();
    int release_edge;
    int start;
    int stop;
    int restart;
    int reset_edge;

    $display("test reset: a %0d-edge reset while the band is stopped, memories kept across it", RESET_EDGES);
    apply_reset(FIRST_RESET, release_edge);
    hold_outputs(release_edge, -1);
    write_set(0, 8192, 4096, -2048);
    write_profile(0, 4096, 0);
    stream_and_stop(release_edge, start, stop);
    reset_edge = boundary_edge(stop + RESET_HOLD_FRAMES) + FRAME_CYCLES / 2;
    hold_outputs(boundary_edge(stop) + DRAIN_EDGES, reset_edge - 1);
    expect_frames(start, stop);
    wait_edge(reset_edge - 1);

    // reset for the minimum length, then enable on the kept coefficients
    apply_reset(RESET_EDGES, release_edge);
    hold_outputs(release_edge, -1);
    write_profile(0, 2048, -1024);
    restart = boundaries + 2;
    set_boundary(restart, 1'b1, 0, 0);
    hold_outputs(release_edge, boundary_edge(restart));
    expect_frames(restart, restart + TAPS);
  endtask

  // Stop until the datapath clock is off, then enable again, all on zero samples.
  // The datapath clock's last edge before the stop sees frame phase 2 and its
  // first edge after the enable sees phase 0, so the transform resumes as after a
  // frame restart on an even phase. Zero samples give zero in every value of the
  // band's arithmetic, held contents included, so every cycle is checked.
  task automatic run_restart();
    int release_edge;
    int start;
    int stop;
    int restart;

    $display("test restart: zero samples, band stopped for %0d frames until its datapath clock is off, then enabled again",
             RESTART_HOLD_FRAMES);
    zero_samples = 1'b1;
    apply_reset(FIRST_RESET, release_edge);
    hold_outputs(release_edge, -1);
    write_set(0, 8192, 4096, -2048);
    write_profile(0, 4096, -2048);
    stream_and_stop(release_edge, start, stop);
    quiet_outputs(boundary_edge(start + TAPS - 1) + BAND_LATENCY);
    restart = stop + RESTART_HOLD_FRAMES;
    hold_outputs(boundary_edge(stop) + DRAIN_EDGES, boundary_edge(restart));
    expect_frames(start, stop);
    set_boundary(restart, 1'b1, 0, 0);
    expect_frames(restart, restart + TAPS);
  endtask

  // main sequence
  initial begin
    string test_name;
    bit run_hold_test;
    bit run_reset_test;
    bit run_restart_test;

    // +test=all (default), hold, reset or restart
    test_name = "all";
    void'($value$plusargs("test=%s", test_name));
    run_hold_test = test_name == "all" || test_name == "hold";
    run_reset_test = test_name == "all" || test_name == "reset";
    run_restart_test = test_name == "all" || test_name == "restart";
    @(negedge clk);
    if (!run_hold_test && !run_reset_test && !run_restart_test) begin
      fail($sformatf("unknown +test=%s, expected all, hold, reset or restart", test_name));
    end
    $display("test %s: clock %0.3f ns", test_name, period_ns);
    if (run_hold_test && !failed) begin
      run_hold();
    end
    if (run_reset_test && !failed) begin
      run_reset();
    end
    if (run_restart_test && !failed) begin
      run_restart();
    end
    tick();

    // check the totals
    if (!failed) begin
      $display("%0d edges checked, %0d cycles stable around the falling edge, %0d reset edges, %0d writes",
               edge_checks, fall_checks, reset_checks, writes_done);
      $display("%0d valid frames and %0d valid slots checked, %0d held edges over %0d stopped periods",
               valid_frames, slots_checked, hold_checks, holds_done);
      if (run_restart_test) begin
        $display("%0d edges with sub_i and sub_q checked at zero", quiet_checks);
      end
      if (valid_frames == 0 || hold_checks == 0 || (run_reset_test && reset_checks == 0) ||
          (run_restart_test && quiet_checks == 0)) begin
        fail("a check did not run");
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

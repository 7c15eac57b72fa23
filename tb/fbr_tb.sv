// Recombiner top-level testbench

`timescale 1ns/1ps

module fbr_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_ACKS = 2048;
  localparam int PROGRESS_STEP = 2000;
  localparam int FRAME_CYCLES = 32;
  localparam int EPISODE_GAP = 64;
  localparam int MAX_EPISODES = 16;
  localparam int MAX_REPEAT = 4096;
  localparam int META_WORDS = 10;
  localparam real SAMPLE_LEAD_NS = 0.020;

  // clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [9:0]  band_i [4];
  logic [9:0]  band_q [4];
  logic        band_valid [4];
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [31:0] ack_data;
  logic        ack_valid;
  logic        ack_ready = 1'b0;
  logic [47:0] wb_data;
  logic        wb_valid;
  logic [7:0]  scan_out;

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

  // case files
  logic [87:0] cycle_line [MAX_CYCLES];
  logic [71:0] cfg_line [MAX_WORDS];
  logic [51:0] expect_line [MAX_CYCLES];
  logic [63:0] ack_line [MAX_ACKS];
  logic [31:0] meta [META_WORDS];
  bit          quiet [MAX_CYCLES];

  // +test=NAME runs one case; +test=NAME,NAME,... runs the cases back to back in one
  // simulation, each from its own reset, and passes only if every one passes
  localparam int MAX_CHAIN = 4;

  string test_list = "";
  string test_names [MAX_CHAIN];
  int    test_total = 0;
  int    total_cycles = 0;
  realtime deadline = 0;
  string test_name = "";
  string case_root = "tests/cases";
  string case_dir = "";
  real   period_ns = clock_period();
  bit    failed = 1'b0;

  int cycle_count = 0;
  int word_count = 0;
  int ack_count = 0;
  int word_index = 0;
  int ack_index = 0;
  int output_checks = 0;
  int quiet_checks = 0;
  int exact_words = 0;
  int exact_acks = 0;
  int phase_acks = 0;

  // output window that must repeat after a second reset
  int repeat_first = 0;
  int repeat_second = 0;
  int repeat_length = 0;
  int repeat_checks = 0;
  logic [47:0] repeat_word [MAX_REPEAT];

  // throughput window
  int window_first = 0;
  int window_last = 0;
  int window_valid = 0;

  // impulse episodes
  int impulse_cycle = 0;
  int impulse_latency = 0;
  int episode_count = 0;
  int episode_peak_cycle [MAX_EPISODES];
  int episode_peak_size [MAX_EPISODES];
  int last_nonzero = -1;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.888;
    end
    return value;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  // clock
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog, armed anew by each case
  initial begin
    #1;
    wait (deadline > 0);
    forever begin
      #(64 * period_ns);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: case %s did not end within %0d cycles", test_name, cycle_count + 256));
      end
    end
  end

  // Split the +test list at its commas.
  task automatic split_tests();
    int start;

    start = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        if (k == start || test_total == MAX_CHAIN) begin
          fail($sformatf("+test=%s is not a list of at most %0d case names", test_list, MAX_CHAIN));
          return;
        end
        test_names[test_total] = test_list.substr(start, k - 1);
        test_total++;
        start = k + 1;
      end
    end
  endtask

  // Clear the counts of the case before.
  task automatic clear_counts();
    word_index = 0;
    ack_index = 0;
    output_checks = 0;
    quiet_checks = 0;
    exact_words = 0;
    exact_acks = 0;
    phase_acks = 0;
    repeat_checks = 0;
    window_valid = 0;
    episode_count = 0;
    last_nonzero = -1;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;

    case_dir = {case_root, "/", test_name};
    foreach (meta[k]) begin
      meta[k] = '0;
    end
    path = {case_dir, "/meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("no case files for test '%s' (%s)", test_name, path));
      return;
    end
    $readmemh(path, meta);

    cycle_count = int'(meta[0]);
    word_count = int'(meta[1]);
    ack_count = int'(meta[2]);
    window_first = int'(meta[3]);
    window_last = int'(meta[4]);
    impulse_cycle = int'(meta[5]);
    impulse_latency = int'(meta[6]);
    repeat_first = int'(meta[7]);
    repeat_second = int'(meta[8]);
    repeat_length = int'(meta[9]);
    if (cycle_count < 16 || cycle_count > MAX_CYCLES || word_count > MAX_WORDS || ack_count > MAX_ACKS
        || repeat_length > MAX_REPEAT) begin
      fail($sformatf("case sizes out of range: %0d cycles, %0d words, %0d acks, %0d repeated cycles",
                     cycle_count, word_count, ack_count, repeat_length));
      return;
    end

    $readmemh({case_dir, "/cycles.hex"}, cycle_line, 0, cycle_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_line, 0, cycle_count - 1);
    if (word_count > 0) begin
      $readmemh({case_dir, "/cfg.hex"}, cfg_line, 0, word_count - 1);
    end
    if (ack_count > 0) begin
      $readmemh({case_dir, "/acks.hex"}, ack_line, 0, ack_count - 1);
    end
    if (cycle_line[0][85]) begin
      fail("case does not start in reset");
    end
  endtask

  // Mark the edges after which cfg_ready, ack_valid and wb_valid must be low:
  // from the edge that first sees rst_n low to the edge after release. The
  // first reset is judged from edge 2, once the synchronizer has seen an edge.
  task automatic mark_quiet_edges();
    bit in_reset;

    in_reset = 1'b0;
    for (int n = 0; n < cycle_count; n++) begin
      quiet[n] = 1'b0;
    end
    for (int n = 0; n < cycle_count; n++) begin
      if (!cycle_line[n][85]) begin
        in_reset = 1'b1;
        quiet[n] = n >= 2;
      end else if (in_reset) begin
        in_reset = 1'b0;
        quiet[n] = 1'b1;
        if (n + 1 < cycle_count) begin
          quiet[n + 1] = 1'b1;
        end
      end
    end
  endtask

  // Drive the inputs taken at edge n.
  task automatic drive_inputs(input int n);
    logic [87:0] line;

    line = cycle_line[n];
    rst_n = line[85];
    ack_ready = line[84];
    for (int b = 0; b < 4; b++) begin
      band_valid[b] = line[21 * b + 20];
      band_i[b] = line[21 * b + 10 +: 10];
      band_q[b] = line[21 * b +: 10];
    end

    if (word_index < word_count && n >= int'(cfg_line[word_index][71:40])) begin
      cfg_valid = 1'b1;
      cfg_data = cfg_line[word_index][31:0];
    end else begin
      cfg_valid = 1'b0;
    end
  endtask

  // Resolve the handshakes of edge n.
  task automatic take_handshakes(input int n);
    int earliest;
    bit exact;
    int ack_edge;

    if (word_index < word_count) begin
      earliest = int'(cfg_line[word_index][71:40]);
      exact = cfg_line[word_index][36];
      if (cfg_valid && cfg_ready) begin
        if (exact && n != earliest) begin
          fail($sformatf("cycle %0d: cfg word %0d (%08h) taken at edge %0d, expected exactly edge %0d",
                         n, word_index, cfg_data, n, earliest));
          return;
        end
        if (exact) begin
          exact_words++;
        end
        word_index++;
      end else if (exact && n >= earliest) begin
        fail($sformatf("cycle %0d: cfg word %0d (%08h) not taken at its edge %0d (cfg_valid %0b, cfg_ready %0b)",
                       n, word_index, cfg_line[word_index][31:0], earliest, cfg_valid, cfg_ready));
        return;
      end
    end

    // ignore ack_valid until the first reset has acted
    if (n >= 3 && ack_valid && ack_ready) begin
      if (ack_index >= ack_count) begin
        fail($sformatf("cycle %0d: extra acknowledge %08h after all %0d expected", n, ack_data, ack_count));
        return;
      end
      if (ack_data !== ack_line[ack_index][31:0]) begin
        fail($sformatf("cycle %0d: acknowledge %0d expected %08h, seen %08h", n, ack_index, ack_line[ack_index][31:0], ack_data));
        return;
      end

      // an acknowledge whose edge the model knows must be taken at that edge
      ack_edge = int'(ack_line[ack_index][63:32]);
      if (ack_edge != 0 && n != ack_edge) begin
        fail($sformatf("cycle %0d: acknowledge %0d (%08h) taken at edge %0d, expected exactly edge %0d",
                       n, ack_index, ack_data, n, ack_edge));
        return;
      end
      if (ack_edge != 0) begin
        exact_acks++;
      end
      if (ack_data[0]) begin
        phase_acks++;
      end
      ack_index++;
    end
  endtask

  // Keep the output words of the first window and compare the second with them.
  task automatic check_repeat(input int k);
    if (repeat_length == 0) begin
      return;
    end
    if (k >= repeat_first && k < repeat_first + repeat_length) begin
      repeat_word[k - repeat_first] = wb_valid ? wb_data : 'x;
    end
    if (k >= repeat_second && k < repeat_second + repeat_length) begin
      if (!wb_valid || wb_data !== repeat_word[k - repeat_second]) begin
        fail($sformatf("cycle %0d: output %012h (wb_valid %0b) differs from cycle %0d after the first reset, %012h",
                       k, wb_data, wb_valid, k - repeat_second + repeat_first, repeat_word[k - repeat_second]));
        return;
      end
      repeat_checks++;
    end
  endtask

  function automatic int power(input logic [11:0] i_part, input logic [11:0] q_part);
    int i_value;
    int q_value;

    i_value = int'(signed'(i_part));
    q_value = int'(signed'(q_part));
    return i_value * i_value + q_value * q_value;
  endfunction

  // Track the largest output sample of each impulse episode.
  task automatic track_impulse(input int k);
    int size;

    if (k < impulse_cycle || !wb_valid || wb_data == '0) begin
      return;
    end
    size = power(wb_data[11:0], wb_data[23:12]);
    if (power(wb_data[35:24], wb_data[47:36]) > size) begin
      size = power(wb_data[35:24], wb_data[47:36]);
    end
    if (last_nonzero < 0 || k - last_nonzero > EPISODE_GAP) begin
      if (episode_count == MAX_EPISODES) begin
        fail($sformatf("cycle %0d: more than %0d impulse episodes", k, MAX_EPISODES));
        return;
      end
      episode_peak_cycle[episode_count] = k;
      episode_peak_size[episode_count] = size;
      episode_count++;
    end else if (size > episode_peak_size[episode_count - 1]) begin
      episode_peak_cycle[episode_count - 1] = k;
      episode_peak_size[episode_count - 1] = size;
    end
    last_nonzero = k;
  endtask

  // Check the outputs seen after edge k.
  task automatic check_outputs(input int k);
    logic [51:0] expected;

    if (quiet[k]) begin
      if (cfg_ready || ack_valid || wb_valid) begin
        fail($sformatf("cycle %0d: in reset, expected cfg_ready 0 ack_valid 0 wb_valid 0, seen %0b %0b %0b",
                       k, cfg_ready, ack_valid, wb_valid));
        return;
      end
      quiet_checks++;
    end

    expected = expect_line[k];
    if (expected[49]) begin
      if (wb_valid !== expected[48]) begin
        fail($sformatf("cycle %0d: wb_valid expected %0b, seen %0b", k, expected[48], wb_valid));
        return;
      end
      if (expected[48] && wb_data !== expected[47:0]) begin
        fail($sformatf("cycle %0d: wb_data expected %012h, seen %012h", k, expected[47:0], wb_data));
        return;
      end
      output_checks++;
    end

    if (window_last > 0 && k >= window_first && k <= window_last && wb_valid) begin
      window_valid++;
    end
    check_repeat(k);
    if (failed) begin
      return;
    end
    if (impulse_cycle > 0) begin
      track_impulse(k);
    end
  endtask

  task automatic report_impulse();
    int measured;
    int offset;

    if (episode_count == 0) begin
      fail("impulse never reached the output");
      return;
    end
    measured = episode_peak_cycle[0] - impulse_cycle;
    $display("impulse taken at cycle %0d, peak at cycle %0d: latency %0d edges, expected %0d",
             impulse_cycle, episode_peak_cycle[0], measured, impulse_latency);
    if (measured != impulse_latency) begin
      fail($sformatf("impulse latency expected %0d edges, seen %0d", impulse_latency, measured));
      return;
    end
    for (int e = 1; e < episode_count; e++) begin
      offset = (episode_peak_cycle[e] - episode_peak_cycle[0]) % FRAME_CYCLES;
      $display("impulse %0d peak at cycle %0d, %0d frames after the first, offset %0d",
               e, episode_peak_cycle[e], (episode_peak_cycle[e] - episode_peak_cycle[0]) / FRAME_CYCLES, offset);
      if (offset != 0) begin
        fail($sformatf("impulse %0d reached the output at cycle %0d, %0d cycles off the frame position of the first",
                       e, episode_peak_cycle[e], offset));
        return;
      end
    end
    $display("FIGURE impulse_latency %0d", measured);
  endtask

  task automatic finish_run();
    real samples_per_cycle;

    if (word_index != word_count) begin
      fail($sformatf("only %0d of %0d cfg words taken", word_index, word_count));
      return;
    end
    if (ack_index != ack_count) begin
      fail($sformatf("only %0d of %0d acknowledges arrived, next expected %08h", ack_index, ack_count, ack_line[ack_index]));
      return;
    end
    if (impulse_cycle > 0) begin
      report_impulse();
      if (failed) begin
        return;
      end
    end
    if (repeat_checks != repeat_length) begin
      fail($sformatf("only %0d of %0d output cycles compared after the second reset", repeat_checks, repeat_length));
      return;
    end
    if (repeat_length > 0) begin
      $display("output after the second reset: %0d cycles equal to those after the first", repeat_checks);
    end

    $display("test %s: %0d output checks, %0d reset checks, %0d cfg words (%0d timed), %0d acknowledges (%0d timed, %0d with the phase bit set)",
             test_name, output_checks, quiet_checks, word_count, exact_words, ack_count, exact_acks, phase_acks);
    if (window_last > 0) begin
      samples_per_cycle = 2.0 * window_valid / (window_last - window_first + 1);
      $display("FIGURE output_samples_per_cycle %0.3f", samples_per_cycle);
    end
  endtask

  // Run one case, which starts in reset. The inputs of its edge 0 are driven half a
  // cycle before that edge, as at time 0 for the first case.
  task automatic run_one();
    clear_counts();
    load_case();
    if (failed) begin
      return;
    end
    mark_quiet_edges();
    $display("test %s: %0d cycles, %0d cfg words, %0d acknowledges, clock %0.3f ns",
             test_name, cycle_count, word_count, ack_count, period_ns);
    deadline = $realtime + (cycle_count + 256) * period_ns;

    drive_inputs(0);
    for (int n = 0; n < cycle_count && !failed; n++) begin
      if (n > 0) begin
        @(negedge clk);
        drive_inputs(n);
      end
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      if (n > 0) begin
        check_outputs(n - 1);
      end
      if (!failed) begin
        take_handshakes(n);
      end
      if (n > 0 && n % PROGRESS_STEP == 0 && !failed) begin
        $display("cycle %0d of %0d: %0d output checks, %0d cfg words, %0d acknowledges",
                 n, cycle_count, output_checks, word_index, ack_index);
      end
      @(posedge clk);
    end

    if (!failed) begin
      @(negedge clk);
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      check_outputs(cycle_count - 1);
    end
    if (!failed) begin
      finish_run();
    end
    total_cycles += cycle_count;
  endtask

  // main sequence
  initial begin
    for (int b = 0; b < 4; b++) begin
      band_i[b] = '0;
      band_q[b] = '0;
      band_valid[b] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_list)) begin
      fail("no +test=NAME given");
    end

    // +cases=DIR reads the cases from another folder than tests/cases
    if ($value$plusargs("cases=%s", case_root)) begin
      $display("cases read from %s", case_root);
    end
    if (!failed) begin
      split_tests();
    end

    for (int t = 0; t < test_total && !failed; t++) begin
      test_name = test_names[t];
      if (t > 0) begin
        @(negedge clk);
      end
      run_one();
    end
    if (!failed) begin
      $display("FIGURE cycles %0d", total_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

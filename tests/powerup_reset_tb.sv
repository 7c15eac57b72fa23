// Reset from the power-up state

`timescale 1ns/1ps

module powerup_reset_tb;

  localparam real SAMPLE_NS = 0.020;
  localparam real FORCE_NS = 0.100;
  localparam real FALL_NS = 0.050;
  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES = 5;
  localparam int WATCHDOG_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n;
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

  real   period_ns = 0.888;
  bit    failed = 1'b0;
  string test_name;

  // monitor state
  int edges = 0;
  int first_low = 0;
  int release_edge = 0;

  // results
  int quiet_checks = 0;
  int wrong_samples = 0;
  int first_wrong_edge = 0;
  string first_wrong = "";

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
      failed = 1'b1;
      $fatal(1, "powerup_reset_tb stopped at edge %0d", edges);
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
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: no result within %0d cycles, at edge %0d", WATCHDOG_CYCLES, edges));
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Load the power-up state, then hand the registers back to the design.
  // The release must come while clk is low, so that the root gates' latches pass
  // the closed enables and the edge after sees them. Each register is also written
  // directly, because Verilator returns a released variable to its value from
  // before the force. Simulators that follow the standard ignore that write.
  task automatic power_up(input bit bands_closed);
    force dut.u_gating.synth_gate_en = 1'b0;
    force dut.u_pack.valid_q = 1'b1;
    dut.u_gating.synth_gate_en = 1'b0;
    dut.u_pack.valid_q = 1'b1;
    if (bands_closed) begin
      force dut.u_gating.band_gate_en = 4'b0000;
      dut.u_gating.band_gate_en = 4'b0000;
    end
    #(FORCE_NS);
    release dut.u_gating.synth_gate_en;
    release dut.u_pack.valid_q;
    if (bands_closed) begin
      release dut.u_gating.band_gate_en;
    end

    // confirm that the state outlived the release
    if (clk !== 1'b0) begin
      fail("power-up state released after the rising edge");
    end else if (dut.u_gating.synth_gate_en !== 1'b0 || dut.u_pack.valid_q !== 1'b1 ||
                 (bands_closed && dut.u_gating.band_gate_en !== 4'b0000)) begin
      fail($sformatf("power-up state lost at its release: synth_gate_en %b band_gate_en %b valid_q %b",
                     dut.u_gating.synth_gate_en, dut.u_gating.band_gate_en, dut.u_pack.valid_q));
    end
    $display("power-up state before edge %0d: synth_gate_en %b, band_gate_en %b, valid_q %b",
             edges + 1, dut.u_gating.synth_gate_en, dut.u_gating.band_gate_en, dut.u_pack.valid_q);
  endtask

  // Sample the three outputs just after an edge, which must read exactly 0.
  task automatic check_quiet();
    string wrong;

    wrong = "";
    if (wb_valid !== 1'b0) begin
      wrong = {wrong, $sformatf(" wb_valid %b", wb_valid)};
    end
    if (cfg_ready !== 1'b0) begin
      wrong = {wrong, $sformatf(" cfg_ready %b", cfg_ready)};
    end
    if (ack_valid !== 1'b0) begin
      wrong = {wrong, $sformatf(" ack_valid %b", ack_valid)};
    end
    quiet_checks++;
    if (wrong == "") begin
      $display("edge %0d: rst_n %b, wb_valid %b cfg_ready %b ack_valid %b", edges, rst_n, wb_valid, cfg_ready, ack_valid);
    end else begin
      $display("edge %0d: rst_n %b, expected 0, seen%s", edges, rst_n, wrong);
      if (wrong_samples == 0) begin
        first_wrong_edge = edges;
        first_wrong = wrong;
      end
      wrong_samples++;
    end
  endtask

  task automatic next_edge();
    @(posedge clk);
    #(SAMPLE_NS);
  endtask

  // Hold the reset, release it mid-cycle and check every edge before r+2.
  task automatic hold_and_release();
    repeat (RESET_EDGES) begin
      next_edge();
      check_quiet();
    end

    // release mid-cycle
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edges + 1;
    $display("rst_n released ahead of edge %0d (r)", release_edge);

    // low until edge r+2
    while (edges < release_edge + 1) begin
      next_edge();
      check_quiet();
    end

    // cfg_ready rises after edge r+2
    next_edge();
    $display("edge %0d (r+2): cfg_ready %b", edges, cfg_ready);
    if (cfg_ready !== 1'b1) begin
      fail($sformatf("edge %0d (r+2): cfg_ready %b, expected 1 after the reset", edges, cfg_ready));
    end
  endtask

  // rst_n low from power-up
  task automatic run_low_from_start(input bit bands_closed);
    // Pulse rst_n high for no time before it falls, so that the synchronizer's
    // asynchronous clear sees an edge from any initial value. Simulators act on
    // that clear only at an edge, where the silicon acts on the level.
    rst_n = 1'b1;
    #0;
    rst_n = 1'b0;
    power_up(bands_closed);
    first_low = 1;
    $display("rst_n low from power-up, first seen low at edge %0d", first_low);
    hold_and_release();
  endtask

  // rst_n high for a few edges, then low between two edges
  task automatic run_falls_between();
    rst_n = 1'b1;
    repeat (RUN_EDGES) begin
      @(posedge clk);
    end
    @(negedge clk);
    fork
      power_up(1'b0);
      begin
        #(FALL_NS);
        rst_n = 1'b0;
      end
    join
    first_low = edges + 1;
    $display("rst_n fell after edge %0d, first seen low at edge %0d", edges, first_low);
    hold_and_release();
  endtask

  // main sequence
  initial begin
    bit known;

    for (int b = 0; b < 4; b++) begin
      band_i[b] = '0;
      band_q[b] = '0;
      band_valid[b] = 1'b0;
    end

    // +test=low_from_start, falls_between or gates_closed
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    known = test_name == "low_from_start" || test_name == "falls_between" || test_name == "gates_closed";
    if (!known) begin
      fail($sformatf("unknown +test=%s, expected low_from_start, falls_between or gates_closed", test_name));
    end
    $display("test %s: clock %0.3f ns, rst_n low for %0d edges", test_name, period_ns, RESET_EDGES);

    if (test_name == "low_from_start") begin
      run_low_from_start(1'b0);
    end else if (test_name == "gates_closed") begin
      run_low_from_start(1'b1);
    end else begin
      run_falls_between();
    end

    // judge the case
    if (!failed && wrong_samples != 0) begin
      $display("test %s: FAIL at edge %0d:%s, %0d of %0d samples wrong from edge %0d to r+1 = %0d",
               test_name, first_wrong_edge, first_wrong, wrong_samples, quiet_checks, first_low, release_edge + 1);
      fail($sformatf("%s: outputs not low after edge %0d:%s", test_name, first_wrong_edge, first_wrong));
    end
    if (!failed) begin
      $display("test %s: PASS, wb_valid cfg_ready ack_valid 0 after edges %0d to r+1 = %0d, %0d samples",
               test_name, first_low, release_edge + 1, quiet_checks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

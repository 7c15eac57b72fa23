// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.888;
  localparam real SAMPLE_LEAD_NS = 0.020;
  localparam int RESET_FIRST = 3;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE = RESET_FIRST + RESET_CYCLES;
  localparam int IDLE_FIRST = RELEASE + 3;
  localparam int IDLE_CYCLES = 300;
  localparam int ENABLE_FIRST = IDLE_FIRST + IDLE_CYCLES;
  localparam int ENABLE_CYCLES = 400;
  localparam int LAST = ENABLE_FIRST + ENABLE_CYCLES - 1;
  localparam int OUTPUTS = 4;
  localparam int PHASES = 3;

  // band-enable packet for band 0 with delay 3 and tag 5a, and its acknowledge
  // Bit 0 of the acknowledge carries the phase bit, which follows the band's
  // converter, so only its bits 31:1 are fixed here and bit 0 must be known.
  localparam logic [31:0] ENABLE_HEADER = {4'd5, 4'd0, 8'h5a, 2'd0, 1'b1, 4'd3, 9'd0};
  localparam logic [31:1] ENABLE_ACK = {4'd5, 4'd0, 8'h5a, 15'd0};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  band_i [4];
  logic [9:0]  band_q [4];
  logic        band_valid [4];
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  wire         cfg_ready;
  wire  [31:0] ack_data;
  wire         ack_valid;
  logic        ack_ready = 1'b1;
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

  string phase_name [PHASES] = '{"reset", "idle", "enable"};
  string output_name [OUTPUTS] = '{"cfg_ready", "ack_valid", "wb_valid", "scan_out"};

  int unknown_count [PHASES][OUTPUTS];
  int sample_count [PHASES];
  int passed = 0;
  int failed = 0;
  int take_edge = -1;
  int ack_edge = -1;
  int wb_edge = -1;
  bit ack_ok = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic int phase_of(input int n);
    if (n < IDLE_FIRST) begin
      return 0;
    end else if (n < ENABLE_FIRST) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [7:0] output_value(input int k);
    case (k)
      0: return {7'd0, cfg_ready};
      1: return {7'd0, ack_valid};
      2: return {7'd0, wb_valid};
      default: return scan_out;
    endcase
  endfunction

  // Drive the inputs taken at edge n: known band samples, valid in alternate
  // cycles, the reset and the enable packet until it is taken.
  task automatic drive_inputs(input int n);
    for (int b = 0; b < 4; b++) begin
      band_valid[b] = (n + b) % 2 == 0;
      band_i[b] = 10'(7 * n + 40 * b);
      band_q[b] = 10'(3 - 11 * n + 90 * b);
    end
    rst_n = !(n >= RESET_FIRST && n < RELEASE);
    cfg_data = ENABLE_HEADER;
    cfg_valid = n >= ENABLE_FIRST && take_edge < 0;
  endtask

  // Check the outputs seen after edge n.
  task automatic check_outputs(input int n);
    int phase;
    logic [7:0] value;

    phase = phase_of(n);
    for (int k = 0; k < OUTPUTS; k++) begin
      value = output_value(k);
      if ($isunknown(value)) begin
        if (unknown_count[phase][k] == 0 && k == 3) begin
          $display("edge %0d: %s is %b in the %s phase", n, output_name[k], value, phase_name[phase]);
        end else if (unknown_count[phase][k] == 0) begin
          $display("edge %0d: %s is %b in the %s phase", n, output_name[k], value[0], phase_name[phase]);
        end
        unknown_count[phase][k]++;
      end
    end
    sample_count[phase]++;

    if (wb_valid === 1'b1 && wb_edge < 0) begin
      wb_edge = n;
      $display("edge %0d: wb_valid first high", n);
    end
  endtask

  // Resolve the handshakes of edge n.
  task automatic take_handshakes(input int n);
    if (cfg_valid && cfg_ready === 1'b1) begin
      take_edge = n;
      $display("edge %0d: band-enable packet taken", n);
    end
    if (ack_valid === 1'b1 && ack_ready && ack_edge < 0) begin
      ack_edge = n;
      ack_ok = ack_data[31:1] === ENABLE_ACK && !$isunknown(ack_data[0]);
      $display("edge %0d: acknowledge %h taken, expected %h with a known bit 0", n, ack_data, {ENABLE_ACK, 1'b0});
    end
  endtask

  task automatic judge(input string label, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%-24s %s", label, ok ? "pass" : "FAIL");
  endtask

  initial begin
    foreach (unknown_count[p, k]) begin
      unknown_count[p][k] = 0;
    end
    foreach (sample_count[p]) begin
      sample_count[p] = 0;
    end
    $display("all state unknown, clock %0.3f ns", PERIOD_NS);
    $display("rst_n low at edges %0d to %0d, release edge r = %0d", RESET_FIRST, RELEASE - 1, RELEASE);
    $display("bands idle from edge %0d, band-enable packet offered from edge %0d", IDLE_FIRST, ENABLE_FIRST);

    // Edges count from 1. Inputs change after a falling edge, and outputs are
    // sampled just ahead of the next rising edge.
    drive_inputs(1);
    for (int n = 1; n <= LAST; n++) begin
      if (n > 1) begin
        @(negedge clk);
        drive_inputs(n);
      end
      #(PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);

      // judge outputs from the first edge that sees rst_n low
      if (n - 1 >= RESET_FIRST) begin
        check_outputs(n - 1);
      end
      take_handshakes(n);
      if (n % 100 == 0) begin
        $display("edge %0d of %0d", n, LAST);
      end
      @(posedge clk);
    end

    // results
    for (int p = 0; p < PHASES; p++) begin
      $display("%s phase: %0d edges sampled", phase_name[p], sample_count[p]);
      for (int k = 0; k < OUTPUTS; k++) begin
        judge($sformatf("%s %s", phase_name[p], output_name[k]), unknown_count[p][k] == 0);
      end
    end
    judge("packet taken", take_edge >= 0);
    judge("packet acknowledged", ack_ok);
    judge("wb_valid rises", wb_edge >= 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Band partition

module fbr_band #(
  parameter int TAPS = fbr_pkg::ANALYSIS_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  input  logic        band_en,
  input  logic [2:0]  coef_set,
  input  logic [1:0]  gain_profile,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_sel,
  input  logic [6:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  output logic        cfg_done,

  output logic        sub_valid,
  output logic        sub_first,
  output logic [15:0] sub_i,
  output logic [15:0] sub_q
);

  localparam int SLOT_W = $clog2(TAPS);

  logic                     sample_valid;
  logic [3:0]               sample_branch;
  logic [SLOT_W-1:0]        sample_slot;
  logic [9:0]               sample_i;
  logic [9:0]               sample_q;
  logic [4:0]               frame_phase;
  logic                     frame_present;
  logic                     frame_valid;
  logic                     frame_enabled;
  logic [2:0]               frame_set;
  logic [1:0]               frame_profile;

  logic [3:0]               history_row;
  logic                     history_part;
  logic [TAPS*10-1:0]       history_data;

  logic                     coef_request;
  logic                     gain_request;
  logic [6:0]               request_addr;
  logic [63:0]              request_data;
  logic                     coef_issue;
  logic                     gain_issue;
  logic                     coef_write;
  logic                     gain_write;

  logic signed [15:0]       branch_i;
  logic signed [15:0]       branch_q;
  logic signed [15:0]       bin_i;
  logic signed [15:0]       bin_q;
  logic                     valid_pending;

  logic                     datapath_reset;
  logic                     datapath_enable;
  logic                     datapath_clk;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Hold the datapath clock through reset
  // The reset term is registered, so the datapath resets from the second edge
  // of a reset, one edge after the rest of the band.
  always_ff @(posedge clk) begin
    datapath_reset <= !rst_n;
  end

  // Datapath clock gate
  // The input stage, the configuration port and both memory ports stay on clk,
  // so that a write to a disabled band still completes and returns cfg_done.
  // The enable comes from registers only, because the gate stands at the head
  // of the tree, ahead of every register. A stopped datapath keeps its
  // contents, which only frames marked invalid read after the next enable.
  assign datapath_enable = datapath_reset || frame_enabled || valid_pending;

  fbr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  fbr_band_input #(
    .TAPS   (TAPS),
    .SLOT_W (SLOT_W)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .band_en       (band_en),
    .coef_set      (coef_set),
    .gain_profile  (gain_profile),
    .sample_valid  (sample_valid),
    .sample_branch (sample_branch),
    .sample_slot   (sample_slot),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .frame_phase   (frame_phase),
    .frame_present (frame_present),
    .frame_valid   (frame_valid),
    .frame_enabled (frame_enabled),
    .frame_set     (frame_set),
    .frame_profile (frame_profile)
  );

  fbr_band_history #(
    .TAPS   (TAPS),
    .SLOT_W (SLOT_W)
  ) u_history (
    .clk           (datapath_clk),
    .sample_valid  (sample_valid),
    .sample_branch (sample_branch),
    .sample_slot   (sample_slot),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .read_row      (history_row),
    .read_part     (history_part),
    .read_data     (history_data)
  );

  fbr_band_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_done     (cfg_done),
    .coef_request (coef_request),
    .gain_request (gain_request),
    .request_addr (request_addr),
    .request_data (request_data),
    .coef_issue   (coef_issue),
    .gain_issue   (gain_issue),
    .coef_write   (coef_write),
    .gain_write   (gain_write)
  );

  fbr_band_filter #(
    .TAPS   (TAPS),
    .SLOT_W (SLOT_W)
  ) u_filter (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_branch (sample_branch),
    .sample_slot   (sample_slot),
    .frame_set     (frame_set),
    .history_row   (history_row),
    .history_part  (history_part),
    .history_data  (history_data),
    .write_request (coef_request),
    .write_addr    (request_addr),
    .write_data    (request_data),
    .write_issue   (coef_issue),
    .memory_write  (coef_write),
    .branch_i      (branch_i),
    .branch_q      (branch_q)
  );

  fbr_band_transform u_transform (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .branch_i     (branch_i),
    .branch_q     (branch_q),
    .frame_phase  (frame_phase),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  fbr_band_gain u_gain (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .frame_phase   (frame_phase),
    .frame_present (frame_present),
    .frame_valid   (frame_valid),
    .frame_profile (frame_profile),
    .write_request (gain_request),
    .write_addr    (request_addr[5:0]),
    .write_data    (request_data[27:0]),
    .write_issue   (gain_issue),
    .memory_write  (gain_write),
    .sub_valid     (sub_valid),
    .sub_first     (sub_first),
    .sub_i         (sub_i),
    .sub_q         (sub_q),
    .valid_pending (valid_pending)
  );

endmodule

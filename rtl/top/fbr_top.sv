// Recombiner top level

module fbr_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  band0_i,
  input  logic [9:0]  band0_q,
  input  logic        band0_valid,
  input  logic [9:0]  band1_i,
  input  logic [9:0]  band1_q,
  input  logic        band1_valid,
  input  logic [9:0]  band2_i,
  input  logic [9:0]  band2_q,
  input  logic        band2_valid,
  input  logic [9:0]  band3_i,
  input  logic [9:0]  band3_q,
  input  logic        band3_valid,

  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,

  output logic [31:0] ack_data,
  output logic        ack_valid,
  input  logic        ack_ready,

  output logic [47:0] wb_data,
  output logic        wb_valid,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Alignment update lies this many edges before each boundary
  localparam int ALIGN_LEAD = 8;

  logic             rst_sync_n;
  logic             rst_top_n;
  logic [3:0]       rst_band_n;
  logic             rst_synth_n;

  logic             frame_update;
  logic             smp_first;
  logic             align_update;
  logic             sub_first_next;
  logic [1:0]       synth_set;

  logic [31:0]      cfg_word_data;
  logic             cfg_word_valid;
  logic             cfg_word_ready;

  logic             ack_push;
  logic [15:0]      ack_word;
  logic             ack_phase;
  logic             ack_room_next;

  logic [3:0]       band_cfg_valid;
  logic [3:0]       band_cfg_ready;
  logic [3:0]       band_cfg_done;
  logic             synth_cfg_valid;
  logic             synth_cfg_ready;
  logic             synth_cfg_done;
  logic             part_cfg_sel;
  logic [6:0]       part_cfg_addr;
  logic [63:0]      part_cfg_data;

  logic [3:0]       band_en;
  logic [3:0]       enable_pending;
  logic [3:0][3:0]  band_delay;
  logic [2:0]       coef_set;
  logic [1:0]       gain_profile;
  logic [1:0]       frame_synth_set;
  logic [3:0]       band_write_open;
  logic             synth_write_open;
  logic             drained;

  logic [3:0]       band_gate_en;
  logic             synth_gate_en;
  logic [3:0]       band_clk;
  logic             synth_clk;

  logic [3:0]       port_valid;
  logic [3:0]       port_valid_q;
  logic [3:0][9:0]  port_i;
  logic [3:0][9:0]  port_q;
  logic [3:0]       smp_valid;
  logic [3:0][9:0]  smp_i;
  logic [3:0][9:0]  smp_q;

  logic [3:0]       band_sub_valid;
  logic [3:0][15:0] band_sub_i;
  logic [3:0][15:0] band_sub_q;
  logic [7:0]       band_scan_out;

  logic             syn_sub_first;
  logic [3:0]       syn_sub_valid;
  logic [3:0][15:0] syn_sub_i;
  logic [3:0][15:0] syn_sub_q;

  logic             syn_valid;
  logic [15:0]      syn_i0;
  logic [15:0]      syn_q0;
  logic [15:0]      syn_i1;
  logic [15:0]      syn_q1;

  // Reset
  fbr_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_sync_n  (rst_sync_n),
    .rst_top_n   (rst_top_n),
    .rst_band_n  (rst_band_n),
    .rst_synth_n (rst_synth_n)
  );

  // Frame timer
  fbr_top_timer #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_timer (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .frame_synth_set (frame_synth_set),
    .frame_update    (frame_update),
    .smp_first       (smp_first),
    .align_update    (align_update),
    .sub_first_next  (sub_first_next),
    .synth_set       (synth_set)
  );

  // Configuration
  // The input buffer follows the synchronizer so that cfg_ready drops at the first edge of a
  // reset and rises after edge r+2.
  fbr_top_cfg_buffer u_cfg_buffer (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .cfg_data   (cfg_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .word_data  (cfg_word_data),
    .word_valid (cfg_word_valid),
    .word_ready (cfg_word_ready)
  );

  fbr_top_decoder #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .cfg_data         (cfg_word_data),
    .cfg_valid        (cfg_word_valid),
    .cfg_ready        (cfg_word_ready),
    .ack_push         (ack_push),
    .ack_word         (ack_word),
    .ack_phase        (ack_phase),
    .ack_room_next    (ack_room_next),
    .frame_update     (frame_update),
    .align_update     (align_update),
    .port_valid_q     (port_valid_q),
    .drained          (drained),
    .band_cfg_valid   (band_cfg_valid),
    .band_cfg_ready   (band_cfg_ready),
    .band_cfg_done    (band_cfg_done),
    .synth_cfg_valid  (synth_cfg_valid),
    .synth_cfg_ready  (synth_cfg_ready),
    .synth_cfg_done   (synth_cfg_done),
    .part_cfg_sel     (part_cfg_sel),
    .part_cfg_addr    (part_cfg_addr),
    .part_cfg_data    (part_cfg_data),
    .band_en          (band_en),
    .enable_pending   (enable_pending),
    .band_delay       (band_delay),
    .coef_set         (coef_set),
    .gain_profile     (gain_profile),
    .frame_synth_set  (frame_synth_set),
    .band_write_open  (band_write_open),
    .synth_write_open (synth_write_open)
  );

  // The queue follows the synchronizer so that ack_valid drops at the first edge of a reset.
  fbr_top_ack_queue u_ack_queue (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .push      (ack_push),
    .push_word (ack_word),
    .push_phase(ack_phase),
    .room_next (ack_room_next),
    .ack_data  (ack_data),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready)
  );

  fbr_top_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .band_en        (band_en),
    .enable_pending (enable_pending),
    .drained        (drained)
  );

  // Root clock gates
  fbr_top_gating u_gating (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .band_en          (band_en),
    .enable_pending   (enable_pending),
    .band_write_open  (band_write_open),
    .synth_write_open (synth_write_open),
    .drained          (drained),
    .sub_first_next   (sub_first_next),
    .band_gate_en     (band_gate_en),
    .synth_gate_en    (synth_gate_en)
  );

  fbr_clock_gate u_band0_gate (
    .clk         (clk),
    .enable      (band_gate_en[0]),
    .test_enable (scan_en),
    .gated_clk   (band_clk[0])
  );

  fbr_clock_gate u_band1_gate (
    .clk         (clk),
    .enable      (band_gate_en[1]),
    .test_enable (scan_en),
    .gated_clk   (band_clk[1])
  );

  fbr_clock_gate u_band2_gate (
    .clk         (clk),
    .enable      (band_gate_en[2]),
    .test_enable (scan_en),
    .gated_clk   (band_clk[2])
  );

  fbr_clock_gate u_band3_gate (
    .clk         (clk),
    .enable      (band_gate_en[3]),
    .test_enable (scan_en),
    .gated_clk   (band_clk[3])
  );

  fbr_clock_gate u_synth_gate (
    .clk         (clk),
    .enable      (synth_gate_en),
    .test_enable (scan_en),
    .gated_clk   (synth_clk)
  );

  // Input alignment
  assign port_valid = {band3_valid, band2_valid, band1_valid, band0_valid};
  assign port_i     = {band3_i, band2_i, band1_i, band0_i};
  assign port_q     = {band3_q, band2_q, band1_q, band0_q};

  fbr_top_align #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_align0 (
    .clk          (band_clk[0]),
    .rst_n        (rst_top_n),
    .in_valid     (port_valid[0]),
    .in_i         (port_i[0]),
    .in_q         (port_q[0]),
    .update       (align_update),
    .hold         (band_en[0]),
    .delay        (band_delay[0]),
    .port_valid_q (port_valid_q[0]),
    .smp_valid    (smp_valid[0]),
    .smp_i        (smp_i[0]),
    .smp_q        (smp_q[0])
  );

  fbr_top_align #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_align1 (
    .clk          (band_clk[1]),
    .rst_n        (rst_top_n),
    .in_valid     (port_valid[1]),
    .in_i         (port_i[1]),
    .in_q         (port_q[1]),
    .update       (align_update),
    .hold         (band_en[1]),
    .delay        (band_delay[1]),
    .port_valid_q (port_valid_q[1]),
    .smp_valid    (smp_valid[1]),
    .smp_i        (smp_i[1]),
    .smp_q        (smp_q[1])
  );

  fbr_top_align #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_align2 (
    .clk          (band_clk[2]),
    .rst_n        (rst_top_n),
    .in_valid     (port_valid[2]),
    .in_i         (port_i[2]),
    .in_q         (port_q[2]),
    .update       (align_update),
    .hold         (band_en[2]),
    .delay        (band_delay[2]),
    .port_valid_q (port_valid_q[2]),
    .smp_valid    (smp_valid[2]),
    .smp_i        (smp_i[2]),
    .smp_q        (smp_q[2])
  );

  fbr_top_align #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_align3 (
    .clk          (band_clk[3]),
    .rst_n        (rst_top_n),
    .in_valid     (port_valid[3]),
    .in_i         (port_i[3]),
    .in_q         (port_q[3]),
    .update       (align_update),
    .hold         (band_en[3]),
    .delay        (band_delay[3]),
    .port_valid_q (port_valid_q[3]),
    .smp_valid    (smp_valid[3]),
    .smp_i        (smp_i[3]),
    .smp_q        (smp_q[3])
  );

  // Band partitions
  fbr_band u_band0 (
    .clk          (band_clk[0]),
    .rst_n        (rst_band_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (band_scan_out[1:0]),
    .smp_valid    (smp_valid[0]),
    .smp_first    (smp_first),
    .smp_i        (smp_i[0]),
    .smp_q        (smp_q[0]),
    .band_en      (band_en[0]),
    .coef_set     (coef_set),
    .gain_profile (gain_profile),
    .cfg_valid    (band_cfg_valid[0]),
    .cfg_ready    (band_cfg_ready[0]),
    .cfg_sel      (part_cfg_sel),
    .cfg_addr     (part_cfg_addr),
    .cfg_data     (part_cfg_data),
    .cfg_done     (band_cfg_done[0]),
    .sub_valid    (band_sub_valid[0]),
    .sub_first    (),
    .sub_i        (band_sub_i[0]),
    .sub_q        (band_sub_q[0])
  );

  fbr_band u_band1 (
    .clk          (band_clk[1]),
    .rst_n        (rst_band_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (band_scan_out[3:2]),
    .smp_valid    (smp_valid[1]),
    .smp_first    (smp_first),
    .smp_i        (smp_i[1]),
    .smp_q        (smp_q[1]),
    .band_en      (band_en[1]),
    .coef_set     (coef_set),
    .gain_profile (gain_profile),
    .cfg_valid    (band_cfg_valid[1]),
    .cfg_ready    (band_cfg_ready[1]),
    .cfg_sel      (part_cfg_sel),
    .cfg_addr     (part_cfg_addr),
    .cfg_data     (part_cfg_data),
    .cfg_done     (band_cfg_done[1]),
    .sub_valid    (band_sub_valid[1]),
    .sub_first    (),
    .sub_i        (band_sub_i[1]),
    .sub_q        (band_sub_q[1])
  );

  fbr_band u_band2 (
    .clk          (band_clk[2]),
    .rst_n        (rst_band_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (band_scan_out[5:4]),
    .smp_valid    (smp_valid[2]),
    .smp_first    (smp_first),
    .smp_i        (smp_i[2]),
    .smp_q        (smp_q[2]),
    .band_en      (band_en[2]),
    .coef_set     (coef_set),
    .gain_profile (gain_profile),
    .cfg_valid    (band_cfg_valid[2]),
    .cfg_ready    (band_cfg_ready[2]),
    .cfg_sel      (part_cfg_sel),
    .cfg_addr     (part_cfg_addr),
    .cfg_data     (part_cfg_data),
    .cfg_done     (band_cfg_done[2]),
    .sub_valid    (band_sub_valid[2]),
    .sub_first    (),
    .sub_i        (band_sub_i[2]),
    .sub_q        (band_sub_q[2])
  );

  fbr_band u_band3 (
    .clk          (band_clk[3]),
    .rst_n        (rst_band_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (band_scan_out[7:6]),
    .smp_valid    (smp_valid[3]),
    .smp_first    (smp_first),
    .smp_i        (smp_i[3]),
    .smp_q        (smp_q[3]),
    .band_en      (band_en[3]),
    .coef_set     (coef_set),
    .gain_profile (gain_profile),
    .cfg_valid    (band_cfg_valid[3]),
    .cfg_ready    (band_cfg_ready[3]),
    .cfg_sel      (part_cfg_sel),
    .cfg_addr     (part_cfg_addr),
    .cfg_data     (part_cfg_data),
    .cfg_done     (band_cfg_done[3]),
    .sub_valid    (band_sub_valid[3]),
    .sub_first    (),
    .sub_i        (band_sub_i[3]),
    .sub_q        (band_sub_q[3])
  );

  // Band-to-synthesis register
  // The frame timer supplies sub_first, because a band that is not enabled may have its clock stopped.
  fbr_top_sub_stage u_sub_stage (
    .clk            (synth_clk),
    .rst_n          (rst_top_n),
    .sub_first_next (sub_first_next),
    .in_valid       (band_sub_valid),
    .in_i           (band_sub_i),
    .in_q           (band_sub_q),
    .sub_first      (syn_sub_first),
    .sub_valid      (syn_sub_valid),
    .sub_i          (syn_sub_i),
    .sub_q          (syn_sub_q)
  );

  // Synthesis partition
  fbr_synth u_synth (
    .clk        (synth_clk),
    .rst_n      (rst_synth_n),
    .scan_en    (scan_en),
    .scan_in    (band_scan_out),
    .scan_out   (scan_out),
    .sub_first  (syn_sub_first),
    .sub0_valid (syn_sub_valid[0]),
    .sub0_i     (syn_sub_i[0]),
    .sub0_q     (syn_sub_q[0]),
    .sub1_valid (syn_sub_valid[1]),
    .sub1_i     (syn_sub_i[1]),
    .sub1_q     (syn_sub_q[1]),
    .sub2_valid (syn_sub_valid[2]),
    .sub2_i     (syn_sub_i[2]),
    .sub2_q     (syn_sub_q[2]),
    .sub3_valid (syn_sub_valid[3]),
    .sub3_i     (syn_sub_i[3]),
    .sub3_q     (syn_sub_q[3]),
    .cfg_valid  (synth_cfg_valid),
    .cfg_ready  (synth_cfg_ready),
    .cfg_sel    (part_cfg_sel),
    .cfg_addr   (part_cfg_addr),
    .cfg_data   (part_cfg_data),
    .cfg_done   (synth_cfg_done),
    .synth_set  (synth_set),
    .syn_valid  (syn_valid),
    .syn_i0     (syn_i0),
    .syn_q0     (syn_q0),
    .syn_i1     (syn_i1),
    .syn_q1     (syn_q1)
  );

  // Output packing
  // The valid flag follows the synchronizer so that wb_valid drops at the first edge of a reset.
  fbr_top_pack u_pack (
    .clk       (clk),
    .gated_clk (synth_clk),
    .rst_n     (rst_sync_n),
    .syn_valid (syn_valid),
    .syn_i0    (syn_i0),
    .syn_q0    (syn_q0),
    .syn_i1    (syn_i1),
    .syn_q1    (syn_q1),
    .wb_data   (wb_data),
    .wb_valid  (wb_valid)
  );

endmodule

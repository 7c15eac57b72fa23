// Synthesis partition
// Band combiner (4-point inverse DFT across the bands), twiddle, four
// 16-point inverse transforms, history banks (also the reorder buffer) and
// the three-tap synthesis branches. One input frame every 32 cycles (or 33
// after an idle frame), two output samples per cycle. The output of frame M
// leaves SYNTH_LATENCY edges after the input register takes its sub_first.

module fbr_synth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        sub_first,
  input  logic        sub0_valid,
  input  logic [15:0] sub0_i,
  input  logic [15:0] sub0_q,
  input  logic        sub1_valid,
  input  logic [15:0] sub1_i,
  input  logic [15:0] sub1_q,
  input  logic        sub2_valid,
  input  logic [15:0] sub2_i,
  input  logic [15:0] sub2_q,
  input  logic        sub3_valid,
  input  logic [15:0] sub3_i,
  input  logic [15:0] sub3_q,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_sel,
  input  logic [6:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  output logic        cfg_done,
  input  logic [1:0]  synth_set,

  output logic        syn_valid,
  output logic [15:0] syn_i0,
  output logic [15:0] syn_q0,
  output logic [15:0] syn_i1,
  output logic [15:0] syn_q1
);

  logic             input_valid;
  logic             datapath_reset;
  logic             datapath_enable;
  logic             datapath_clk;
  logic             valid_pending;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Band combiner
  logic [3:0][17:0] a_re;
  logic [3:0][17:0] a_im;
  logic             a_pres;
  logic [3:0]       a_slot;
  logic             p_pres;
  logic [3:0]       p_slot;
  logic             f_any;
  logic [1:0]       f_set;

  fbr_synth_comb u_comb (
    .clk       (clk),
    .rst_n     (rst_n),
    .sub_first (sub_first),
    .sub_valid ({sub3_valid, sub2_valid, sub1_valid, sub0_valid}),
    .sub_i     ({sub3_i, sub2_i, sub1_i, sub0_i}),
    .sub_q     ({sub3_q, sub2_q, sub1_q, sub0_q}),
    .synth_set (synth_set),
    .a_re      (a_re),
    .a_im      (a_im),
    .a_pres    (a_pres),
    .a_slot    (a_slot),
    .p_pres    (p_pres),
    .p_slot    (p_slot),
    .f_any     (f_any),
    .f_set     (f_set)
  );

  // Twiddle
  logic [3:0][17:0] b_re;
  logic [3:0][17:0] b_im;

  fbr_synth_twiddle u_twiddle (
    .clk    (datapath_clk),
    .p_pres (p_pres),
    .p_slot (p_slot),
    .a_pres (a_pres),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im)
  );

  // Sequencing
  logic            in_shift;
  logic            in_a0;
  logic            in_b;
  logic            mul_ph;
  logic [15:0]     w_a_next;
  logic [15:0]     w_b_next;
  logic            mid_shift;
  logic            mid_hi;
  logic            mid_odd;
  logic            wr_go;
  logic            wr_hi;
  logic [1:0]      wr_bank;
  logic [5:0]      wr_addr;
  logic            o_go;
  logic [4:0]      o_word;
  logic [1:0]      o_set;
  logic [2:0]      o_half;
  logic [2:0]      o_keep;
  logic [2:0][1:0] o_tap;
  logic            o_valid;

  fbr_synth_seq u_seq (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .a_pres       (a_pres),
    .a_slot       (a_slot),
    .f_any        (f_any),
    .f_set        (f_set),
    .in_shift     (in_shift),
    .in_a0        (in_a0),
    .in_b         (in_b),
    .mul_ph       (mul_ph),
    .w_a_next     (w_a_next),
    .w_b_next     (w_b_next),
    .mid_shift    (mid_shift),
    .mid_hi       (mid_hi),
    .mid_odd      (mid_odd),
    .wr_go        (wr_go),
    .wr_hi        (wr_hi),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .o_go         (o_go),
    .o_word       (o_word),
    .o_set        (o_set),
    .o_half       (o_half),
    .o_keep       (o_keep),
    .o_tap        (o_tap),
    .o_valid      (o_valid)
  );

  // Note a valid sample in the frame at the input register
  // The flag clears with the next frame's first slot, by which edge the
  // combiner's f_any holds the validity of the whole frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (sub_first) begin
      input_valid <= sub0_valid || sub1_valid || sub2_valid || sub3_valid;
    end else if (sub0_valid || sub1_valid || sub2_valid || sub3_valid) begin
      input_valid <= 1'b1;
    end
  end

  // Hold the datapath clock through reset
  // The reset term is registered, so the datapath is clocked from the second
  // edge of a reset on.
  always_ff @(posedge clk) begin
    datapath_reset <= !rst_n;
  end

  // Datapath clock gate
  // The combiner, the sequencing, the coefficient banks and the history
  // banks' ports stay on clk, so frame positions, frame flags, bank addresses
  // and configuration writes go on while the datapath is stopped. The gate
  // opens with the first valid sample of a frame, which is its first slot,
  // because a band marks every slot of a frame valid or none. From the
  // frame's last slot f_any holds it open for at least 32 edges, past the
  // start of the first output frame that reads the frame (59 edges after its
  // first slot), and the words of the three output frames that read it keep
  // it open until the last of them is in the output registers. The stopped
  // datapath keeps its contents. After the gate opens, the transforms pass
  // the held values on as words of the frame before the valid one. The gate
  // was closed, so that frame and the one before it are marked invalid and
  // read as zero.
  assign datapath_enable = datapath_reset || input_valid || f_any || valid_pending;

  fbr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Inverse transforms, one per n1
  logic [3:0][15:0] u_re;
  logic [3:0][15:0] u_im;

  for (genvar n1 = 0; n1 < 4; n1++) begin : g_fft
    (* keep *) logic [15:0] w_a;
    (* keep *) logic [15:0] w_b;

    // Copy the constant next to this transform
    always_ff @(posedge datapath_clk) begin
      w_a <= w_a_next;
      w_b <= w_b_next;
    end

    fbr_synth_ifft16 u_fft (
      .clk       (datapath_clk),
      .b_re      (b_re[n1]),
      .b_im      (b_im[n1]),
      .in_shift  (in_shift),
      .in_a0     (in_a0),
      .in_b      (in_b),
      .mul_ph    (mul_ph),
      .w_a       (w_a),
      .w_b       (w_b),
      .mid_shift (mid_shift),
      .mid_hi    (mid_hi),
      .mid_odd   (mid_odd),
      .u_re      (u_re[n1]),
      .u_im      (u_im[n1])
    );
  end

  // History banks
  logic [2:0][63:0] h_data;

  fbr_synth_hist u_hist (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .wr_go        (wr_go),
    .wr_hi        (wr_hi),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .u_re         (u_re),
    .u_im         (u_im),
    .rd_go        (o_go),
    .rd_word      (o_word),
    .rd_half      (o_half),
    .rd_keep      (o_keep),
    .h_data       (h_data)
  );

  // Coefficient banks and configuration writes
  logic [2:0][15:0] f_even;
  logic [2:0][15:0] f_odd;

  fbr_synth_coef u_coef (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_sel   (cfg_sel),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_done  (cfg_done),
    .rd_go     (o_go),
    .rd_set    (o_set),
    .rd_word   (o_word),
    .rd_tap    (o_tap),
    .f_even    (f_even),
    .f_odd     (f_odd)
  );

  // Synthesis branches
  fbr_synth_branch u_branch (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .o_go          (o_go),
    .o_valid       (o_valid),
    .h_data        (h_data),
    .f_even        (f_even),
    .f_odd         (f_odd),
    .syn_valid     (syn_valid),
    .syn_i0        (syn_i0),
    .syn_q0        (syn_q0),
    .syn_i1        (syn_i1),
    .syn_q1        (syn_q1),
    .valid_pending (valid_pending)
  );

endmodule

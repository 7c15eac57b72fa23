// Sequencing of the synthesis partition
// Carries the slot tags along the transform pipeline, drives the first and
// second transform stages and the inner twiddle constant, writes the history
// words, keeps the frame counter and the valid flag of every stored frame,
// and starts the read of each output frame.
//
// Timing, in edges after the input register takes sub_first (slot s of the
// frame at 2s): A at 2s + 2, B complete at 2s + 5, first-stage output at
// 2s + 6, d complete at 2s + 9, S at 2s + 10, history write registers at
// 2s + 11 and 2s + 12. The S of sample i = 0 of a frame leaves with slot 15
// of the frame (edge 40), the S of i = 1 to 15 with slots 0 to 14 of the
// next frame. Word w = 2*n2 + h of a frame (n2 = i bit-reversed) is written
// into its bank at edge G + 10 + 2*i + h for i >= 1, where G is the spacing
// of the two frames (32 or 33). The read address of word w is registered at
// the bank at edge 61 + w, so the bank reads it after every write for G up
// to 33 (the closest is word 6, i = 12, with G = 33).

module fbr_synth_seq (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst_n,

  // from the combiner
  input  logic             a_pres,
  input  logic [3:0]       a_slot,
  input  logic             f_any,
  input  logic [1:0]       f_set,

  // transform control
  output logic             in_shift,
  output logic             in_a0,
  output logic             in_b,
  output logic             mul_ph,
  output logic [15:0]      w_a_next,
  output logic [15:0]      w_b_next,
  output logic             mid_shift,
  output logic             mid_hi,
  output logic             mid_odd,

  // history write, registered by the history banks at the next edge
  output logic             wr_go,
  output logic             wr_hi,    // second word of the sample
  output logic [1:0]       wr_bank,
  output logic [5:0]       wr_addr,

  // output frame read, one word per cycle
  output logic             o_go,
  output logic [4:0]       o_word,
  output logic [1:0]       o_set,
  output logic [2:0]       o_half,   // per history bank
  output logic [2:0]       o_keep,   // per history bank: its frame was valid
  output logic [2:0][1:0]  o_tap,    // per history bank: tap t of its frame M - t
  output logic             o_valid   // output frame valid
);

  localparam int OUT_DELAY = 19;

  // U16[e] as {cos, sin} times 16384
  function automatic logic [31:0] u16(input logic [3:0] e);
    case (e)
      4'd0: return {16'h4000, 16'h0000};  //  16384      0
      4'd1: return {16'h3b21, 16'h187e};  //  15137   6270
      4'd2: return {16'h2d41, 16'h2d41};  //  11585  11585
      4'd3: return {16'h187e, 16'h3b21};  //   6270  15137
      4'd4: return {16'h0000, 16'h4000};  //      0  16384
      4'd6: return {16'hd2bf, 16'h2d41};  // -11585  11585
      4'd9: return {16'hc4df, 16'he782};  // -15137  -6270
      default: return 32'h0;
    endcase
  endfunction

  // ---------------------------------------------------------- first stage

  logic       pres3, pres4, pres5;
  logic [3:0] slot3, slot4, slot5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres3 <= 1'b0;
      pres4 <= 1'b0;
      pres5 <= 1'b0;
    end else begin
      pres3 <= a_pres;
      pres4 <= pres3;
      pres5 <= pres4;
    end
  end

  always_ff @(posedge clk) begin
    slot3 <= a_slot;
    slot4 <= slot3;
    slot5 <= slot4;
  end

  assign in_shift = pres5;
  assign in_a0    = slot5[3];
  assign in_b     = slot5[2];

  // First-stage output p = 4*c + q2 = (s + 4) mod 16 with r1 = c bit-reversed,
  // and its constant
  logic       pres6, pres7, pres8, pres9;
  logic [3:0] j5, j6, j7, j8, j9;
  logic [3:0] e5;

  assign j5 = slot5 + 4'd4;
  assign e5 = 4'({2'b00, j5[1:0]} * {2'b00, j5[2], j5[3]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres6 <= 1'b0;
      pres7 <= 1'b0;
      pres8 <= 1'b0;
      pres9 <= 1'b0;
    end else begin
      pres6 <= pres5;
      pres7 <= pres6;
      pres8 <= pres7;
      pres9 <= pres8;
    end
  end

  logic [15:0] w_a;
  logic [15:0] w_b;

  // Each transform registers its own copy of the next constant, so the
  // constant reaches its multiplier without a long fan-out.
  always_comb begin
    w_a_next = w_a;
    w_b_next = w_b;
    if (pres5) begin
      {w_a_next, w_b_next} = u16(e5);
    end else if (pres6) begin
      w_a_next = w_b;
      w_b_next = w_a;
    end
  end

  // Hold the constant on the datapath clock
  // Every sample loads it afresh with pres5, so a stopped clock leaves
  // nothing in it that a valid sample reads.
  always_ff @(posedge datapath_clk) begin
    w_a <= w_a_next;
    w_b <= w_b_next;
  end

  always_ff @(posedge clk) begin
    if (pres5) begin
      j6 <= j5;
    end
    j7 <= j6;
    j8 <= j7;
    j9 <= j8;
  end

  assign mul_ph = pres6;

  // --------------------------------------------------------- second stage

  assign mid_shift = pres9;
  assign mid_hi    = j9[1];
  assign mid_odd   = j9[0];

  // Second-stage output i = (p - 3) mod 16, n2 = i with its bits reversed
  logic       pres10, pres11;
  logic [3:0] i10;
  logic       frame_start;

  assign frame_start = pres9 && j9 == 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres10 <= 1'b0;
      pres11 <= 1'b0;
    end else begin
      pres10 <= pres9;
      pres11 <= pres10;
    end
  end

  always_ff @(posedge clk) begin
    if (pres9) begin
      i10 <= j9 - 4'd3;
    end
  end

  // ------------------------------------------------------- frames and flags

  // Stored frame m mod 6: bank m mod 3, half (m div 3) mod 2
  logic [2:0] fcnt_q;
  logic [5:0] flag_q;
  logic [1:0] fset_q;
  logic [2:0] fnext;

  assign fnext = (fcnt_q == 3'd5) ? 3'd0 : fcnt_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcnt_q <= 3'd5;
      flag_q <= '0;
      fset_q <= '0;
    end else if (frame_start) begin
      fcnt_q        <= fnext;
      flag_q[fnext] <= f_any;
      fset_q        <= f_set;
    end
  end

  function automatic logic [1:0] bank_of(input logic [2:0] f);
    return (f >= 3'd3) ? 2'(f - 3'd3) : f[1:0];
  endfunction

  // Word 2*n2 + h
  assign wr_go   = pres10 || pres11;
  assign wr_hi   = pres11;
  assign wr_bank = bank_of(fcnt_q);
  assign wr_addr = {fcnt_q >= 3'd3, i10[0], i10[1], i10[2], i10[3], pres11};

  // ------------------------------------------------------------ output read

  logic [4:0] dly_q;
  logic       ostart;
  logic [5:0] ocnt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_q <= '0;
    end else if (frame_start) begin
      dly_q <= 5'(OUT_DELAY);
    end else if (dly_q != 5'd0) begin
      dly_q <= dly_q - 5'd1;
    end
  end

  assign ostart = dly_q == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ocnt_q <= 6'd32;
    end else if (ostart) begin
      ocnt_q <= 6'd0;
    end else if (!ocnt_q[5]) begin
      ocnt_q <= ocnt_q + 6'd1;
    end
  end

  assign o_go   = !ocnt_q[5];
  assign o_word = ocnt_q[4:0];

  // Frames M, M - 1 and M - 2 in the three banks
  logic [2:0]      n_half;
  logic [2:0]      n_keep;
  logic [2:0][1:0] n_tap;

  for (genvar b = 0; b < 3; b++) begin : g_read
    logic [2:0] fb;
    logic [1:0] t;   // bank b holds frame M - t
    logic [2:0] f;   // its number mod 6

    assign fb = {1'b0, bank_of(fcnt_q)} + 3'(3 - b);
    assign t  = (fb >= 3'd3) ? 2'(fb - 3'd3) : fb[1:0];
    assign f  = (fcnt_q >= {1'b0, t}) ? fcnt_q - {1'b0, t} : fcnt_q + 3'd6 - {1'b0, t};

    assign n_half[b] = f >= 3'd3;
    assign n_keep[b] = flag_q[f];
    assign n_tap[b]  = t;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else if (ostart) begin
      o_valid <= |n_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (ostart) begin
      o_set  <= fset_q;
      o_half <= n_half;
      o_keep <= n_keep;
      o_tap  <= n_tap;
    end
  end

endmodule

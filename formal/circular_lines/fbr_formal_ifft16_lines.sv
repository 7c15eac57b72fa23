// Circular inverse transform line proof

`ifndef IFFT16
`define IFFT16 fbr_synth_ifft16
`endif

module fbr_formal_ifft16_lines #(
  parameter bit FILL = 1'b0
) (
  input  logic        clk,
  input  logic [17:0] b_re,
  input  logic [17:0] b_im,
  input  logic        in_shift,
  input  logic        in_a0,
  input  logic        in_b,
  input  logic        mul_ph,
  input  logic [15:0] w_a,
  input  logic [15:0] w_b,
  input  logic        mid_shift,
  input  logic        mid_hi,
  input  logic        mid_odd
);

  logic [15:0] shift_u_re;
  logic [15:0] shift_u_im;
  logic [15:0] ring_u_re;
  logic [15:0] ring_u_im;

  fbr_synth_ifft16_shift shift_fft (
    .clk(clk), .b_re(b_re), .b_im(b_im), .in_shift(in_shift), .in_a0(in_a0), .in_b(in_b),
    .mul_ph(mul_ph), .w_a(w_a), .w_b(w_b), .mid_shift(mid_shift), .mid_hi(mid_hi),
    .mid_odd(mid_odd), .u_re(shift_u_re), .u_im(shift_u_im)
  );

  `IFFT16 ring_fft (
    .clk(clk), .b_re(b_re), .b_im(b_im), .in_shift(in_shift), .in_a0(in_a0), .in_b(in_b),
    .mul_ph(mul_ph), .w_a(w_a), .w_b(w_b), .mid_shift(mid_shift), .mid_hi(mid_hi),
    .mid_odd(mid_odd), .u_re(ring_u_re), .u_im(ring_u_im)
  );

  // Track the shift entries that no longer depend on the start state
  // With FILL low both copies start related, so every entry is clean from the
  // first edge. With FILL high they start unrelated, and an entry becomes
  // clean when it is written from the input alone or from clean heads.
  logic       first = 1'b1;
  logic [7:0] clean1 = FILL ? '0 : '1;
  logic [3:0] clean2 = FILL ? '0 : '1;
  logic       out_clean = !FILL;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (in_shift) begin
      clean1 <= {clean1[6:0], !in_a0 || clean1[7]};
      clean2 <= {clean2[2:0], clean1[7] && (!in_b || clean2[3])};
      out_clean <= clean2[3] && (!in_b || clean1[7]);
    end
  end

  // Relate the stage 1 lines and output registers
  // The shift lines are written at entry 0 and read at the last entry, so
  // shift entry 7 - j is read j steps later, as is ring entry pointer + j.
  // The rest of the transform reads stage 1 only through co_*, so the
  // twiddle multiplier and stage 2 are left out of the relation, and the two
  // copies of them need not match.
  logic related;

  always_comb begin
    related = !out_clean || (shift_fft.co_re == ring_fft.co_re && shift_fft.co_im == ring_fft.co_im);
    for (int j = 0; j < 8; j++) begin
      if (clean1[7 - j]) begin
        related &= shift_fft.dl1_re[7 - j] == ring_fft.dl1_re[3'(ring_fft.pointer + j)];
        related &= shift_fft.dl1_im[7 - j] == ring_fft.dl1_im[3'(ring_fft.pointer + j)];
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (clean2[3 - j]) begin
        related &= shift_fft.dl2_re[3 - j] == ring_fft.dl2_re[2'(ring_fft.pointer[1:0] + j)];
        related &= shift_fft.dl2_im[3 - j] == ring_fft.dl2_im[2'(ring_fft.pointer[1:0] + j)];
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (related);
    end
    assert (related);
  end

  // Reach fully clean lines
  always_comb begin
    cover (FILL && out_clean && &clean1 && &clean2);
  end

endmodule

// Shift-register inverse transform, reference model of the circular line proofs
// Streaming radix-2^2 with single-path delay feedback, one sample every
// other cycle. With k2 = 4*q1 + q2 and n2 = r1 + 4*r2:
//   c[q2][r1] = sum over q1 of B[4*q1 + q2] * (+j)^(q1*r1)       exact, 20 bits
//   d[q2][r1] = sat20(round(c[q2][r1] * U16[q2*r1], 14))
//   S[r1 + 4*r2] = sum over q2 of d[q2][r1] * (+j)^(q2*r2)      exact, 22 bits
//   u = sat16(round(S, 6))
// Each 4-point sum is split into two radix-2 butterflies (q1 = 2a + b,
// r1 = r0 + 2*r1', so (+j)^(q1*r1) = (-1)^(a*r0) * (+j)^(b*r0) * (-1)^(b*r1'));
// every sum is exact, so the result equals the 4-point formula.
// B arrives for subchannel s = 0 to 15, k2 = (s + 8) mod 16: a = 1 in the
// first half of the frame, a = 0 in the second, b = s div 4 mod 2, q2 = s mod
// 4. The first stage sends c in the order p = 4*c + q2 with r1 = 0, 2, 1, 3
// for c = 0 to 3 (p = 0 with s = 12). The second stage sends S in the order
// i = 4*c + k with r1 from c and r2 = 0, 2, 1, 3 for k = 0 to 3 (i = 0 with
// p = 3), so n2 is i with its four bits reversed. The next frame's samples
// push the stored values out.

module fbr_synth_ifft16_shift (
  input  logic        clk,

  // first stage, at the twiddle output
  input  logic [17:0] b_re,
  input  logic [17:0] b_im,
  input  logic        in_shift,   // b_* hold a sample
  input  logic        in_a0,      // second half of the frame (a = 0)
  input  logic        in_b,       // b = 1

  // U16 constant of the first-stage output: (re, im) in the first cycle
  // after it is loaded (mul_ph high), (im, re) in the second
  input  logic        mul_ph,
  input  logic [15:0] w_a,
  input  logic [15:0] w_b,

  // second stage, at the multiplier output
  input  logic        mid_shift,  // d holds a sample (third edge after the first-stage output)
  input  logic        mid_hi,     // q2 >= 2
  input  logic        mid_odd,    // q2 odd

  output logic [15:0] u_re,       // sat16(round(S, 6)) of the registered S
  output logic [15:0] u_im
);

  // ------------------------------------------------------ stage 1, over q1

  // Butterfly over a, delay 8: B[a = 0] +- B[a = 1]
  // The delay lines are packed, because synthesis joins the entries of an
  // unpacked line into wide memory words, and its flops then lose the
  // entries' names. Every entry is read into a signed value of its own width.
  logic [7:0][18:0] dl1_re;
  logic [7:0][18:0] dl1_im;
  logic signed [18:0] bx_re, bx_im;
  logic signed [18:0] h1_re, h1_im;
  logic signed [18:0] ps_re, ps_im, pd_re, pd_im;
  logic signed [18:0] p_re, p_im;

  assign bx_re = {b_re[17], b_re};
  assign bx_im = {b_im[17], b_im};
  assign h1_re = dl1_re[7];
  assign h1_im = dl1_im[7];
  assign ps_re = bx_re + h1_re;
  assign ps_im = bx_im + h1_im;
  assign pd_re = bx_re - h1_re;
  assign pd_im = bx_im - h1_im;
  assign p_re  = in_a0 ? ps_re : h1_re;
  assign p_im  = in_a0 ? ps_im : h1_im;

  // Butterfly over b, delay 4: P[b = 0] +- (+j)^r0 * P[b = 1], r0 = 1 in the
  // first half (the differences of the previous frame)
  logic [3:0][19:0] dl2_re;
  logic [3:0][19:0] dl2_im;
  logic signed [19:0] h2_re, h2_im;
  logic signed [19:0] v_re, v_im;
  logic signed [19:0] cs_re, cs_im, cd_re, cd_im;
  logic signed [19:0] cx_re, cx_im;
  logic               r0;

  assign r0    = !in_a0;
  assign h2_re = dl2_re[3];
  assign h2_im = dl2_im[3];
  assign v_re  = r0 ? {p_im[18], p_im} : {p_re[18], p_re};
  assign v_im  = r0 ? {p_re[18], p_re} : {p_im[18], p_im};
  assign cs_re = r0 ? h2_re - v_re : h2_re + v_re;
  assign cs_im = h2_im + v_im;
  assign cd_re = r0 ? h2_re + v_re : h2_re - v_re;
  assign cd_im = h2_im - v_im;
  assign cx_re = in_b ? cs_re : h2_re;
  assign cx_im = in_b ? cs_im : h2_im;

  logic signed [19:0] co_re, co_im;

  always_ff @(posedge clk) begin
    if (in_shift) begin
      dl1_re[0] <= in_a0 ? pd_re : bx_re;
      dl1_im[0] <= in_a0 ? pd_im : bx_im;
      for (int k = 1; k < 8; k++) begin
        dl1_re[k] <= dl1_re[k-1];
        dl1_im[k] <= dl1_im[k-1];
      end
      dl2_re[0] <= in_b ? cd_re : {p_re[18], p_re};
      dl2_im[0] <= in_b ? cd_im : {p_im[18], p_im};
      for (int k = 1; k < 4; k++) begin
        dl2_re[k] <= dl2_re[k-1];
        dl2_im[k] <= dl2_im[k-1];
      end
      co_re <= cx_re;
      co_im <= cx_im;
    end
  end

  // ---------------------------------------------------------------- twiddle

  logic signed [19:0] d_re, d_im;

  fbr_synth_cmul #(
    .AW (20),
    .CW (16),
    .OW (20)
  ) u_mul (
    .clk   (clk),
    .ph    (mul_ph),
    .unity (1'b0),
    .a_re  (co_re),
    .a_im  (co_im),
    .w_a   (w_a),
    .w_b   (w_b),
    .y_re  (d_re),
    .y_im  (d_im)
  );

  // ------------------------------------------------------ stage 2, over q2

  // Butterfly over q2 div 2, delay 2: d[q2] +- d[q2 + 2]
  logic [1:0][20:0] dl3_re;
  logic [1:0][20:0] dl3_im;
  logic signed [20:0] dx_re, dx_im;
  logic signed [20:0] h3_re, h3_im;
  logic signed [20:0] qs_re, qs_im, qd_re, qd_im;
  logic signed [20:0] q_re, q_im;

  assign dx_re = {d_re[19], d_re};
  assign dx_im = {d_im[19], d_im};
  assign h3_re = dl3_re[1];
  assign h3_im = dl3_im[1];
  assign qs_re = h3_re + dx_re;
  assign qs_im = h3_im + dx_im;
  assign qd_re = h3_re - dx_re;
  assign qd_im = h3_im - dx_im;
  assign q_re  = mid_hi ? qs_re : h3_re;
  assign q_im  = mid_hi ? qs_im : h3_im;

  // Butterfly over q2 mod 2, delay 1: Q[0] +- (+j)^rho * Q[1], rho = 1 for
  // the differences of the previous column
  logic signed [21:0] dl4_re, dl4_im;
  logic signed [21:0] x_re, x_im;
  logic signed [21:0] ss_re, ss_im, sd_re, sd_im;
  logic signed [21:0] sx_re, sx_im;
  logic               rho;

  assign rho   = !mid_hi;
  assign x_re  = rho ? {q_im[20], q_im} : {q_re[20], q_re};
  assign x_im  = rho ? {q_re[20], q_re} : {q_im[20], q_im};
  assign ss_re = rho ? dl4_re - x_re : dl4_re + x_re;
  assign ss_im = dl4_im + x_im;
  assign sd_re = rho ? dl4_re + x_re : dl4_re - x_re;
  assign sd_im = dl4_im - x_im;
  assign sx_re = mid_odd ? ss_re : dl4_re;
  assign sx_im = mid_odd ? ss_im : dl4_im;

  logic signed [21:0] so_re, so_im;

  always_ff @(posedge clk) begin
    if (mid_shift) begin
      dl3_re[0] <= mid_hi ? qd_re : dx_re;
      dl3_im[0] <= mid_hi ? qd_im : dx_im;
      dl3_re[1] <= dl3_re[0];
      dl3_im[1] <= dl3_im[0];
      dl4_re    <= mid_odd ? sd_re : {q_re[20], q_re};
      dl4_im    <= mid_odd ? sd_im : {q_im[20], q_im};
      so_re     <= sx_re;
      so_im     <= sx_im;
    end
  end

  // ---------------------------------------------------------------- output

  logic signed [22:0] r_re, r_im;
  logic        [16:0] t_re, t_im;

  assign r_re = so_re + 23'sd32;
  assign r_im = so_im + 23'sd32;
  assign t_re = r_re[22:6];
  assign t_im = r_im[22:6];

  function automatic logic [15:0] sat16(input logic [16:0] v);
    if (v[16] == v[15]) begin
      return v[15:0];
    end
    return v[16] ? 16'h8000 : 16'h7fff;
  endfunction

  assign u_re = sat16(t_re);
  assign u_im = sat16(t_im);

endmodule

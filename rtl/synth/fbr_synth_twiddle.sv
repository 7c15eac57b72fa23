// Twiddle between the band combiner and the inverse transforms
// B[n1][k2] = sat18(round(A[n1][k2] * U64[n1*k2], 14)) for n1 = 1 to 3, with
// k2 = (s + 8) mod 16 for subchannel s. Each multiplier takes two cycles per
// slot. B[0][k2] = A[0][k2], delayed to match the multipliers.

module fbr_synth_twiddle (
  input  logic             clk,

  input  logic             p_pres,  // a_* load at the next edge
  input  logic [3:0]       p_slot,  // subchannel of the slot one stage before a_*
  input  logic             a_pres,  // a_* were loaded at the last edge
  input  logic [3:0][17:0] a_re,    // held two cycles
  input  logic [3:0][17:0] a_im,

  // valid in the cycle after the third edge after a_* were loaded
  output logic [3:0][17:0] b_re,
  output logic [3:0][17:0] b_im
);

  // U64[e] as {cos, sin} times 16384
  function automatic logic [31:0] u64(input logic [5:0] e);
    case (e)
      6'd0 : return {16'h4000, 16'h0000};  //  16384      0
      6'd1 : return {16'h3fb1, 16'h0646};  //  16305   1606
      6'd2 : return {16'h3ec5, 16'h0c7c};  //  16069   3196
      6'd3 : return {16'h3d3f, 16'h1294};  //  15679   4756
      6'd4 : return {16'h3b21, 16'h187e};  //  15137   6270
      6'd5 : return {16'h3871, 16'h1e2b};  //  14449   7723
      6'd6 : return {16'h3537, 16'h238e};  //  13623   9102
      6'd7 : return {16'h3179, 16'h289a};  //  12665  10394
      6'd8 : return {16'h2d41, 16'h2d41};  //  11585  11585
      6'd9 : return {16'h289a, 16'h3179};  //  10394  12665
      6'd10: return {16'h238e, 16'h3537};  //   9102  13623
      6'd11: return {16'h1e2b, 16'h3871};  //   7723  14449
      6'd12: return {16'h187e, 16'h3b21};  //   6270  15137
      6'd13: return {16'h1294, 16'h3d3f};  //   4756  15679
      6'd14: return {16'h0c7c, 16'h3ec5};  //   3196  16069
      6'd15: return {16'h0646, 16'h3fb1};  //   1606  16305
      6'd16: return {16'h0000, 16'h4000};  //      0  16384
      6'd17: return {16'hf9ba, 16'h3fb1};  //  -1606  16305
      6'd18: return {16'hf384, 16'h3ec5};  //  -3196  16069
      6'd19: return {16'hed6c, 16'h3d3f};  //  -4756  15679
      6'd20: return {16'he782, 16'h3b21};  //  -6270  15137
      6'd21: return {16'he1d5, 16'h3871};  //  -7723  14449
      6'd22: return {16'hdc72, 16'h3537};  //  -9102  13623
      6'd23: return {16'hd766, 16'h3179};  // -10394  12665
      6'd24: return {16'hd2bf, 16'h2d41};  // -11585  11585
      6'd25: return {16'hce87, 16'h289a};  // -12665  10394
      6'd26: return {16'hcac9, 16'h238e};  // -13623   9102
      6'd27: return {16'hc78f, 16'h1e2b};  // -14449   7723
      6'd28: return {16'hc4df, 16'h187e};  // -15137   6270
      6'd29: return {16'hc2c1, 16'h1294};  // -15679   4756
      6'd30: return {16'hc13b, 16'h0c7c};  // -16069   3196
      6'd31: return {16'hc04f, 16'h0646};  // -16305   1606
      6'd32: return {16'hc000, 16'h0000};  // -16384      0
      6'd33: return {16'hc04f, 16'hf9ba};  // -16305  -1606
      6'd34: return {16'hc13b, 16'hf384};  // -16069  -3196
      6'd35: return {16'hc2c1, 16'hed6c};  // -15679  -4756
      6'd36: return {16'hc4df, 16'he782};  // -15137  -6270
      6'd37: return {16'hc78f, 16'he1d5};  // -14449  -7723
      6'd38: return {16'hcac9, 16'hdc72};  // -13623  -9102
      6'd39: return {16'hce87, 16'hd766};  // -12665 -10394
      6'd40: return {16'hd2bf, 16'hd2bf};  // -11585 -11585
      6'd41: return {16'hd766, 16'hce87};  // -10394 -12665
      6'd42: return {16'hdc72, 16'hcac9};  //  -9102 -13623
      6'd43: return {16'he1d5, 16'hc78f};  //  -7723 -14449
      6'd44: return {16'he782, 16'hc4df};  //  -6270 -15137
      6'd45: return {16'hed6c, 16'hc2c1};  //  -4756 -15679
      default: return 32'h0;
    endcase
  endfunction

  logic [3:0] k2;

  assign k2 = p_slot + 4'd8;

  // Constants, loaded with A as (re, im) and swapped once for the second cycle
  logic signed [15:0] w_a [1:3];
  logic signed [15:0] w_b [1:3];

  always_ff @(posedge clk) begin
    for (int n1 = 1; n1 < 4; n1++) begin
      if (p_pres) begin
        {w_a[n1], w_b[n1]} <= u64(6'(n1) * {2'b00, k2});
      end else if (a_pres) begin
        w_a[n1] <= w_b[n1];
        w_b[n1] <= w_a[n1];
      end
    end
  end

  // n1 = 0 path: A0 is held two cycles, so two registers give three edges
  logic signed [17:0] d_re, d_im;

  always_ff @(posedge clk) begin
    d_re    <= a_re[0];
    d_im    <= a_im[0];
    b_re[0] <= d_re;
    b_im[0] <= d_im;
  end

  // n1 = 1 to 3
  for (genvar n1 = 1; n1 < 4; n1++) begin : g_mul
    fbr_synth_cmul #(
      .AW (18),
      .CW (16),
      .OW (18)
    ) u_mul (
      .clk   (clk),
      .ph    (a_pres),
      .unity (1'b0),
      .a_re  (a_re[n1]),
      .a_im  (a_im[n1]),
      .w_a   (w_a[n1]),
      .w_b   (w_b[n1]),
      .y_re  (b_re[n1]),
      .y_im  (b_im[n1])
    );
  end

endmodule

// Complex multiplier by a twiddle constant (16384 stands for 1.0), two
// real multipliers over two cycles
// The caller loads the operands into registers at edge X and holds a_* for
// two cycles. It presents w_a = w_re, w_b = w_im in the first cycle after X
// (ph high) and the swapped pair in the second. The products are registered
// at X + 1 (ar*wr, ai*wi) and X + 2 (ar*wi, ai*wr), and the rounded,
// saturated parts at X + 2 (real) and X + 3 (imaginary):
// y = sat(round(a * w, 14)), both valid in the cycle after X + 3.
// The caller raises unity in a cycle whose constant is 16384 and 0, in the
// order (16384, 0) if ph is high and in either order if ph is low. The
// products are then held and y takes the operand that the constant passes.

module fbr_synth_cmul #(
  parameter int AW = 18,  // operand width
  parameter int CW = 16,  // constant width
  parameter int OW = 18   // result width
) (
  input  logic                 clk,

  input  logic                 ph,     // first cycle after the operands were loaded
  input  logic                 unity,  // the constant is 16384 and 0 in this cycle
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [CW-1:0] w_a,
  input  logic signed [CW-1:0] w_b,

  output logic signed [OW-1:0] y_re,
  output logic signed [OW-1:0] y_im
);

  localparam int PW = AW + CW;  // product
  localparam int SW = PW + 1;   // sum of two products
  localparam int RW = SW - 14;  // after the shift

  localparam int HW = CW / 2;  // low half of the constant

  // Clear the constant at a unity rotation
  // The constant is the operand that the Booth multipliers recode, so a zero
  // constant selects no partial products and the multipliers stay still
  // while a_re and a_im change.
  logic signed [CW-1:0]     wa_used;
  logic signed [CW-1:0]     wb_used;

  assign wa_used = unity ? '0 : w_a;
  assign wb_used = unity ? '0 : w_b;

  // Split each product at bit HW of the constant. The halves are summed in
  // the next stage, so that a product never takes a whole cycle alone.
  logic signed [CW-HW-1:0]  wa_high;
  logic signed [HW:0]       wa_low;
  logic signed [CW-HW-1:0]  wb_high;
  logic signed [HW:0]       wb_low;

  assign wa_high = wa_used[CW-1:HW];
  assign wa_low  = {1'b0, wa_used[HW-1:0]};
  assign wb_high = wb_used[CW-1:HW];
  assign wb_low  = {1'b0, wb_used[HW-1:0]};

  logic signed [AW+CW-HW-1:0] m1_high;
  logic signed [AW+HW:0]      m1_low;
  logic signed [AW+CW-HW-1:0] m2_high;
  logic signed [AW+HW:0]      m2_low;
  logic                       ph1;

  // Partial products, held at a unity rotation
  always_ff @(posedge clk) begin
    if (!unity) begin
      m1_high <= a_re * wa_high;
      m1_low  <= a_re * wa_low;
      m2_high <= a_im * wb_high;
      m2_low  <= a_im * wb_low;
    end
    ph1 <= ph;
  end

  // Keep the operand that the unity constant passes
  // The copy is read at the next edge, so unity cycles in a row need only one.
  logic signed [AW-1:0]       unrotated;
  logic                       pass1;

  always_ff @(posedge clk) begin
    if (unity) begin
      unrotated <= w_a[CW-2] ? a_re : a_im;
    end
    pass1 <= unity;
  end

  // Join the halves
  logic signed [PW-1:0] m1;
  logic signed [PW-1:0] m2;

  assign m1 = (PW'(m1_high) <<< HW) + PW'(m1_low);
  assign m2 = (PW'(m2_high) <<< HW) + PW'(m2_low);

  // Real part m1 - m2 after the first cycle, imaginary part m1 + m2 after
  // the second; rounding constant added, arithmetic shift
  logic signed [PW-1:0] m2x;
  logic signed [SW-1:0] sum;
  logic        [RW-1:0] sh;

  assign m2x = ph1 ? ~m2 : m2;
  assign sum = m1 + m2x + (ph1 ? 8193 : 8192);
  assign sh  = sum[SW-1:14];

  function automatic logic [OW-1:0] sat(input logic [RW-1:0] v);
    if (&v[RW-1:OW-1] || ~|v[RW-1:OW-1]) begin
      return v[OW-1:0];
    end
    return v[RW-1] ? {1'b1, {(OW-1){1'b0}}} : {1'b0, {(OW-1){1'b1}}};
  endfunction

  // Pass the unrotated value where the products were held
  always_ff @(posedge clk) begin
    if (ph1) begin
      y_re <= pass1 ? sat(RW'(unrotated)) : sat(sh);
    end else begin
      y_im <= pass1 ? sat(RW'(unrotated)) : sat(sh);
    end
  end

endmodule

// Shift-register butterfly, reference model of the circular line proofs

module fbr_band_butterfly_shift #(
  parameter int DEPTH = 8,
  parameter int IN_W = 16,
  parameter int OUT_W = 17
) (
  input  logic                    clk,
  input  logic                    step,
  input  logic                    pair,
  input  logic                    rotate,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q
);

  // The lines are packed, because synthesis joins the entries of an unpacked
  // line of eight into wide memory words, and its flops then lose the
  // entries' names. Sums and differences are the same bits either way.
  logic [DEPTH-1:0][OUT_W-1:0] line_i;
  logic [DEPTH-1:0][OUT_W-1:0] line_q;
  logic signed [OUT_W-1:0] term_i;
  logic signed [OUT_W-1:0] term_q;

  // Multiply the input by -j
  assign term_i = rotate ? OUT_W'(in_q) : OUT_W'(in_i);
  assign term_q = rotate ? -OUT_W'(in_i) : OUT_W'(in_q);

  // Fill the line in the first half of a group, add and subtract in the second
  // Sums are formed in OUT_W bits with no extra carry bit, because every value
  // that is stored or passed on fits that width.
  always_ff @(posedge clk) begin
    if (step) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        line_i[index] <= line_i[index + 1];
        line_q[index] <= line_q[index + 1];
      end
      if (pair) begin
        out_i <= line_i[0] + term_i;
        out_q <= line_q[0] + term_q;
        line_i[DEPTH-1] <= line_i[0] - term_i;
        line_q[DEPTH-1] <= line_q[0] - term_q;
      end else begin
        out_i <= line_i[0];
        out_q <= line_q[0];
        line_i[DEPTH-1] <= term_i;
        line_q[DEPTH-1] <= term_q;
      end
    end
  end

endmodule

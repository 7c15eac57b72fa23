// Circular butterfly line proof

`ifndef BUTTERFLY
`define BUTTERFLY fbr_band_butterfly
`endif

module fbr_formal_butterfly_line #(
  parameter int DEPTH = 8,
  parameter int IN_W = 16,
  parameter int OUT_W = 17,
  parameter bit FILL = 1'b0
) (
  input  logic                   clk,
  input  logic                   step,
  input  logic                   pair,
  input  logic                   rotate,
  input  logic signed [IN_W-1:0] in_i,
  input  logic signed [IN_W-1:0] in_q
);

  logic signed [OUT_W-1:0] shift_out_i;
  logic signed [OUT_W-1:0] shift_out_q;
  logic signed [OUT_W-1:0] ring_out_i;
  logic signed [OUT_W-1:0] ring_out_q;

  fbr_band_butterfly_shift #(.DEPTH(DEPTH), .IN_W(IN_W), .OUT_W(OUT_W)) shift_line (
    .clk(clk), .step(step), .pair(pair), .rotate(rotate), .in_i(in_i), .in_q(in_q),
    .out_i(shift_out_i), .out_q(shift_out_q)
  );

  `BUTTERFLY #(.DEPTH(DEPTH), .IN_W(IN_W), .OUT_W(OUT_W)) ring_line (
    .clk(clk), .step(step), .pair(pair), .rotate(rotate), .in_i(in_i), .in_q(in_q),
    .out_i(ring_out_i), .out_q(ring_out_q)
  );

  // Locate the ring's head
  int head;

  if (DEPTH >= 4) begin : g_ring
    assign head = int'(ring_line.g_circular.pointer);
  end else begin : g_shift
    assign head = 0;
  end

  // Track the shift entries that no longer depend on the start state
  // With FILL low both lines start related, so every entry is clean from the
  // first edge. With FILL high they start unrelated, and an entry becomes
  // clean when it is written from the input alone or from a clean head.
  logic             first = 1'b1;
  logic [DEPTH-1:0] clean = FILL ? '0 : '1;
  logic             out_clean = !FILL;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (step) begin
      for (int j = 0; j < DEPTH - 1; j++) begin
        clean[j] <= clean[j + 1];
      end
      clean[DEPTH-1] <= !pair || clean[0];
      out_clean <= clean[0];
    end
  end

  // Relate shift entry j to ring entry head + j
  logic related;

  always_comb begin
    related = !out_clean || (shift_out_i == ring_out_i && shift_out_q == ring_out_q);
    for (int j = 0; j < DEPTH; j++) begin
      if (clean[j]) begin
        related &= shift_line.line_i[j] == ring_line.line_i[(head + j) % DEPTH];
        related &= shift_line.line_q[j] == ring_line.line_q[(head + j) % DEPTH];
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (related);
    end
    assert (related);
  end

  // Reach a fully clean line
  always_comb begin
    cover (FILL && out_clean && &clean);
  end

endmodule

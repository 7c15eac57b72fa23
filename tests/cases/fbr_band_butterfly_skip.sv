// Butterfly whose pointer skips the last entry, for the circular line proofs

module fbr_band_butterfly_skip #(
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
  logic signed [OUT_W-1:0] head_i;
  logic signed [OUT_W-1:0] head_q;
  logic signed [OUT_W-1:0] tail_i;
  logic signed [OUT_W-1:0] tail_q;

  // Multiply the input by -j
  assign term_i = rotate ? OUT_W'(in_q) : OUT_W'(in_i);
  assign term_q = rotate ? -OUT_W'(in_i) : OUT_W'(in_q);

  // Fill the line in the first half of a group, add and subtract in the second
  // Sums are formed in OUT_W bits with no extra carry bit, because every value
  // that is stored or passed on fits that width.
  assign tail_i = pair ? head_i - term_i : term_i;
  assign tail_q = pair ? head_q - term_q : term_q;

  always_ff @(posedge clk) begin
    if (step) begin
      if (pair) begin
        out_i <= head_i + term_i;
        out_q <= head_q + term_q;
      end else begin
        out_i <= head_i;
        out_q <= head_q;
      end
    end
  end

  // Lines of four or more entries are circular, so that a step writes one
  // entry in place of shifting them all. Shorter lines shift.
  if (DEPTH >= 4) begin : g_circular
    localparam int POINTER_W = $clog2(DEPTH);

    logic [POINTER_W-1:0] pointer;

    // Read the head at the pointer
    // The head is selected straight from the entry rather than loaded into a
    // register between steps, because the line steps on consecutive edges
    // during reset and at a band's first frame start.
    assign head_i = line_i[pointer];
    assign head_q = line_q[pointer];

    // Advance the pointer
    // It has no reset, because any start value gives the same delay. A
    // four-state simulation therefore keeps the pointer and the line unknown.
    always_ff @(posedge clk) begin
      if (step) begin
        pointer <= pointer == POINTER_W'(DEPTH - 2) ? '0 : pointer + 1'b1;
      end
    end

    // Overwrite the head, each entry under its own enable for its own clock gate
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (step && pointer == POINTER_W'(entry)) begin
          line_i[entry] <= tail_i;
          line_q[entry] <= tail_q;
        end
      end
    end
  end else begin : g_shift
    assign head_i = line_i[0];
    assign head_q = line_q[0];

    // Shift the line
    always_ff @(posedge clk) begin
      if (step) begin
        for (int index = 0; index < DEPTH - 1; index++) begin
          line_i[index] <= line_i[index + 1];
          line_q[index] <= line_q[index + 1];
        end
        line_i[DEPTH-1] <= tail_i;
        line_q[DEPTH-1] <= tail_q;
      end
    end
  end

endmodule

// Synthesis branches: twelve real multipliers and the output registers
// y[M][n] = sat16(round(sum over t of f[t] * u[M-t][n], 15)) for n = 2w
// (even) and n = 2w + 1 (odd), I and Q separately. History bank b holds
// frame M - t for the tap t that the coefficient path has selected for it.

module fbr_synth_branch (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst_n,

  input  logic             o_go,      // edge Y: word requested
  input  logic             o_valid,   // edge Y: output frame valid

  input  logic [2:0][63:0] h_data,    // edge Y + 4
  input  logic [2:0][15:0] f_even,    // edge Y + 4
  input  logic [2:0][15:0] f_odd,     // edge Y + 4

  output logic             syn_valid, // edge Y + 7
  output logic [15:0]      syn_i0,
  output logic [15:0]      syn_q0,
  output logic [15:0]      syn_i1,
  output logic [15:0]      syn_q1,

  output logic             valid_pending  // a valid word is in v_q
);

  // Valid travels with the word
  logic [6:1] v_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_q       <= '0;
      syn_valid <= 1'b0;
    end else begin
      v_q       <= {v_q[5:1], o_go && o_valid};
      syn_valid <= v_q[6];
    end
  end

  assign valid_pending = |v_q;

  // Products: part 0 I even, 1 Q even, 2 I odd, 3 Q odd, of history bank b
  logic [2:0][3:0][31:0] p_q;

  for (genvar b = 0; b < 3; b++) begin : g_mul
    for (genvar k = 0; k < 4; k++) begin : g_part
      logic signed [15:0] u;
      logic signed [15:0] f;

      // Register the operands next to the multiplier, because the tap
      // selection and the history read leave too little of the cycle.
      always_ff @(posedge datapath_clk) begin
        u <= h_data[b][16*k +: 16];
        f <= (k < 2) ? f_even[b] : f_odd[b];
      end

      always_ff @(posedge datapath_clk) begin
        p_q[b][k] <= u * f;
      end
    end
  end

  // Sum, round, saturate
  logic [3:0][15:0] y;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic signed [33:0] sum;
    logic        [18:0] sh;

    assign sum = 34'($signed(p_q[0][k])) + 34'($signed(p_q[1][k])) + 34'($signed(p_q[2][k]))
               + 34'sd16384;
    assign sh  = sum[33:15];
    assign y[k] = (sh[18:15] == 4'b0000 || sh[18:15] == 4'b1111) ? sh[15:0]
                : sh[18] ? 16'h8000 : 16'h7fff;
  end

  // Output registers, held while the datapath clock is stopped
  // syn_valid is low then, because the datapath gate closes only once v_q is
  // empty.
  always_ff @(posedge datapath_clk) begin
    syn_i0 <= y[0];
    syn_q0 <= y[1];
    syn_i1 <= y[2];
    syn_q1 <= y[3];
  end

endmodule

// Input registers and band combiner
// Takes one subchannel slot every other cycle, zeroes every band whose
// valid is low and forms the exact 4-point inverse DFT across the bands:
// A[n1] = sum over k1 of Y[k1] * (+j)^(n1*k1), 18 bits.

module fbr_synth_comb (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sub_first,
  input  logic [3:0]       sub_valid,
  input  logic [3:0][15:0] sub_i,
  input  logic [3:0][15:0] sub_q,
  input  logic [1:0]       synth_set,

  // A[n1] of one slot, two edges after the input register, held two cycles
  output logic [3:0][17:0] a_re,
  output logic [3:0][17:0] a_im,
  output logic             a_pres,   // a_* were loaded with a slot at the last edge
  output logic [3:0]       a_slot,   // its subchannel
  output logic             p_pres,   // a_* load at the next edge
  output logic [3:0]       p_slot,   // subchannel of the slot one stage before a_*

  // Frame information, from one edge after slot 15 to the next frame's slot 15
  output logic             f_any,    // some band was valid in the frame
  output logic [1:0]       f_set     // synthesis set of the frame
);

  // Input registers
  logic             first_q;
  logic [3:0]       valid_q;
  logic [3:0][15:0] i_q;
  logic [3:0][15:0] q_q;
  logic [1:0]       set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      valid_q <= '0;
      set_q   <= '0;
    end else begin
      first_q <= sub_first;
      valid_q <= sub_valid;
      if (sub_first) begin
        set_q <= synth_set;
      end
    end
  end

  // Position of the registered sample in its frame: 0 with sub_first, 32 idle
  logic [5:0] count_q;
  logic [5:0] pos;
  logic       present;

  assign pos     = first_q ? 6'd0 : count_q;
  assign present = !pos[0] && !pos[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 6'd32;
    end else if (pos[5] || pos == 6'd31) begin
      count_q <= 6'd32;
    end else begin
      count_q <= pos + 6'd1;
    end
  end

  // Load the input words only for a slot that is present after this edge
  // The combiner reads them only in that case. The load ignores reset, which
  // only adds loads.
  logic next_present;

  assign next_present = sub_first || (pos[0] && !pos[5] && pos != 6'd31);

  always_ff @(posedge clk) begin
    if (next_present) begin
      i_q <= sub_i;
      q_q <= sub_q;
    end
  end

  // Zero the bands that are not valid
  logic signed [15:0] y_re [4];
  logic signed [15:0] y_im [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      y_re[b] = valid_q[b] ? $signed(i_q[b]) : 16'sd0;
      y_im[b] = valid_q[b] ? $signed(q_q[b]) : 16'sd0;
    end
  end

  // First adder stage
  logic signed [16:0] p_re, p_im;  // Y0 + Y2
  logic signed [16:0] m_re, m_im;  // Y0 - Y2
  logic signed [16:0] r_re, r_im;  // Y1 + Y3
  logic signed [16:0] t_re, t_im;  // Y1 - Y3
  logic               pres1;
  logic [3:0]         slot1;
  logic               any1;
  logic [1:0]         set1;

  always_ff @(posedge clk) begin
    p_re <= y_re[0] + y_re[2];
    p_im <= y_im[0] + y_im[2];
    m_re <= y_re[0] - y_re[2];
    m_im <= y_im[0] - y_im[2];
    r_re <= y_re[1] + y_re[3];
    r_im <= y_im[1] + y_im[3];
    t_re <= y_re[1] - y_re[3];
    t_im <= y_im[1] - y_im[3];
    slot1 <= pos[4:1];
    any1  <= |valid_q;
    set1  <= set_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres1 <= 1'b0;
    end else begin
      pres1 <= present;
    end
  end

  // Frame validity: any band valid in any slot of the frame
  logic acc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_q <= 1'b0;
      f_any <= 1'b0;
      f_set <= '0;
    end else if (pres1) begin
      acc_q <= (slot1 != 4'd0 && acc_q) || any1;
      if (slot1 == 4'd15) begin
        f_any <= acc_q || any1;
        f_set <= set1;
      end
    end
  end

  // Second adder stage, held until the next slot
  // A0 = P + R, A1 = M + jT, A2 = P - R, A3 = M - jT
  logic signed [17:0] a0_re, a0_im, a1_re, a1_im, a2_re, a2_im, a3_re, a3_im;

  always_ff @(posedge clk) begin
    if (pres1) begin
      a0_re  <= p_re + r_re;
      a0_im  <= p_im + r_im;
      a1_re  <= m_re - t_im;
      a1_im  <= m_im + t_re;
      a2_re  <= p_re - r_re;
      a2_im  <= p_im - r_im;
      a3_re  <= m_re + t_im;
      a3_im  <= m_im - t_re;
      a_slot <= slot1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pres <= 1'b0;
    end else begin
      a_pres <= pres1;
    end
  end

  assign a_re   = {a3_re, a2_re, a1_re, a0_re};
  assign a_im   = {a3_im, a2_im, a1_im, a0_im};
  assign p_pres = pres1;
  assign p_slot = slot1;

endmodule

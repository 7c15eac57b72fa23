// Wideband output packing

module fbr_top_pack (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        syn_valid,
  input  logic [15:0] syn_i0,
  input  logic [15:0] syn_q0,
  input  logic [15:0] syn_i1,
  input  logic [15:0] syn_q1,

  output logic [47:0] wb_data,
  output logic        wb_valid
);

  logic [47:0] data_q;
  logic        valid_q;

  // Round off four bits and clamp to 12 bits
  function automatic logic [11:0] narrow(input logic [15:0] value);
    logic [16:0] sum;
    logic [12:0] rounded;
    sum     = {value[15], value} + 17'd8;
    rounded = sum[16:4];
    if (rounded[12] == rounded[11]) begin
      return rounded[11:0];
    end else if (rounded[12]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    data_q <= {narrow(syn_q1), narrow(syn_i1), narrow(syn_q0), narrow(syn_i0)};
  end

  // Keep the valid flag on the root clock
  // The synthesis gate can power up closed and then opens only after the first reset
  // edge, which wb_valid must not miss. The gate closes only after the drain, so
  // syn_valid is low whenever the gate is closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= syn_valid;
    end
  end

  assign wb_data  = data_q;
  assign wb_valid = valid_q;

endmodule

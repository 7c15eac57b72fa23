// Band input alignment

module fbr_top_align #(
  parameter int ALIGN_LEAD = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,

  input  logic       update,
  input  logic       hold,
  input  logic [3:0] delay,

  output logic       port_valid_q,
  output logic       smp_valid,
  output logic [9:0] smp_i,
  output logic [9:0] smp_q
);

  localparam logic LEAD_ODD = ALIGN_LEAD % 2 == 1;

  logic [9:0]  port_i_q;
  logic [9:0]  port_q_q;

  logic [15:0] ring_valid_q;
  logic [9:0]  ring_i_q [16];
  logic [9:0]  ring_q_q [16];
  logic [3:0]  write_ptr_q;
  logic [3:0]  read_ptr_q;
  logic        bypass_q;

  logic        phase;
  logic [4:0]  total;

  logic        out_valid_q;
  logic [9:0]  out_i_q;
  logic [9:0]  out_q_q;

  // Register the port sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_i_q <= in_i;
    port_q_q <= in_q;
  end

  // Write the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      ring_valid_q <= '0;
    end else begin
      write_ptr_q               <= write_ptr_q + 4'd1;
      ring_valid_q[write_ptr_q] <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ring_i_q[write_ptr_q] <= port_i_q;
    ring_q_q[write_ptr_q] <= port_q_q;
  end

  // Choose the phase bit while the band is disabled
  // The update edge lies ALIGN_LEAD edges before a boundary, and the valid flag alternates,
  // so the register value at that edge tells which delay parity lands on a valid sample.
  // The decoder refuses an enable whose choice differs from the phase bit of the bands
  // already enabled, so an enabled band always runs on the common bit.
  assign phase = port_valid_q ^ delay[0] ^ LEAD_ODD;

  assign total = {1'b0, delay} + {4'd0, phase};

  // Keep the read pointer D entries behind the write pointer
  // A delay of 16 reads the entry about to be overwritten, and a delay of 0 bypasses the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      bypass_q   <= 1'b1;
    end else if (update && !hold) begin
      read_ptr_q <= write_ptr_q + 4'd1 - total[3:0];
      bypass_q   <= total == '0;
    end else begin
      read_ptr_q <= read_ptr_q + 4'd1;
    end
  end

  // Read the aligned sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (bypass_q) begin
      out_valid_q <= port_valid_q;
    end else begin
      out_valid_q <= ring_valid_q[read_ptr_q];
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_q) begin
      out_i_q <= port_i_q;
      out_q_q <= port_q_q;
    end else begin
      out_i_q <= ring_i_q[read_ptr_q];
      out_q_q <= ring_q_q[read_ptr_q];
    end
  end

  assign smp_valid = out_valid_q;
  assign smp_i     = out_i_q;
  assign smp_q     = out_q_q;

endmodule

// Configuration input buffer

module fbr_top_cfg_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,

  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);

  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic [31:0] tail_data_q;
  logic        ready_q;

  logic        push;
  logic        pop;
  logic        head_free;
  logic        tail_valid;
  logic        tail_valid_next;

  assign push = cfg_valid && ready_q;
  assign pop  = head_valid_q && word_ready;

  // The tail holds a word exactly when the head does and the port is not ready, so it
  // needs no flag of its own. In reset both flags are low and the tail reads as empty.
  assign tail_valid = head_valid_q && !ready_q;

  assign head_free       = !head_valid_q || pop;
  assign tail_valid_next = !pop && (tail_valid || (head_valid_q && push));

  // Count the held words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q && !pop) || tail_valid || push;
      ready_q      <= !tail_valid_next;
    end
  end

  // Capture the port word where it would land
  // Only the flags depend on cfg_valid. A word captured without it is never marked valid.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data_q <= tail_valid ? tail_data_q : cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      tail_data_q <= cfg_data;
    end
  end

  assign cfg_ready  = ready_q;
  assign word_data  = head_data_q;
  assign word_valid = head_valid_q;

endmodule

// Acknowledge queue

module fbr_top_ack_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [15:0] push_word,
  input  logic        push_phase,
  output logic        room_next,

  output logic [31:0] ack_data,
  output logic        ack_valid,
  input  logic        ack_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0][15:0] word_q;
  logic                   pop;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0][15:0] shifted_word;
  logic [DEPTH-1:0]       insert;
  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH-1:0]       phase_q;
  logic [DEPTH:0]         held_phase;

  assign pop = valid_q[0] && ack_ready;

  // Shift out the head on a pop
  always_comb begin
    shifted_valid = pop ? {1'b0, valid_q[DEPTH-1:1]} : valid_q;
    shifted_word  = pop ? {16'd0, word_q[DEPTH-1:1]} : word_q;
  end

  // Insert behind the last valid entry
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot == 0) begin
        insert[slot] = push && !shifted_valid[0];
      end else begin
        insert[slot] = push && shifted_valid[slot - 1] && !shifted_valid[slot];
      end
    end
  end

  assign valid_next = shifted_valid | insert;
  assign room_next  = !valid_next[DEPTH - 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (insert[slot]) begin
        word_q[slot] <= push_word;
      end else begin
        word_q[slot] <= shifted_word[slot];
      end
    end
  end

  // Carry the phase bit of each entry
  // A free entry follows the bit offered with the next push, so the entry that a push
  // fills holds that push's bit. The entries carry no reset for the same reason.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      held_phase[slot] = valid_q[slot] ? phase_q[slot] : push_phase;
    end
    held_phase[DEPTH] = push_phase;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      phase_q[slot] <= pop ? held_phase[slot + 1] : held_phase[slot];
    end
  end

  assign ack_valid = valid_q[0];
  assign ack_data  = {word_q[0], 15'd0, phase_q[0]};

endmodule

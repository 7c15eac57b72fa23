// Band subchannel gain

module fbr_band_gain (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst_n,

  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,
  input  logic [4:0]         frame_phase,
  input  logic               frame_present,
  input  logic               frame_valid,
  input  logic [1:0]         frame_profile,

  input  logic               write_request,
  input  logic [5:0]         write_addr,
  input  logic [27:0]        write_data,
  output logic               write_issue,
  output logic               memory_write,

  output logic               sub_valid,
  output logic               sub_first,
  output logic signed [15:0] sub_i,
  output logic signed [15:0] sub_q,

  output logic               valid_pending
);

  // Frame phases of the schedule
  // The frame settings are handed on three times because each copy is held
  // for one frame period and the last output of a frame leaves 99 cycles
  // after its boundary.
  localparam logic [4:0] HOLD_PHASE = 5'd30;
  localparam logic [4:0] LOOKUP_PHASE = 5'd28;
  localparam logic [4:0] FIRST_READ_PHASE = 5'd29;
  localparam logic [4:0] OUTPUT_PHASE = 5'd2;
  localparam logic [4:0] FIRST_OUTPUT_PHASE = 5'd3;

  logic                held_present;
  logic                held_valid;
  logic [1:0]          held_profile;
  logic                lookup_present;
  logic [1:0]          lookup_profile;
  logic                lookup_valid;
  logic                output_present;
  logic                output_valid;

  logic [4:0]          read_step;
  logic                gain_read;
  logic                gain_enable;
  logic                gain_write;
  logic [5:0]          gain_addr;
  logic [27:0]         gain_wdata;
  logic [27:0]         gain_rdata;
  logic                word_capture;
  logic [27:0]         gain_word;

  logic signed [13:0]  gain_a;
  logic signed [13:0]  gain_b;
  logic signed [29:0]  product_ii;
  logic signed [29:0]  product_qq;
  logic signed [29:0]  product_iq;
  logic signed [29:0]  product_qi;
  logic signed [30:0]  sum_i;
  logic signed [30:0]  sum_q;

  function automatic logic signed [15:0] saturate16(input logic signed [30:0] value);
    if (value > 31'sd32767) begin
      return 16'sd32767;
    end else if (value < -31'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Hand the frame settings along
  // The frame flags, the memory port and the output flags stay on clk, so that
  // the port's reads and writes, sub_valid and sub_first keep to the frame
  // phase while the datapath clock is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_present <= 1'b0;
      held_valid <= 1'b0;
      lookup_present <= 1'b0;
      lookup_valid <= 1'b0;
      output_present <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (frame_phase == HOLD_PHASE) begin
        held_present <= frame_present;
        held_valid <= frame_valid;
      end
      if (frame_phase == LOOKUP_PHASE) begin
        lookup_present <= held_present;
        lookup_valid <= held_valid;
      end
      if (frame_phase == OUTPUT_PHASE) begin
        output_present <= lookup_present;
        output_valid <= lookup_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_phase == HOLD_PHASE) begin
      held_profile <= frame_profile;
    end
    if (frame_phase == LOOKUP_PHASE) begin
      lookup_profile <= held_profile;
    end
  end

  // Gain memory port, reads on every other cycle of a frame
  assign read_step = frame_phase - FIRST_READ_PHASE;
  assign gain_read = lookup_present && !read_step[0];
  assign write_issue = write_request && !gain_read;
  assign memory_write = gain_enable && gain_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_enable <= 1'b0;
      gain_write <= 1'b0;
      word_capture <= 1'b0;
    end else begin
      gain_enable <= gain_read || write_request;
      gain_write <= write_issue;
      word_capture <= gain_enable && !gain_write;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_read) begin
      gain_addr <= {lookup_profile, read_step[4:1]};
    end else if (write_request) begin
      gain_addr <= write_addr;
    end
    if (write_issue) begin
      gain_wdata <= write_data;
    end
  end

  fbr_ram_64x28 u_gain_ram (
    .clk    (clk),
    .enable (gain_enable),
    .write  (gain_write),
    .addr   (gain_addr),
    .wdata  (gain_wdata),
    .rdata  (gain_rdata)
  );

  always_ff @(posedge datapath_clk) begin
    if (word_capture) begin
      gain_word <= gain_rdata;
    end
  end

  // Pair gi with I and gq with Q on even phases, swap them on odd phases
  always_ff @(posedge datapath_clk) begin
    if (frame_phase[0]) begin
      gain_a <= gain_word[27:14];
      gain_b <= gain_word[13:0];
    end else begin
      gain_a <= gain_word[13:0];
      gain_b <= gain_word[27:14];
    end
  end

  // Multiply, I products on odd phases and Q products on even phases
  always_ff @(posedge datapath_clk) begin
    if (frame_phase[0]) begin
      product_ii <= bin_i * gain_a;
      product_qq <= bin_q * gain_b;
    end else begin
      product_iq <= bin_i * gain_a;
      product_qi <= bin_q * gain_b;
    end
  end

  // Round, saturate and drive the outputs
  assign sum_i = 31'(product_ii) - 31'(product_qq) + 31'sd2048;
  assign sum_q = 31'(product_iq) + 31'(product_qi) + 31'sd2048;

  always_ff @(posedge datapath_clk) begin
    if (frame_phase[0]) begin
      sub_i <= saturate16(sum_i >>> 12);
      sub_q <= saturate16(sum_q >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_first <= 1'b0;
      sub_valid <= 1'b0;
    end else begin
      sub_first <= output_present && frame_phase == FIRST_OUTPUT_PHASE;
      sub_valid <= output_valid && frame_phase[0];
    end
  end

  // Keep the datapath clocked until the last valid frame is out
  // sub_valid is left out, because it is only high while output_valid is.
  assign valid_pending = held_valid || lookup_valid || output_valid;

endmodule

// Band 16-point transform

module fbr_band_transform (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] branch_i,
  input  logic signed [15:0] branch_q,
  input  logic [4:0]         frame_phase,

  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q
);

  // Frame phases at which each stage takes its stream position 0
  // Every stage steps on the frame phase rather than on a data strobe, so the
  // last frame before a stop still drains through the delay lines.
  localparam logic [4:0] FIRST_STEP_PHASE = 5'd8;
  localparam logic [4:0] SECOND_STEP_PHASE = 5'd25;
  localparam logic [4:0] TWIDDLE_PHASE = 5'd1;
  localparam logic [4:0] THIRD_STEP_PHASE = 5'd5;
  localparam logic [4:0] FOURTH_STEP_PHASE = 5'd10;
  localparam logic [4:0] WRITE_PHASE = 5'd13;

  // Reorder buffer frame turns
  localparam logic [4:0] LAST_WRITE_PHASE = 5'd11;
  localparam logic [4:0] READ_TURN_PHASE = 5'd31;

  logic [4:0]         first_step;
  logic [4:0]         second_step;
  logic [4:0]         twiddle_step;
  logic [4:0]         third_step;
  logic [4:0]         fourth_step;
  logic [4:0]         write_step;

  logic signed [16:0] u_i;
  logic signed [16:0] u_q;
  logic signed [17:0] a_i;
  logic signed [17:0] a_q;

  logic [1:0]         twiddle_n2;
  logic [1:0]         twiddle_k1;
  logic [3:0]         exponent;
  logic signed [15:0] twiddle_a;
  logic signed [15:0] twiddle_b;
  logic               twiddle_unity;
  logic               twiddle_odd;
  logic signed [33:0] product_a;
  logic signed [33:0] product_b;
  logic               product_unity;
  logic               product_odd;
  logic signed [17:0] unrotated;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [17:0] b_i;
  logic signed [17:0] b_q;

  logic signed [18:0] c_i;
  logic signed [18:0] c_q;
  logic signed [19:0] x_i;
  logic signed [19:0] x_q;

  logic [3:0]         write_addr;
  logic [3:0]         read_addr;
  logic               write_flip;
  logic               read_flip;
  logic [31:0]        reorder [16];
  logic [31:0]        read_word;

  function automatic logic signed [17:0] saturate18(input logic signed [34:0] value);
    if (value > 35'sd131071) begin
      return 18'sd131071;
    end else if (value < -35'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] twiddle_cos(input logic [3:0] power);
    case (power)
      4'd1: return 16'sd15137;
      4'd2: return 16'sd11585;
      4'd3: return 16'sd6270;
      4'd4: return 16'sd0;
      4'd6: return -16'sd11585;
      4'd9: return -16'sd15137;
      default: return 16'sd16384;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_sin(input logic [3:0] power);
    case (power)
      4'd1: return -16'sd6270;
      4'd2: return -16'sd11585;
      4'd3: return -16'sd15137;
      4'd4: return -16'sd16384;
      4'd6: return -16'sd11585;
      4'd9: return 16'sd6270;
      default: return 16'sd0;
    endcase
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  assign first_step = frame_phase - FIRST_STEP_PHASE;
  assign second_step = frame_phase - SECOND_STEP_PHASE;
  assign twiddle_step = frame_phase - TWIDDLE_PHASE;
  assign third_step = frame_phase - THIRD_STEP_PHASE;
  assign fourth_step = frame_phase - FOURTH_STEP_PHASE;
  assign write_step = frame_phase - WRITE_PHASE;

  // First radix-4 stage over n1, branches 8 and then 4 apart
  fbr_band_butterfly #(
    .DEPTH (8),
    .IN_W  (16),
    .OUT_W (17)
  ) u_first (
    .clk    (clk),
    .step   (!first_step[0]),
    .pair   (first_step[4]),
    .rotate (1'b0),
    .in_i   (branch_i),
    .in_q   (branch_q),
    .out_i  (u_i),
    .out_q  (u_q)
  );

  fbr_band_butterfly #(
    .DEPTH (4),
    .IN_W  (17),
    .OUT_W (18)
  ) u_second (
    .clk    (clk),
    .step   (!second_step[0]),
    .pair   (second_step[3]),
    .rotate (second_step[4] && second_step[3]),
    .in_i   (u_i),
    .in_q   (u_q),
    .out_i  (a_i),
    .out_q  (a_q)
  );

  // Twiddle constants, k1 in the order 0, 2, 1, 3 and n2 within each k1
  assign twiddle_n2 = twiddle_step[2:1];
  assign twiddle_k1 = {twiddle_step[3], twiddle_step[4]};
  assign exponent = {2'b00, twiddle_n2} * {2'b00, twiddle_k1};

  // Pair the constants for I on odd phases and for Q on even phases
  // At a unity rotation both constants are cleared instead. The constant is
  // the operand that the Booth multiplier recodes, so a zero constant selects
  // no partial products and the multiplier stays still while a_i and a_q move.
  always_ff @(posedge clk) begin
    if (exponent == 4'd0) begin
      twiddle_a <= 16'sd0;
      twiddle_b <= 16'sd0;
    end else if (frame_phase[0]) begin
      twiddle_a <= twiddle_cos(exponent);
      twiddle_b <= twiddle_sin(exponent);
    end else begin
      twiddle_a <= twiddle_sin(exponent);
      twiddle_b <= twiddle_cos(exponent);
    end
    twiddle_unity <= exponent == 4'd0;
    twiddle_odd <= frame_phase[0];
  end

  // Multiply, holding the products at a unity rotation
  always_ff @(posedge clk) begin
    if (!twiddle_unity) begin
      product_a <= a_i * twiddle_a;
      product_b <= a_q * twiddle_b;
    end
  end

  // Keep the operand that the unity constant passes
  // An odd phase pairs (1, 0) and passes a_i, an even phase pairs (0, 1) and
  // passes a_q. The copy is taken with the products, so each copy is read at
  // the next edge and unity samples in a row never overwrite one too early.
  always_ff @(posedge clk) begin
    if (twiddle_unity) begin
      unrotated <= twiddle_odd ? a_i : a_q;
    end
    product_unity <= twiddle_unity;
    product_odd <= twiddle_odd;
  end

  // Round and saturate, I on odd phases and Q on even phases
  assign sum_i = 35'(product_a) - 35'(product_b) + 35'sd8192;
  assign sum_q = 35'(product_a) + 35'(product_b) + 35'sd8192;

  // Pass the unrotated value where the products were held
  // The values are those of the unity products. I from an even-phase pair is
  // -a_q, saturated, which only a frame restart on an even phase can select.
  always_ff @(posedge clk) begin
    if (frame_phase[0]) begin
      if (!product_unity) begin
        b_i <= saturate18(sum_i >>> 14);
      end else if (product_odd) begin
        b_i <= unrotated;
      end else begin
        b_i <= saturate18(-35'(unrotated));
      end
    end else begin
      b_q <= product_unity ? unrotated : saturate18(sum_q >>> 14);
    end
  end

  // Second radix-4 stage over n2, stream elements 2 and then 1 apart
  fbr_band_butterfly #(
    .DEPTH (2),
    .IN_W  (18),
    .OUT_W (19)
  ) u_third (
    .clk    (clk),
    .step   (!third_step[0]),
    .pair   (third_step[2]),
    .rotate (1'b0),
    .in_i   (b_i),
    .in_q   (b_q),
    .out_i  (c_i),
    .out_q  (c_q)
  );

  fbr_band_butterfly #(
    .DEPTH (1),
    .IN_W  (19),
    .OUT_W (20)
  ) u_fourth (
    .clk    (clk),
    .step   (!fourth_step[0]),
    .pair   (fourth_step[1]),
    .rotate (fourth_step[2] && fourth_step[1]),
    .in_i   (c_i),
    .in_q   (c_q),
    .out_i  (x_i),
    .out_q  (x_q)
  );

  // Reorder from bit-reversed to natural order in one buffer
  // Frames alternate between sequential and bit-reversed write addresses, so
  // each write lands in the entry that the previous frame has just read.
  assign write_addr = write_flip ? reverse4(write_step[4:1]) : write_step[4:1];
  assign read_addr = read_flip ? frame_phase[4:1] : reverse4(frame_phase[4:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flip <= 1'b0;
      read_flip <= 1'b0;
    end else begin
      if (frame_phase == LAST_WRITE_PHASE) begin
        write_flip <= !write_flip;
      end
      if (frame_phase == READ_TURN_PHASE) begin
        read_flip <= write_flip;
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_reorder
    always_ff @(posedge clk) begin
      if (!write_step[0] && write_addr == 4'(entry)) begin
        reorder[entry] <= {saturate16(x_q), saturate16(x_i)};
      end
    end
  end

  assign read_word = reorder[read_addr];

  always_ff @(posedge clk) begin
    if (!frame_phase[0]) begin
      bin_i <= read_word[15:0];
      bin_q <= read_word[31:16];
    end
  end

endmodule

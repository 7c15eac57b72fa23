// Band branch filter

module fbr_band_filter #(
  parameter int TAPS = 4,
  parameter int SLOT_W = 2
) (
  input  logic                      clk,
  input  logic                      datapath_clk,
  input  logic                      rst_n,

  input  logic                      sample_valid,
  input  logic [3:0]                sample_branch,
  input  logic [SLOT_W-1:0]         sample_slot,
  input  logic [2:0]                frame_set,

  output logic [3:0]                history_row,
  output logic                      history_part,
  input  logic [TAPS*10-1:0]        history_data,

  input  logic                      write_request,
  input  logic [6:0]                write_addr,
  input  logic [63:0]               write_data,
  output logic                      write_issue,
  output logic                      memory_write,

  output logic signed [15:0]        branch_i,
  output logic signed [15:0]        branch_q
);

  localparam int CW = (64 / TAPS < 16) ? 64 / TAPS : 16;
  localparam int PRODUCT_W = CW + 10;
  localparam int SUM_W = PRODUCT_W + 4;
  localparam int SHIFT = CW - 3;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1) <<< (SHIFT - 1);
  localparam logic signed [SUM_W-1:0] MAX16 = SUM_W'(32767);
  localparam logic signed [SUM_W-1:0] MIN16 = -SUM_W'(32768);

  logic                        coef_enable;
  logic                        coef_write;
  logic [6:0]                  coef_addr;
  logic [63:0]                 coef_wdata;
  logic [63:0]                 coef_rdata;
  logic [TAPS*CW-1:0]          coef_word;

  logic                        addr_valid;
  logic [3:0]                  addr_branch;
  logic [SLOT_W-1:0]           addr_slot;
  logic                        read_valid;
  logic [3:0]                  read_branch;
  logic [SLOT_W-1:0]           read_slot;
  logic                        word_valid;
  logic [3:0]                  word_branch;
  logic [SLOT_W-1:0]           word_slot;
  logic                        operand_valid;
  logic                        product_valid;
  logic                        sum_valid;
  logic                        real_valid;

  logic signed [9:0]           sample_operand [TAPS];
  logic signed [CW-1:0]        coef_operand [TAPS];
  logic signed [PRODUCT_W-1:0] product [TAPS];
  logic signed [SUM_W-1:0]     total;
  logic signed [SUM_W-1:0]     sum;
  logic signed [SUM_W-1:0]     scaled;
  logic signed [15:0]          clipped;

  // Coefficient memory port
  // A branch read always wins, because it comes at most every other cycle
  // and the write can take the next one.
  assign write_issue = write_request && !sample_valid;
  assign memory_write = coef_enable && coef_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      coef_enable <= sample_valid || write_request;
      coef_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      coef_addr <= {frame_set, sample_branch};
    end else if (write_request) begin
      coef_addr <= write_addr;
    end
    if (write_issue) begin
      coef_wdata <= write_data;
    end
  end

  fbr_ram_128x64 u_coef_ram (
    .clk    (clk),
    .enable (coef_enable),
    .write  (coef_write),
    .addr   (coef_addr),
    .wdata  (coef_wdata),
    .rdata  (coef_rdata)
  );

  always_ff @(posedge datapath_clk) begin
    if (read_valid) begin
      coef_word <= coef_rdata[TAPS*CW-1:0];
    end
  end

  // Track each branch through the memory and multiply stages
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      real_valid <= 1'b0;
    end else begin
      addr_valid <= sample_valid;
      read_valid <= addr_valid;
      word_valid <= read_valid;
      operand_valid <= word_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      real_valid <= sum_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (sample_valid) begin
      addr_branch <= sample_branch;
      addr_slot <= sample_slot;
    end
    if (addr_valid) begin
      read_branch <= addr_branch;
      read_slot <= addr_slot;
    end
    if (read_valid) begin
      word_branch <= read_branch;
      word_slot <= read_slot;
    end
  end

  // Read I in the first cycle of a branch and Q in the second
  assign history_row = word_branch;
  assign history_part = operand_valid;

  for (genvar slot = 0; slot < TAPS; slot++) begin : g_tap
    // Align the taps to the circular history
    always_ff @(posedge datapath_clk) begin
      if (word_valid) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (word_slot == SLOT_W'((slot + tap) % TAPS)) begin
            coef_operand[slot] <= coef_word[CW*tap +: CW];
          end
        end
      end
    end

    always_ff @(posedge datapath_clk) begin
      if (word_valid || operand_valid) begin
        sample_operand[slot] <= history_data[10*slot +: 10];
      end
    end

    // Multiply
    always_ff @(posedge datapath_clk) begin
      if (operand_valid || product_valid) begin
        product[slot] <= sample_operand[slot] * coef_operand[slot];
      end
    end
  end

  // Sum the taps with the rounding offset
  always_comb begin
    total = ROUND;
    for (int slot = 0; slot < TAPS; slot++) begin
      total = total + SUM_W'(product[slot]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (product_valid || sum_valid) begin
      sum <= total;
    end
  end

  // Scale and saturate
  assign scaled = sum >>> SHIFT;

  always_comb begin
    if (scaled > MAX16) begin
      clipped = 16'sh7fff;
    end else if (scaled < MIN16) begin
      clipped = 16'sh8000;
    end else begin
      clipped = scaled[15:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (sum_valid) begin
      branch_i <= clipped;
    end
    if (real_valid) begin
      branch_q <= clipped;
    end
  end

endmodule

// Coefficient banks and configuration write port of the synthesis partition
// Two single-port 128x64 banks, even and odd branches, address 32*set + pair,
// tap t in bits 16t+15:16t. Both are read every cycle of an output frame. A
// configuration write is registered at the banks' pins when it is taken,
// written at the next edge (the read of that cycle is lost), and cfg_done
// is high for the cycle after that edge.

module fbr_synth_coef (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic             cfg_sel,
  input  logic [6:0]       cfg_addr,
  input  logic [63:0]      cfg_data,
  output logic             cfg_done,

  // read of pair rd_word in set rd_set (edge Y), taps at edge Y + 4
  input  logic             rd_go,
  input  logic [1:0]       rd_set,
  input  logic [4:0]       rd_word,
  input  logic [2:0][1:0]  rd_tap,   // tap for each history bank

  output logic [2:0][15:0] f_even,   // tap of output 2w for history bank b
  output logic [2:0][15:0] f_odd     // tap of output 2w + 1 for history bank b
);

  logic xfer;

  assign xfer = cfg_valid && cfg_ready;

  // Registers at the banks' pins
  logic        en_e_q, we_e_q, en_o_q, we_o_q;
  logic [6:0]  addr_e_q, addr_o_q;
  logic [63:0] wd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_e_q    <= 1'b0;
      we_e_q    <= 1'b0;
      en_o_q    <= 1'b0;
      we_o_q    <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_done  <= 1'b0;
    end else begin
      en_e_q    <= rd_go || (xfer && !cfg_sel);
      we_e_q    <= xfer && !cfg_sel;
      en_o_q    <= rd_go || (xfer && cfg_sel);
      we_o_q    <= xfer && cfg_sel;
      cfg_done  <= we_e_q || we_o_q;
      cfg_ready <= !xfer && !we_e_q && !we_o_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_e_q <= (xfer && !cfg_sel) ? cfg_addr : {rd_set, rd_word};
    addr_o_q <= (xfer && cfg_sel) ? cfg_addr : {rd_set, rd_word};
  end

  // Write data, one word for both banks, loaded with each write
  always_ff @(posedge clk) begin
    if (xfer) begin
      wd_q <= cfg_data;
    end
  end

  logic [63:0] rd_e, rd_o;

  fbr_ram_128x64 u_even (
    .clk    (clk),
    .enable (en_e_q),
    .write  (we_e_q),
    .addr   (addr_e_q),
    .wdata  (wd_q),
    .rdata  (rd_e)
  );

  fbr_ram_128x64 u_odd (
    .clk    (clk),
    .enable (en_o_q),
    .write  (we_o_q),
    .addr   (addr_o_q),
    .wdata  (wd_q),
    .rdata  (rd_o)
  );

  // Output registers
  logic [63:0] rd_e_q, rd_o_q;

  always_ff @(posedge clk) begin
    rd_e_q <= rd_e;
    rd_o_q <= rd_o;
  end

  // Tap selection travels with the read
  logic [2:0][1:0] tap1, tap2, tap3;

  always_ff @(posedge clk) begin
    tap1 <= rd_tap;
    tap2 <= tap1;
    tap3 <= tap2;
  end

  function automatic logic [15:0] pick(input logic [63:0] word, input logic [1:0] t);
    case (t)
      2'd0:    return word[15:0];
      2'd1:    return word[31:16];
      default: return word[47:32];
    endcase
  endfunction

  // Multiplier operand registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      f_even[b] <= pick(rd_e_q, tap3[b]);
      f_odd[b]  <= pick(rd_o_q, tap3[b]);
    end
  end

endmodule

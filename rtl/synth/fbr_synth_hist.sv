// History banks of the synthesis partition
// Three two-port 64x64 banks. Frame m is written to bank m mod 3, half
// (m div 3) mod 2, word w at address 32*half + w; word w holds u[2w] in bits
// 31:0 and u[2w+1] in bits 63:32, I below Q. Every bank input comes from a
// register next to the bank, and every bank output is registered next to it
// (zero when the frame read from that bank was not valid).

module fbr_synth_hist (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst_n,

  // write of one word, registered here
  input  logic             wr_go,
  input  logic             wr_hi,     // word 2*n2 + 1: u[4*n2 + 2] and u[4*n2 + 3]
  input  logic [1:0]       wr_bank,
  input  logic [5:0]       wr_addr,
  input  logic [3:0][15:0] u_re,      // u[4*n2 + n1] from transform n1
  input  logic [3:0][15:0] u_im,

  // read of word rd_word from every bank (edge Y), data at edge Y + 4
  input  logic             rd_go,
  input  logic [4:0]       rd_word,
  input  logic [2:0]       rd_half,
  input  logic [2:0]       rd_keep,

  output logic [2:0][63:0] h_data
);

  // Read request, one edge on its way to the banks
  logic       go_a;
  logic [4:0] word_a;
  logic [2:0] half_a;
  logic [2:0] keep_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_a <= 1'b0;
    end else begin
      go_a <= rd_go;
    end
  end

  always_ff @(posedge clk) begin
    word_a <= rd_word;
    half_a <= rd_half;
    keep_a <= rd_keep;
  end

  logic [63:0] wdata;

  assign wdata = wr_hi ? {u_im[3], u_re[3], u_im[2], u_re[2]}
                       : {u_im[1], u_re[1], u_im[0], u_re[0]};

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic        wen_q;
    logic [5:0]  waddr_q;
    logic [63:0] wdata_q;
    logic        ren_q;
    logic [5:0]  raddr_q;
    logic        keep_b;
    logic        keep_c;
    logic [63:0] rdata;

    // Registers at the bank's pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        wen_q <= wr_go && wr_bank == 2'(b);
        ren_q <= go_a;
      end
    end

    always_ff @(posedge clk) begin
      waddr_q <= wr_addr;
      raddr_q <= {half_a[b], word_a};
    end

    // Take the write data on the datapath clock
    // While that clock is stopped, the bank still writes the words of frames
    // marked invalid, with held data. Those words read as zero, and a valid
    // frame writes every word of its half before the word is read.
    always_ff @(posedge datapath_clk) begin
      wdata_q <= wdata;
    end

    fbr_regfile_64x64 u_bank (
      .clk        (clk),
      .read       (ren_q),
      .read_addr  (raddr_q),
      .rdata      (rdata),
      .write      (wen_q),
      .write_addr (waddr_q),
      .wdata      (wdata_q)
    );

    // Output register
    always_ff @(posedge datapath_clk) begin
      keep_b    <= keep_a[b];
      keep_c    <= keep_b;
      h_data[b] <= keep_c ? rdata : 64'd0;
    end
  end

endmodule

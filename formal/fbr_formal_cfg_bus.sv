// Partition write bus proof

module fbr_formal_cfg_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  input  logic        ack_room_next,
  input  logic        frame_update,
  input  logic        align_update,
  input  logic [3:0]  port_valid_q,
  input  logic        drained,

  input  logic [3:0]  band_cfg_ready,
  input  logic [3:0]  band_cfg_done,
  input  logic        synth_cfg_ready,
  input  logic        synth_cfg_done
);

  localparam int PARTS = 5;
  localparam int BUS_BITS = 72;

  logic [3:0]          band_cfg_valid;
  logic                synth_cfg_valid;
  logic                part_cfg_sel;
  logic [6:0]          part_cfg_addr;
  logic [63:0]         part_cfg_data;

  logic [PARTS-1:0]    valid;
  logic [BUS_BITS-1:0] bus;

  logic                started = 1'b0;
  logic                rst_n_q;
  logic [PARTS-1:0]    valid_q;
  logic [BUS_BITS-1:0] bus_q;
  logic [2:1]          changed_q;

  // Decoder as instantiated in fbr_top, every input free
  fbr_top_decoder #(
    .ALIGN_LEAD (8)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_data         (cfg_data),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (),
    .ack_push         (),
    .ack_word         (),
    .ack_room_next    (ack_room_next),
    .frame_update     (frame_update),
    .align_update     (align_update),
    .port_valid_q     (port_valid_q),
    .drained          (drained),
    .band_cfg_valid   (band_cfg_valid),
    .band_cfg_ready   (band_cfg_ready),
    .band_cfg_done    (band_cfg_done),
    .synth_cfg_valid  (synth_cfg_valid),
    .synth_cfg_ready  (synth_cfg_ready),
    .synth_cfg_done   (synth_cfg_done),
    .part_cfg_sel     (part_cfg_sel),
    .part_cfg_addr    (part_cfg_addr),
    .part_cfg_data    (part_cfg_data),
    .band_en          (),
    .enable_pending   (),
    .band_delay       (),
    .coef_set         (),
    .gain_profile     (),
    .frame_synth_set  (),
    .band_write_open  (),
    .synth_write_open ()
  );

  // Bands 0 to 3, then the synthesis partition
  assign valid = {synth_cfg_valid, band_cfg_valid};
  assign bus   = {part_cfg_sel, part_cfg_addr, part_cfg_data};

  // Keep each value for one edge
  always_ff @(posedge clk) begin
    started   <= 1'b1;
    rst_n_q   <= rst_n;
    valid_q   <= valid;
    bus_q     <= bus;
    changed_q <= {changed_q[1], started && bus != bus_q};
  end

  // Start in reset
  // The registers are free in the first step, as after power-up, and every later step may
  // assert or release the reset.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Check each partition's cfg_valid against the bus
  // The covers show each cfg_valid rising as early as the decoder allows, one edge after the
  // load for a band and two for the synthesis partition, which passes SYNTH_HOLD first.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int LOAD_AGE = p < 4 ? 1 : 2;

    always_comb begin
      if (started && valid[p]) begin
        bus_loaded_before : assert (bus == bus_q);
      end
      if (started && valid_q[p] && rst_n_q) begin
        bus_held_over_take : assert (bus == bus_q);
      end
      valid_reached : cover (started && valid[p]);
      valid_after_load : cover (started && valid[p] && changed_q[LOAD_AGE]);
    end
  end

endmodule

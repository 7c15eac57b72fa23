// Configuration decoder

module fbr_top_decoder #(
  parameter int ALIGN_LEAD = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      cfg_data,
  input  logic             cfg_valid,
  output logic             cfg_ready,

  output logic             ack_push,
  output logic [15:0]      ack_word,
  output logic             ack_phase,
  input  logic             ack_room_next,

  input  logic             frame_update,
  input  logic             align_update,
  input  logic [3:0]       port_valid_q,
  input  logic             drained,

  output logic [3:0]       band_cfg_valid,
  input  logic [3:0]       band_cfg_ready,
  input  logic [3:0]       band_cfg_done,
  output logic             synth_cfg_valid,
  input  logic             synth_cfg_ready,
  input  logic             synth_cfg_done,
  output logic             part_cfg_sel,
  output logic [6:0]       part_cfg_addr,
  output logic [63:0]      part_cfg_data,

  output logic [3:0]       band_en,
  output logic [3:0]       enable_pending,
  output logic [3:0][3:0]  band_delay,
  output logic [2:0]       coef_set,
  output logic [1:0]       gain_profile,
  output logic [1:0]       frame_synth_set,

  output logic [3:0]       band_write_open,
  output logic             synth_write_open
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    DECIDE,
    WRITE_REQUEST,
    WRITE_WAIT,
    SYNTH_HOLD,
    BOUNDARY,
    BOUNDARY_ACK
  } state_t;

  // packet types
  localparam logic [3:0] COEF_WRITE     = 4'd1;
  localparam logic [3:0] GAIN_WRITE     = 4'd2;
  localparam logic [3:0] SYNTH_WRITE    = 4'd3;
  localparam logic [3:0] PROFILE_SELECT = 4'd4;
  localparam logic [3:0] BAND_ENABLE    = 4'd5;

  // acknowledge status
  localparam logic [3:0] DONE         = 4'd0;
  localparam logic [3:0] REJECTED     = 4'd1;
  localparam logic [3:0] UNKNOWN_TYPE = 4'd2;
  localparam logic [3:0] WRONG_LENGTH = 4'd3;
  localparam logic [3:0] REFUSED      = 4'd4;

  // minimum edges from taking a packet to its boundary
  localparam int PROFILE_WAIT = 3;
  localparam int ENABLE_WAIT  = 25;

  localparam logic LEAD_ODD = ALIGN_LEAD % 2 == 1;

  state_t            state_q;
  state_t            state_next;
  logic              ready_q;
  logic [31:7]       header_q;
  logic [3:0]        words_left_q;
  logic [63:0]       data_q;
  logic [4:0]        wait_q;

  logic [3:0]        band_cfg_valid_q;
  logic              synth_cfg_valid_q;
  logic              sel_q;
  logic [6:0]        addr_q;

  logic [3:0]        band_en_q;
  logic [3:0]        pending_q;
  logic [3:0][3:0]   delay_q;
  logic [2:0]        coef_set_q;
  logic [1:0]        gain_profile_q;
  logic [1:0]        synth_set_q;
  logic [3:0]        band_open_q;
  logic              synth_open_q;
  logic [3:0]        band_done_q;
  logic              phase_q;
  logic              refuse_q;

  logic              take;
  logic [3:0]        packet_type;
  logic [3:0]        packet_length;
  logic [1:0]        band;
  logic              known;
  logic              length_ok;
  logic              band_write;
  logic              synth_write;
  logic              enable_request;
  logic              enable_accept;
  logic              reject;
  logic              enable_header;
  logic              handshake;
  logic              write_done;
  logic              apply;
  logic              band_phase;
  logic [3:0]        status;

  assign take = cfg_valid && ready_q;

  // Decode the stored header
  assign packet_type   = header_q[31:28];
  assign packet_length = header_q[27:24];
  assign band          = header_q[15:14];

  always_comb begin
    known     = 1'b1;
    length_ok = 1'b0;
    case (packet_type)
      COEF_WRITE:     length_ok = packet_length == 4'd2;
      GAIN_WRITE:     length_ok = packet_length == 4'd1;
      SYNTH_WRITE:    length_ok = packet_length == 4'd2;
      PROFILE_SELECT: length_ok = packet_length == 4'd0;
      BAND_ENABLE:    length_ok = packet_length == 4'd0;
      default:        known = 1'b0;
    endcase
  end

  assign band_write     = length_ok && (packet_type == COEF_WRITE || packet_type == GAIN_WRITE);
  assign synth_write    = length_ok && packet_type == SYNTH_WRITE;
  assign enable_request = length_ok && packet_type == BAND_ENABLE && header_q[13];
  assign enable_accept  = enable_request && !band_en_q[band];
  assign reject         = (synth_write && |band_en_q) || (enable_request && band_en_q[band]);

  // Spot an accepted band enable as its header is taken
  // The band gate must open in the following cycle, before the stored header can be decoded.
  assign enable_header = state_q == IDLE
                      && take
                      && cfg_data[31:28] == BAND_ENABLE
                      && cfg_data[27:24] == 4'd0
                      && cfg_data[13]
                      && !band_en_q[cfg_data[15:14]];

  assign handshake  = |({synth_cfg_valid_q, band_cfg_valid_q} & {synth_cfg_ready, band_cfg_ready});
  assign write_done = (synth_open_q && synth_cfg_done) || |band_done_q;
  assign apply      = state_q == BOUNDARY && frame_update && wait_q == '0;

  // Step the packet state
  always_comb begin
    state_next = state_q;
    ack_push   = 1'b0;
    status     = DONE;
    case (state_q)
      IDLE: begin
        if (take && cfg_data[27:24] == 4'd0) begin
          state_next = DECIDE;
        end else if (take) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (take && words_left_q == 4'd1) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (!known) begin
          ack_push   = 1'b1;
          status     = UNKNOWN_TYPE;
          state_next = IDLE;
        end else if (!length_ok) begin
          ack_push   = 1'b1;
          status     = WRONG_LENGTH;
          state_next = IDLE;
        end else if (band_write) begin
          state_next = WRITE_REQUEST;
        end else if (reject) begin
          ack_push   = 1'b1;
          status     = REJECTED;
          state_next = IDLE;
        end else if (synth_write) begin
          state_next = SYNTH_HOLD;
        end else begin
          state_next = BOUNDARY;
        end
      end
      WRITE_REQUEST: begin
        if (handshake) begin
          state_next = WRITE_WAIT;
        end
      end
      WRITE_WAIT: begin
        if (write_done) begin
          ack_push   = 1'b1;
          state_next = IDLE;
        end
      end
      SYNTH_HOLD: begin
        if (drained) begin
          state_next = WRITE_REQUEST;
        end
      end
      BOUNDARY: begin
        if (apply) begin
          state_next = BOUNDARY_ACK;
        end
      end
      BOUNDARY_ACK: begin
        ack_push   = 1'b1;
        if (enable_request && refuse_q) begin
          status = REFUSED;
        end
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (!rst_n) begin
      state_next = IDLE;
    end
  end

  assign ack_word = {packet_type, status, header_q[23:16]};

  // Report the phase bit with an enable's acknowledge
  // Only a profile select (type 4) or a band enable (type 5) is acknowledged at a
  // boundary, so type bit 0 tells them apart. The term uses registers alone, as it
  // did in release 1.3, where it was built from spare cells in metal.
  assign ack_phase = state_q == BOUNDARY_ACK && header_q[28] && header_q[13] && phase_q;

  always_ff @(posedge clk) begin
    state_q <= state_next;
  end

  // Ask the input buffer for a word in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (state_next == IDLE && ack_room_next) || state_next == DATA;
    end
  end

  // Capture the header and data words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_q     <= '0;
      words_left_q <= '0;
    end else if (state_q == IDLE && take) begin
      header_q     <= cfg_data[31:7];
      words_left_q <= cfg_data[27:24];
    end else if (state_q == DATA && take) begin
      words_left_q <= words_left_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DATA && take && words_left_q == packet_length) begin
      data_q[31:0] <= cfg_data;
    end else if (state_q == DATA && take) begin
      data_q[63:32] <= cfg_data;
    end
  end

  // Select the memory and address of a write
  // Select, address and data are loaded with the last data word, one edge before DECIDE
  // raises cfg_valid, and are held while it is high. Their paths to the partitions are
  // timed over two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q  <= 1'b0;
      addr_q <= '0;
    end else if (state_q == DATA && take && words_left_q == 4'd1 && packet_type == COEF_WRITE) begin
      sel_q  <= 1'b0;
      addr_q <= header_q[13:7];
    end else if (state_q == DATA && take && words_left_q == 4'd1 && packet_type == GAIN_WRITE) begin
      sel_q  <= 1'b1;
      addr_q <= {1'b0, header_q[13:8]};
    end else if (state_q == DATA && take && words_left_q == 4'd1 && packet_type == SYNTH_WRITE) begin
      sel_q  <= header_q[15];
      addr_q <= header_q[14:8];
    end
  end

  // Register the bands' write completion
  // A band stands up to 350 um from the decoder, too far for cfg_done to reach the
  // acknowledge queue in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_done_q <= '0;
    end else begin
      band_done_q <= band_open_q & band_cfg_done;
    end
  end

  // Open the target gate, then offer the write
  // A band gate opens at the edge that takes the last data word, one cycle ahead of cfg_valid.
  // A synthesis write opens its gate as it starts to wait, so the clock runs on from the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_open_q       <= '0;
      synth_open_q      <= 1'b0;
      band_cfg_valid_q  <= '0;
      synth_cfg_valid_q <= 1'b0;
    end else begin
      if (state_q == DATA && take && words_left_q == 4'd1 && band_write) begin
        band_open_q[band] <= 1'b1;
      end
      if (state_q == DECIDE && synth_write && !reject) begin
        synth_open_q <= 1'b1;
      end
      if (state_q == DECIDE && band_write) begin
        band_cfg_valid_q[band] <= 1'b1;
      end
      if (state_q == SYNTH_HOLD && drained) begin
        synth_cfg_valid_q <= 1'b1;
      end
      if (state_q == WRITE_REQUEST && handshake) begin
        band_cfg_valid_q  <= '0;
        synth_cfg_valid_q <= 1'b0;
      end
      if (state_q == WRITE_WAIT && write_done) begin
        band_open_q  <= '0;
        synth_open_q <= 1'b0;
      end
    end
  end

  // Count down to the boundary
  // The counter loads one edge after the packet is taken and the settings change one edge
  // before the boundary, so a count of WAIT - 3 gives a boundary at least WAIT edges away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (state_q == DECIDE && packet_type == PROFILE_SELECT) begin
      wait_q <= 5'(PROFILE_WAIT - 3);
    end else if (state_q == DECIDE && packet_type == BAND_ENABLE) begin
      wait_q <= 5'(ENABLE_WAIT - 3);
    end else if (wait_q != '0) begin
      wait_q <= wait_q - 5'd1;
    end
  end

  // Hold an enable as pending until its boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (enable_header) begin
      pending_q[cfg_data[15:14]] <= 1'b1;
    end else if (apply) begin
      pending_q <= '0;
    end
  end

  // Load the delay of an accepted enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else if (state_q == DECIDE && enable_accept) begin
      delay_q[band] <= header_q[12:9];
    end
  end

  // Hold one phase bit for all bands
  // The first band enabled loads the bit at its update edge, by the same choice that its
  // alignment buffer makes. A later band whose choice differs would take its frame marks
  // from empty slots, so its enable is refused at the boundary.
  assign band_phase = port_valid_q[band] ^ header_q[9] ^ LEAD_ODD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q  <= 1'b0;
      refuse_q <= 1'b0;
    end else if (align_update && band_en_q == '0) begin
      phase_q  <= band_phase;
      refuse_q <= 1'b0;
    end else if (align_update) begin
      refuse_q <= band_phase != phase_q;
    end
  end

  // Apply settings one edge before the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_en_q      <= '0;
      coef_set_q     <= '0;
      gain_profile_q <= '0;
      synth_set_q    <= '0;
    end else if (apply && packet_type == PROFILE_SELECT) begin
      coef_set_q     <= header_q[15:13];
      gain_profile_q <= header_q[12:11];
      synth_set_q    <= header_q[10:9];
    end else if (apply) begin
      band_en_q[band] <= header_q[13] && !refuse_q;
    end
  end

  assign cfg_ready        = ready_q;
  assign band_cfg_valid   = band_cfg_valid_q;
  assign synth_cfg_valid  = synth_cfg_valid_q;
  assign part_cfg_sel     = sel_q;
  assign part_cfg_addr    = addr_q;
  assign part_cfg_data    = data_q;
  assign band_en          = band_en_q;
  assign enable_pending   = pending_q;
  assign band_delay       = delay_q;
  assign coef_set         = coef_set_q;
  assign gain_profile     = gain_profile_q;
  assign frame_synth_set  = synth_set_q;
  assign band_write_open  = band_open_q;
  assign synth_write_open = synth_open_q;

endmodule

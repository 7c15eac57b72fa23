// Band input stage

module fbr_band_input #(
  parameter int TAPS = 4,
  parameter int SLOT_W = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              smp_valid,
  input  logic              smp_first,
  input  logic [9:0]        smp_i,
  input  logic [9:0]        smp_q,
  input  logic              band_en,
  input  logic [2:0]        coef_set,
  input  logic [1:0]        gain_profile,

  output logic              sample_valid,
  output logic [3:0]        sample_branch,
  output logic [SLOT_W-1:0] sample_slot,
  output logic [9:0]        sample_i,
  output logic [9:0]        sample_q,

  output logic [4:0]        frame_phase,
  output logic              frame_present,
  output logic              frame_valid,
  output logic              frame_enabled,
  output logic [2:0]        frame_set,
  output logic [1:0]        frame_profile
);

  logic            port_valid;
  logic            port_first;
  logic            port_en;
  logic [9:0]      port_i;
  logic [9:0]      port_q;
  logic [2:0]      port_set;
  logic [1:0]      port_profile;
  logic            frame_start;
  logic            frame_load;
  logic [TAPS-2:0] enable_history;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_en <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_first <= smp_first;
      port_en <= band_en;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
    port_set <= coef_set;
    port_profile <= gain_profile;
  end

  assign frame_start = port_valid && port_first;

  // Sample stage and history pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_branch <= 4'd0;
      sample_slot <= '0;
    end else begin
      sample_valid <= port_valid;
      if (frame_start) begin
        sample_branch <= 4'd0;
        if (sample_slot == SLOT_W'(TAPS - 1)) begin
          sample_slot <= '0;
        end else begin
          sample_slot <= sample_slot + 1'b1;
        end
      end else if (port_valid) begin
        sample_branch <= sample_branch + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      sample_i <= port_i;
      sample_q <= port_q;
    end
  end

  // Frame phase, 0 after the edge that takes sample 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= 5'd0;
    end else if (frame_start) begin
      frame_phase <= 5'd0;
    end else begin
      frame_phase <= frame_phase + 5'd1;
    end
  end

  // Frame settings and validity
  // A boundary without smp_first loads an absent frame, so the stages behind
  // stop marking output once the stream ends.
  assign frame_load = frame_start || frame_phase == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_present <= 1'b0;
      frame_valid <= 1'b0;
      enable_history <= '0;
    end else begin
      if (frame_load) begin
        frame_present <= frame_start;
        frame_valid <= frame_start && port_en && (&enable_history);
      end
      if (frame_start) begin
        enable_history <= {enable_history[TAPS-3:0], port_en};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_load) begin
      frame_set <= port_set;
      frame_profile <= port_profile;
    end
  end

  // Datapath clock term
  // The enable taken at the last boundary opens the datapath clock rather than
  // the port register, because only a frame whose boundary found the band
  // enabled has samples that a valid frame reads.
  assign frame_enabled = enable_history[0];

endmodule

// Partition write bus check

`timescale 1ns/1ps

module fbr_tb_cfg_bus;

  localparam int PARTS = 5;
  localparam int BUS_BITS = 72;
  // the decoder's registers are reset after edge 2 at the latest
  localparam int FIRST_EDGE = 3;

  logic [PARTS-1:0]    valid;
  logic [PARTS-1:0]    valid_q = '0;
  logic [BUS_BITS-1:0] bus [PARTS];
  logic [BUS_BITS-1:0] bus_q [PARTS];
  int checks = 0;

  // cfg_valid, then {cfg_sel, cfg_addr, cfg_data}, bands 0 to 3 and the synthesis partition
  task automatic sample();
    valid = {fbr_tb.dut.u_synth.cfg_valid, fbr_tb.dut.u_band3.cfg_valid, fbr_tb.dut.u_band2.cfg_valid,
             fbr_tb.dut.u_band1.cfg_valid, fbr_tb.dut.u_band0.cfg_valid};
    bus[0] = {fbr_tb.dut.u_band0.cfg_sel, fbr_tb.dut.u_band0.cfg_addr, fbr_tb.dut.u_band0.cfg_data};
    bus[1] = {fbr_tb.dut.u_band1.cfg_sel, fbr_tb.dut.u_band1.cfg_addr, fbr_tb.dut.u_band1.cfg_data};
    bus[2] = {fbr_tb.dut.u_band2.cfg_sel, fbr_tb.dut.u_band2.cfg_addr, fbr_tb.dut.u_band2.cfg_data};
    bus[3] = {fbr_tb.dut.u_band3.cfg_sel, fbr_tb.dut.u_band3.cfg_addr, fbr_tb.dut.u_band3.cfg_data};
    bus[4] = {fbr_tb.dut.u_synth.cfg_sel, fbr_tb.dut.u_synth.cfg_addr, fbr_tb.dut.u_synth.cfg_data};
  endtask

  function automatic string part_name(input int p);
    return p < 4 ? $sformatf("u_band%0d", p) : "u_synth";
  endfunction

  // Check edge n against the bus just before edge n - 1
  // The two-cycle path of the top's SDC holds only while a partition's
  // cfg_valid finds the bus as it was one edge earlier. The decoder raises
  // cfg_valid only when the partition is ready, so a second edge with the same
  // cfg_valid high is a failure too.
  task automatic check(input int n);
    sample();
    if (n >= FIRST_EDGE && |valid) begin
      for (int p = 0; p < PARTS; p++) begin
        if (bus[p] !== bus_q[p]) begin
          $display("BENCH FAIL %s", {
            $sformatf("cycle %0d: cfg bus at %s changed in the cycle before an edge with cfg_valid high ",
                      n, part_name(p)),
            $sformatf("(cfg_valid of u_synth, u_band3 to u_band0 %05b): ", valid),
            $sformatf("sel/addr/data %0b/%02h/%016h at edge %0d, %0b/%02h/%016h at edge %0d; ",
                      bus_q[p][71], bus_q[p][70:64], bus_q[p][63:0], n - 1,
                      bus[p][71], bus[p][70:64], bus[p][63:0], n),
            "the two-cycle path of the top's SDC does not hold"});
          fbr_tb.failed = 1'b1;
          $finish;
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        if (valid[p] && valid_q[p]) begin
          $display("BENCH FAIL cycle %0d: cfg_valid of %s high for a second edge, so the partition did not take the write at once",
                   n, part_name(p));
          fbr_tb.failed = 1'b1;
          $finish;
        end
      end
      checks++;
    end
    bus_q = bus;
    valid_q = valid;
  endtask

  // Sample just before each rising edge, as the bench does
  initial begin
    #(fbr_tb.period_ns / 2.0 - fbr_tb.SAMPLE_LEAD_NS);
    for (int n = 0; ; n++) begin
      check(n);
      @(negedge fbr_tb.clk);
      #(fbr_tb.period_ns / 2.0 - fbr_tb.SAMPLE_LEAD_NS);
    end
  end

  // Report the count, and fail a run in which no write was checked
  final begin
    $display("FIGURE cfg_bus_checks %0d", checks);
    if (checks == 0) begin
      $display("BENCH FAIL cfg bus check saw no edge with a partition's cfg_valid high");
    end
  end

endmodule

// Bind the check from its own file
// signoff's design check refuses every bind and every name under dut in a bench
// file, at every level, so tb/run.sh adds this file and signoff's bench runs
// leave it out.
bind fbr_tb fbr_tb_cfg_bus u_cfg_bus ();

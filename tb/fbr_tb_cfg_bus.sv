// Configuration write bus check for fbr_tb
//
// The top's functional SDC times cfg_sel, cfg_addr and cfg_data from the decoder to the
// partitions over two cycles (set_multicycle_path 2 -setup, 1 -hold). That holds only if,
// whenever a partition's cfg_valid is high at an edge, the bus at that edge equals the bus
// at the edge before. This checker asserts it at every edge of every run, reading the
// partitions' ports (u_band0 to u_band3 and u_synth), which the synthesized netlists keep.
//
// It is bound into fbr_tb from this file, which tb/run.sh adds to the bench's sources,
// because signoff's bench rules forbid the bench's own files to reach inside dut.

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
  int held_checks = 0;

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

  // Check edge n from the values just before edges n - 1 and n.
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
      checks++;
      if (|(valid & valid_q)) begin
        held_checks++;
      end
    end
    bus_q = bus;
    valid_q = valid;
  endtask

  // Sample where the bench samples the outputs, just before each rising edge.
  initial begin
    #(fbr_tb.period_ns / 2.0 - fbr_tb.SAMPLE_LEAD_NS);
    for (int n = 0; ; n++) begin
      check(n);
      @(negedge fbr_tb.clk);
      #(fbr_tb.period_ns / 2.0 - fbr_tb.SAMPLE_LEAD_NS);
    end
  end

  // Print the count as figures, which tb/run.sh reads past for the run's last line.
  final begin
    $display("FIGURE cfg_bus_checks %0d", checks);
    $display("FIGURE cfg_bus_held_checks %0d", held_checks);
  end

endmodule

bind fbr_tb fbr_tb_cfg_bus u_cfg_bus ();

// Activity dump of the stage power bench

`timescale 1ns/1ps

module stage_power_dump;

  string dump_file;
  real   dump_from_ns = 0.0;

  // Dump from time 0 or +dump_from_ns to the end of the run
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $display("DUMP FAIL give +dump_file");
      $finish;
    end
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    $dumpfile(dump_file);
    #(dump_from_ns);
    $dumpvars;
    $display("DUMP open at %0.3f ns", $realtime);
  end

  final begin
    $display("DUMP closed at %0.3f ns", $realtime);
  end

endmodule

bind fbr_tb stage_power_dump dump ();

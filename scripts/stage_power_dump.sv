// Activity dump of the stage power bench

`timescale 1ns/1ps

module stage_power_dump;

  string dump_file;

  // dump from time 0 to the end of the run
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $display("DUMP FAIL give +dump_file");
      $finish;
    end
    $dumpfile(dump_file);
    $dumpvars;
    $display("DUMP open at %0.3f ns", $realtime);
  end

  final begin
    $display("DUMP closed at %0.3f ns", $realtime);
  end

endmodule

bind fbr_tb stage_power_dump dump ();

diff -ru a/tests/four_state_tb.sv b/tests/four_state_tb.sv
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -18,8 +18,10 @@
   localparam int PHASES = 3;
 
   // band-enable packet for band 0 with delay 3 and tag 5a, and its acknowledge
+  // Bit 0 of the acknowledge carries the phase bit, which follows the band's
+  // converter, so only its bits 31:1 are fixed here and bit 0 must be known.
   localparam logic [31:0] ENABLE_HEADER = {4'd5, 4'd0, 8'h5a, 2'd0, 1'b1, 4'd3, 9'd0};
-  localparam logic [31:0] ENABLE_ACK = {4'd5, 4'd0, 8'h5a, 16'd0};
+  localparam logic [31:1] ENABLE_ACK = {4'd5, 4'd0, 8'h5a, 15'd0};
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b1;
@@ -142,8 +144,8 @@
     end
     if (ack_valid === 1'b1 && ack_ready && ack_edge < 0) begin
       ack_edge = n;
-      ack_ok = ack_data === ENABLE_ACK;
-      $display("edge %0d: acknowledge %h taken, expected %h", n, ack_data, ENABLE_ACK);
+      ack_ok = ack_data[31:1] === ENABLE_ACK && !$isunknown(ack_data[0]);
+      $display("edge %0d: acknowledge %h taken, expected %h with a known bit 0", n, ack_data, {ENABLE_ACK, 1'b0});
     end
   endtask
 

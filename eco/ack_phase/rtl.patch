diff -ru a/rtl/top/fbr_top.sv b/rtl/top/fbr_top.sv
--- a/rtl/top/fbr_top.sv
+++ b/rtl/top/fbr_top.sv
@@ -53,6 +53,7 @@
 
   logic             ack_push;
   logic [15:0]      ack_word;
+  logic             ack_phase;
   logic             ack_room_next;
 
   logic [3:0]       band_cfg_valid;
@@ -152,6 +153,7 @@
     .cfg_ready        (cfg_word_ready),
     .ack_push         (ack_push),
     .ack_word         (ack_word),
+    .ack_phase        (ack_phase),
     .ack_room_next    (ack_room_next),
     .frame_update     (frame_update),
     .align_update     (align_update),
@@ -182,6 +184,7 @@
     .rst_n     (rst_sync_n),
     .push      (ack_push),
     .push_word (ack_word),
+    .push_phase(ack_phase),
     .room_next (ack_room_next),
     .ack_data  (ack_data),
     .ack_valid (ack_valid),
diff -ru a/rtl/top/fbr_top_ack_queue.sv b/rtl/top/fbr_top_ack_queue.sv
--- a/rtl/top/fbr_top_ack_queue.sv
+++ b/rtl/top/fbr_top_ack_queue.sv
@@ -6,6 +6,7 @@
 
   input  logic        push,
   input  logic [15:0] push_word,
+  input  logic        push_phase,
   output logic        room_next,
 
   output logic [31:0] ack_data,
@@ -22,6 +23,8 @@
   logic [DEPTH-1:0][15:0] shifted_word;
   logic [DEPTH-1:0]       insert;
   logic [DEPTH-1:0]       valid_next;
+  logic [DEPTH-1:0]       phase_q;
+  logic [DEPTH:0]         held_phase;
 
   assign pop = valid_q[0] && ack_ready;
 
@@ -63,7 +66,23 @@
     end
   end
 
+  // Carry the phase bit of each entry
+  // A free entry follows the bit offered with the next push, so the entry that a push
+  // fills holds that push's bit. The entries carry no reset for the same reason.
+  always_comb begin
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      held_phase[slot] = valid_q[slot] ? phase_q[slot] : push_phase;
+    end
+    held_phase[DEPTH] = push_phase;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      phase_q[slot] <= pop ? held_phase[slot + 1] : held_phase[slot];
+    end
+  end
+
   assign ack_valid = valid_q[0];
-  assign ack_data  = {word_q[0], 16'd0};
+  assign ack_data  = {word_q[0], 15'd0, phase_q[0]};
 
 endmodule
diff -ru a/rtl/top/fbr_top_decoder.sv b/rtl/top/fbr_top_decoder.sv
--- a/rtl/top/fbr_top_decoder.sv
+++ b/rtl/top/fbr_top_decoder.sv
@@ -12,6 +12,7 @@
 
   output logic             ack_push,
   output logic [15:0]      ack_word,
+  output logic             ack_phase,
   input  logic             ack_room_next,
 
   input  logic             frame_update,
@@ -231,6 +232,12 @@
 
   assign ack_word = {packet_type, status, header_q[23:16]};
 
+  // Report the phase bit with an enable's acknowledge
+  // Only a profile select (type 4) or a band enable (type 5) is acknowledged at a
+  // boundary, so type bit 0 tells them apart. The term is written on registers alone,
+  // because release 1.3 builds it from spare cells in metal.
+  assign ack_phase = state_q == BOUNDARY_ACK && header_q[28] && header_q[13] && phase_q;
+
   always_ff @(posedge clk) begin
     state_q <= state_next;
   end

diff -ru a/model/fbr_model.py b/model/fbr_model.py
--- a/model/fbr_model.py
+++ b/model/fbr_model.py
@@ -319,8 +319,8 @@
     return [header(5, 0, tag, fields)]
 
 
-def ack_word(kind, status, tag):
-    return ((kind & 15) << 28) | ((status & 15) << 24) | ((tag & 255) << 16)
+def ack_word(kind, status, tag, phase=0):
+    return ((kind & 15) << 28) | ((status & 15) << 24) | ((tag & 255) << 16) | (phase & 1)
 
 
 # Run bookkeeping
@@ -344,6 +344,7 @@
         self.status = None
         self.done = None
         self.ack = None
+        self.phase = 0
 
     @property
     def kind(self):
@@ -650,6 +651,8 @@
                 applies = self._before_reset(epoch, edge)
                 if enable and applies:
                     status = self._enable(epoch, band, frame, delay, packet)
+                    # the acknowledge reports p as it stands after the boundary
+                    packet.phase = epoch.phase
                 elif applies and epoch.enabled(band):
                     epoch.periods[band][-1].end = frame
 
@@ -760,8 +763,12 @@
                     raise ScenarioError(
                         f"acknowledge of packet {packet.index} may be taken at edges {low} to "
                         f"{high}, across the end of the run")
+                if taken and packet.phase is None:
+                    raise ScenarioError(
+                        f"acknowledge of packet {packet.index} is taken, but the phase bit that it "
+                        f"reports falls past the end of the run")
                 if taken:
-                    self.result.acks.append(ack_word(packet.kind, packet.status, packet.tag))
+                    self.result.acks.append(ack_word(packet.kind, packet.status, packet.tag, packet.phase))
                     self.result.ack_edges.append(low if low == high else 0)
 
     # Frames

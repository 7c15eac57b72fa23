diff -ru a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -64,8 +64,8 @@
     return word
 
 
-def ack_word(kind, status, tag):
-    return (kind << 28) | (status << 24) | (tag << 16)
+def ack_word(kind, status, tag, phase=0):
+    return (kind << 28) | (status << 24) | (tag << 16) | phase
 
 
 class Scenario:
@@ -127,6 +127,11 @@
     def valid(self, band, edge):
         return int(edge % 2 == self.phase_at(band, edge))
 
+    # A band's phase at the alignment update of a boundary: valid in its input register,
+    # XOR bit 0 of the delay.
+    def band_phase(self, band, delay, frame):
+        return self.valid(band, self.boundary(frame) - ALIGN_LEAD - 1) ^ (delay & 1) ^ (ALIGN_LEAD % 2)
+
     # Move a converter to the other phase from an edge on.
     def flip(self, band, edge):
         self.phases[band].append((edge, 1 - self.phase_at(band, edge)))
@@ -228,14 +233,16 @@
         frame = self.frame_after(taken + ENABLE_LEAD)
         self.free = self.boundary(frame) + BOUNDARY_WAIT
 
-        # refuse a delay that lands on empty slots, else share the first band's phase bit
+        # Refuse a delay that lands on empty slots, else share the first band's phase bit.
+        # Either acknowledge reports the phase bit in force after the boundary.
         if on:
-            phase = self.valid(band, self.boundary(frame) - ALIGN_LEAD - 1) ^ (delay & 1) ^ (ALIGN_LEAD % 2)
+            phase = self.band_phase(band, delay, frame)
             if any(self.enabled(other) for other in range(4)) and phase != self.phase_bit:
-                self.expected_acks[-1] = ack_word(ENABLE, REFUSED, self.tag)
+                self.expected_acks[-1] = ack_word(ENABLE, REFUSED, self.tag, self.phase_bit)
                 return frame
             if not any(self.enabled(other) for other in range(4)):
                 self.phase_bit = phase
+            self.expected_acks[-1] = ack_word(ENABLE, DONE, self.tag, self.phase_bit)
             self.periods[band].append([frame, None])
         elif self.enabled(band):
             self.periods[band][-1][1] = frame
@@ -248,9 +255,10 @@
         kind = int(self.rng.integers(1, 6))
         return (kind << 28) | (LENGTHS[kind] << 24) | self.junk(24)
 
-    def raw(self, kind, length, status):
+    def raw(self, kind, length, status, fields=None):
         data = tuple(self.decoy() for _ in range(length))
-        last = self.packet(kind, self.junk(16), data, length=length, status=status)
+        fields = self.junk(16) if fields is None else fields
+        last = self.packet(kind, fields, data, length=length, status=status)
         self.free = last + WRITE_WAIT
 
     # Present only the first words of a packet, for a reset to cut it.
@@ -929,6 +937,215 @@
     return s
 
 
+# Choose the delay, among some, that gives a band the wanted phase at its enable's boundary.
+def delay_for(s, band, phase, delays, at=None):
+    taken = (s.free if at is None else at) + DECODER_LAG
+    frame = s.frame_after(taken + ENABLE_LEAD)
+    for delay in delays:
+        if s.band_phase(band, delay, frame) == phase:
+            return delay
+    raise ValueError(f"{s.name}: no delay in {tuple(delays)} gives band {band} phase {phase}")
+
+
+# Stop if the last planned acknowledge is not the one that the run is written around.
+def require(s, status, phase):
+    word = s.expected_acks[-1]
+    if (word >> 24) & 15 != status or word & 1 != phase:
+        raise RuntimeError(f"{s.name}: acknowledge {word:08x} planned, the run needs status {status} "
+                           f"with bit 0 at {phase}")
+
+
+def ack_phase():
+    s = Scenario("ack_phase", 114, phases=(0, 1, 0, 1))
+    s.configure(range(4), aset=1)
+    s.select(aset=1)
+
+    # the first enable loads p = 1, later ones report it held
+    s.enable(0, delay_for(s, 0, 1, (6, 7)))
+    require(s, DONE, 1)
+    s.enable(2, delay_for(s, 2, 1, (10, 11)))
+    require(s, DONE, 1)
+    s.enable(1, delay_for(s, 1, 0, (4, 5)))
+    require(s, REFUSED, 1)
+    s.enable(1, delay_for(s, 1, 1, (4, 5)))
+    require(s, DONE, 1)
+
+    # Send every other kind of packet with bit 13 set while p is 1. Only a done or
+    # refused enable may report p.
+    s.enable(2, 3)
+    require(s, REJECTED, 0)
+    s.select(aset=1, profile=0)
+    s.write_coef(0, 5, 9, s.analysis_taps())
+    s.write_gain(3, 3, 4, s.gain())
+    s.write_synth(1, 1, 6, s.synth_taps())
+    require(s, REJECTED, 0)
+    s.raw(ENABLE, 1, WRONG_LENGTH, fields=(3 << 14) | (1 << 13) | (6 << 9) | 1)
+    s.raw(SELECT, 2, WRONG_LENGTH, fields=(1 << 13) | 1)
+    s.raw(COEF, 1, WRONG_LENGTH, fields=(1 << 13) | 1)
+    for kind in (7, 13, 6):
+        s.raw(kind, int(s.rng.integers(0, 3)), UNKNOWN, fields=(1 << 13) | s.junk(13))
+
+    # disable one of three bands, then a band that is off, with p still held at 1
+    s.disable(2)
+    require(s, DONE, 0)
+    s.disable(3)
+    require(s, DONE, 0)
+
+    # free p, then load 0, so that a stale 1 would show
+    s.disable(0)
+    s.disable(1)
+    s.enable(1, delay_for(s, 1, 0, (4, 5)))
+    require(s, DONE, 0)
+    s.enable(3, delay_for(s, 3, 0, (6, 7)))
+    require(s, DONE, 0)
+    s.enable(0, delay_for(s, 0, 1, (8, 9)))
+    require(s, REFUSED, 0)
+    s.select(aset=1, profile=0)
+    s.enable(0, delay_for(s, 0, 0, (8, 9)))
+    require(s, DONE, 0)
+
+    # free p again and load 1
+    s.disable(0)
+    s.disable(1)
+    s.disable(3)
+    frame = s.enable(2, delay_for(s, 2, 1, (12, 13)))
+    require(s, DONE, 1)
+    s.enable(3, delay_for(s, 3, 0, (2, 3)))
+    require(s, REFUSED, 1)
+    frame = s.enable(3, delay_for(s, 3, 1, (2, 3)))
+    require(s, DONE, 1)
+    s.finish(s.boundary(frame + TAPS + 2) + FRAME_LATENCY + FRAME)
+    return s
+
+
+def ack_queue():
+    s = Scenario("ack_queue", 115, phases=(0, 1, 0, 1))
+    s.configure(range(4))
+
+    # Fill the queue while p is loaded with 1, freed, loaded with 0 and held over a
+    # refusal, then keep ack_ready low for two more frames.
+    first = s.enable(0, delay_for(s, 0, 1, (6, 7)))
+    require(s, DONE, 1)
+    s.disable(0)
+    s.enable(1, delay_for(s, 1, 0, (4, 5)))
+    require(s, DONE, 0)
+    full = s.enable(0, delay_for(s, 0, 1, (6, 7)))
+    require(s, REFUSED, 0)
+
+    # Present a disable while the queue is full. The decoder takes it one or two edges
+    # after the first acknowledge leaves, so the release edge is moved until both edges
+    # give the same boundary.
+    release = s.boundary(full) + 2 * FRAME
+    while s.frame_after(release + 1 + ENABLE_LEAD) != s.frame_after(release + 2 + ENABLE_LEAD):
+        release += 1
+    s.hold_acks(s.boundary(first), release)
+    frame = s.enable(1, on=False, at=s.boundary(full) + 5, taken=release + 2)
+
+    # drain with gaps in ack_ready, then hold again from the disable's boundary
+    for gap in (1, 4, 6):
+        s.hold_acks(release + gap, release + gap + 2)
+
+    # queue the disable's 0 ahead of 1, 1 and a refusal at 1
+    s.enable(0, delay_for(s, 0, 1, (8, 9)))
+    require(s, DONE, 1)
+    s.enable(2, delay_for(s, 2, 1, (2, 3)))
+    require(s, DONE, 1)
+    full = s.enable(3, delay_for(s, 3, 0, (10, 11)))
+    require(s, REFUSED, 1)
+    release = s.boundary(full) + 2 * FRAME + 3
+    s.hold_acks(s.boundary(frame), release)
+    s.hold_acks(release + 2, release + 5)
+    s.wait_until(release + 8)
+
+    # Queue 0, 1 and 0, and raise ack_ready at the edge that queues a fourth
+    # acknowledge, so that the push and the pop meet.
+    first = s.disable(2)
+    require(s, DONE, 0)
+    s.enable(1, delay_for(s, 1, 1, (4, 5)))
+    require(s, DONE, 1)
+    s.select()
+    push = s.enable(3, delay_for(s, 3, 1, (12, 13)))
+    require(s, DONE, 1)
+    s.hold_acks(s.boundary(first), s.boundary(push))
+    s.hold_acks(s.boundary(push) + 1, s.boundary(push) + 20)
+    s.wait_until(s.boundary(push) + 24)
+
+    # meet a push and a pop on a single entry, with 0 leaving for 1 and then 1 for 0
+    for band, on, phase in ((1, False, 0), (2, True, 1), (3, False, 0)):
+        first = s.free
+        if on:
+            push = s.enable(band, delay_for(s, band, 1, (6, 7)))
+        else:
+            push = s.enable(band, on=False)
+        require(s, DONE, phase)
+        s.hold_acks(first, s.boundary(push))
+
+    s.finish(s.boundary(push + TAPS + 2) + FRAME_LATENCY + FRAME)
+    return s
+
+
+def ack_reset():
+    s = Scenario("ack_reset", 116, phases=(0, 1, 0, 1))
+    hold = 6
+
+    # writes with bit 13 set, to sets that no frame reads
+    s.write_coef(1, 4, 3, s.analysis_taps())
+    s.write_gain(2, 2, 7, s.gain())
+
+    # Each episode enables a band after the reset, then a second enable is taken and a
+    # reset falls one edge later than in the episode before, up to the edge at which
+    # its acknowledge leaves. The second enable loads p anew, shares the held p, or is
+    # refused.
+    episodes = 0
+    for variant, kind in enumerate(("load", "held", "refused")):
+        offset = 0
+        while True:
+            start = s.free
+            band = (offset + variant) % 4
+            other = (band + 1 + variant) % 4
+            base = (3 * offset + 5 * variant) % 16
+            phase = 1 if kind == "load" else episodes % 2
+            s.enable(band, delay_for(s, band, phase, (base, base ^ 1), at=start), at=start)
+            require(s, DONE, phase)
+            if kind == "load":
+                s.disable(band)
+                require(s, DONE, 0)
+                phase = 0
+                wanted = DONE
+            elif kind == "held":
+                wanted = DONE
+            else:
+                phase, wanted = 1 - phase, REFUSED
+            start = s.free
+            frame = s.enable(other, delay_for(s, other, phase, (base ^ 2, base ^ 3), at=start), at=start)
+            require(s, wanted, s.phase_bit)
+            taken = start + DECODER_LAG
+            queued = s.boundary(frame)
+            leaves = queued + hold + 1
+
+            # Hold ack_ready low while the acknowledge waits. The model refuses an
+            # acknowledge due at the edge after the one that first sees rst_n low, so the
+            # hold also covers that edge. The acknowledge is lost unless it leaves at the
+            # reset's own edge.
+            cut = taken + 1 + offset
+            if cut >= queued:
+                s.hold_acks(queued + 1, cut + 2 if cut < leaves else leaves)
+            if cut < leaves:
+                s.expected_acks.pop()
+            s.reset(cut, 8)
+            episodes += 1
+            offset += 1
+            if cut == leaves:
+                break
+    print(f"ack_reset: {episodes} episodes", flush=True)
+
+    # end on a plain enable after the last reset
+    frame = s.enable(0, delay_for(s, 0, 1, (4, 5), at=s.release + FIRST_TAKE), at=s.release + FIRST_TAKE)
+    require(s, DONE, 1)
+    s.finish(s.boundary(frame + 2))
+    return s
+
+
 RUNS = {
     "workload": workload,
     "idle": idle,
@@ -943,6 +1160,9 @@
     "align": align,
     "phase_flip": phase_flip,
     "ifft_round": ifft_round,
+    "ack_phase": ack_phase,
+    "ack_queue": ack_queue,
+    "ack_reset": ack_reset,
 }
 
 
diff -ru a/tb/fbr_tb.sv b/tb/fbr_tb.sv
--- a/tb/fbr_tb.sv
+++ b/tb/fbr_tb.sv
@@ -77,6 +77,7 @@
   int    total_cycles = 0;
   realtime deadline = 0;
   string test_name = "";
+  string case_root = "tests/cases";
   string case_dir = "";
   real   period_ns = clock_period();
   bit    failed = 1'b0;
@@ -90,6 +91,7 @@
   int quiet_checks = 0;
   int exact_words = 0;
   int exact_acks = 0;
+  int phase_acks = 0;
 
   // output window that must repeat after a second reset
   int repeat_first = 0;
@@ -173,6 +175,7 @@
     quiet_checks = 0;
     exact_words = 0;
     exact_acks = 0;
+    phase_acks = 0;
     repeat_checks = 0;
     window_valid = 0;
     episode_count = 0;
@@ -192,7 +195,7 @@
   task automatic load_case();
     string path;
 
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {case_root, "/", test_name};
     foreach (meta[k]) begin
       meta[k] = '0;
     end
@@ -325,6 +328,9 @@
       if (ack_edge != 0) begin
         exact_acks++;
       end
+      if (ack_data[0]) begin
+        phase_acks++;
+      end
       ack_index++;
     end
   endtask
@@ -473,8 +479,8 @@
       $display("output after the second reset: %0d cycles equal to those after the first", repeat_checks);
     end
 
-    $display("test %s: %0d output checks, %0d reset checks, %0d cfg words (%0d timed), %0d acknowledges (%0d timed)",
-             test_name, output_checks, quiet_checks, word_count, exact_words, ack_count, exact_acks);
+    $display("test %s: %0d output checks, %0d reset checks, %0d cfg words (%0d timed), %0d acknowledges (%0d timed, %0d with the phase bit set)",
+             test_name, output_checks, quiet_checks, word_count, exact_words, ack_count, exact_acks, phase_acks);
     if (window_last > 0) begin
       samples_per_cycle = 2.0 * window_valid / (window_last - window_first + 1);
       $display("FIGURE output_samples_per_cycle %0.3f", samples_per_cycle);
@@ -535,6 +541,11 @@
     if (!$value$plusargs("test=%s", test_list)) begin
       fail("no +test=NAME given");
     end
+
+    // +cases=DIR reads the cases from another folder than tests/cases
+    if ($value$plusargs("cases=%s", case_root)) begin
+      $display("cases read from %s", case_root);
+    end
     if (!failed) begin
       split_tests();
     end

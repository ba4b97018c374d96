--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -209,14 +209,14 @@
                 self.events.append(event)
                 self.pending_gap = next_gap
 
+    def data_beat(self, tlast=False, gap=None, note=''):
+        self.events.append(Beat(gap=self.take_gap(gap), tdata=self.rng.randrange(256),
+                                tuser=self.rng.randrange(16), tlast=int(tlast), note=note))
+
     def short_packet(self, length, gap=None, note='short packet'):
         for index in range(length):
-            self.events.append(Beat(
-                gap=self.take_gap(gap if index == 0 else LINE_GAP),
-                tdata=self.rng.randrange(256),
-                tuser=self.rng.randrange(16),
-                tlast=int(index == length - 1),
-                note=note if index == 0 else ''))
+            self.data_beat(tlast=index == length - 1, gap=gap if index == 0 else LINE_GAP,
+                           note=note if index == 0 else '')
 
     def config(self, value, tlast=True, gap=None, note=None):
         self.events.append(Beat(gap=self.take_gap(gap), tdata=value, tdest=1, tlast=int(tlast),
@@ -444,8 +444,115 @@
     return case
 
 
+def beats_note(length):
+    return 'one-beat short packet' if length == 1 else 'short packet of %d beats' % length
+
+
+def short_saturation(case):
+    for number in range(300):
+        case.short_packet(1, note='saturation: first of 300 one-beat short packets' if number == 0 else '')
+    case.config(2, note='saturation: configuration 2 after 300 short packets')
+    case.short_packet(2, note='saturation: %s after the answer' % beats_note(2))
+    case.short_packet(7, note='saturation: %s' % beats_note(7))
+    case.config(3, note='saturation: configuration 3 after 2 more short packets')
+
+
+def short_answers_in_a_row(case):
+    for length in (3, 5):
+        case.short_packet(length, note='answers in a row: %s' % beats_note(length))
+    case.config(4, note='answers in a row: configuration 4 after 2 short packets')
+    case.config(1, gap=0, note='answers in a row: configuration 1 in the next cycle')
+
+
+def short_neighbour_cycles(case):
+    # TLAST beat in the cycle before
+    case.short_packet(4, note='neighbour cycles: %s' % beats_note(4))
+    case.config(2, gap=0, note='neighbour cycles: configuration 2 in the cycle after the TLAST beat')
+
+    # TLAST beat in the cycle after
+    # A short packet is counted before the clear, so a late clear that gives way to the increment shows as well.
+    case.short_packet(2, note='neighbour cycles: %s' % beats_note(2))
+    case.data_beat(note='neighbour cycles: short packet of 3 beats around a configuration beat')
+    case.data_beat()
+    case.config(3, gap=1, note='neighbour cycles: configuration 3 two cycles after a data beat')
+    case.data_beat(tlast=True, gap=0, note='neighbour cycles: TLAST beat in the cycle after the configuration beat')
+    case.config(4, note='neighbour cycles: configuration 4 takes the short packet after the clear')
+
+    # both orders, answers back to back
+    case.short_packet(1, note='neighbour cycles: one-beat short packet')
+    case.config(1, gap=0, note='neighbour cycles: configuration 1 in the cycle after it')
+    case.config(2, gap=0, note='neighbour cycles: configuration 2 in the next cycle')
+    case.short_packet(1, gap=0, note='neighbour cycles: one-beat short packet in the cycle after configuration 2')
+    case.config(3, note='neighbour cycles: configuration 3 takes it')
+
+
+def short_full_queue(case):
+    # hold the answers back behind a result packet
+    case.config(4, note='full queue: configuration 4 for the frame')
+    case.frame(clean_frame(case.rng))
+    case.wait(720)
+    case.short_packet(1, gap=0, note='full queue: one-beat short packet during a result packet')
+    case.config(1, gap=0, note='full queue: configuration 1 in the cycle after it')
+    for value in (2, 3, 4):
+        case.short_packet(1, gap=1, note='full queue: one-beat short packet')
+        case.config(value, gap=0, note='full queue: configuration %d' % value)
+
+    # queue full, next beat waits
+    case.short_packet(1, gap=1, note='full queue: one-beat short packet presented to the full queue')
+    case.config(1, gap=0, note='full queue: configuration 1 in the cycle after it')
+    case.config(2, gap=0, note='full queue: configuration 2 in the next cycle')
+    case.short_packet(3, note='full queue: %s' % beats_note(3))
+    case.config(4, note='full queue: configuration 4 after the queue drains')
+
+
+def short_refused(case):
+    for length in (2, 1, 6):
+        case.short_packet(length, note='refused value: %s' % beats_note(length))
+    case.config(0, note='refused value: configuration 0')
+    case.config(200, gap=0, note='refused value: configuration 200 in the next cycle')
+    for length in (1, 4):
+        case.short_packet(length, note='refused value: %s' % beats_note(length))
+    case.config(9, note='refused value: configuration 9')
+    case.short_packet(2, note='refused value: %s' % beats_note(2))
+    case.config(3, note='refused value: configuration 3 after the refused ones')
+
+
+def short_reset(case):
+    for length in (1, 3, 2, 1):
+        case.short_packet(length, note='reset: %s' % beats_note(length))
+    case.data_beat(note='reset: first of 20 data beats cut by the reset')
+    for _ in range(19):
+        case.data_beat()
+    case.reset(10, gap_after=0)
+    case.config(2, note='reset: configuration 2 in the first cycle after the reset')
+    case.short_packet(30, gap=0, note='reset: rest of the cut packet, ended by TLAST')
+    case.config(4, note='reset: configuration 4 after the short packet')
+
+
+def short_later_beats(case):
+    case.short_packet(1, note='later beats: one-beat short packet')
+    case.config(3, tlast=False, note='later beats: configuration 3 without TLAST')
+    case.short_packet(1, gap=0, note='later beats: one-beat short packet')
+    case.config(1, tlast=False, gap=0, note='later beats: configuration beat 1 without TLAST, ignored')
+    case.short_packet(1, gap=1, note='later beats: one-beat short packet')
+    case.config(4, gap=0, note='later beats: configuration beat 2 with TLAST, ignored')
+    case.short_packet(1, gap=1, note='later beats: one-beat short packet')
+    case.config(2, note='later beats: configuration 2, a new packet')
+
+
+SHORT_COUNT_SCENARIOS = [short_saturation, short_answers_in_a_row, short_neighbour_cycles, short_full_queue,
+                         short_refused, short_reset, short_later_beats]
+
+
+def build_short_count():
+    case = Case('short_count', 111)
+    for scenario in SHORT_COUNT_SCENARIOS:
+        scenario(case)
+    return case
+
+
 BUILDERS = [build_clean, build_random, build_gmd, build_erased, build_uncorrectable, build_config,
-            build_packets, build_gaps, build_reset, build_workload]
+            build_packets, build_gaps, build_reset, build_workload, build_short_count]
 
 
 def streams(run):

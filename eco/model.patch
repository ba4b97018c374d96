--- a/model/rsd_model.py
+++ b/model/rsd_model.py
@@ -396,9 +396,9 @@
     def erasures(self):
         return 0 if self.winner is None else self.results[self.winner].erasures
 
-    def status_bytes(self, tlast_missing=False, spacing_flag=False):
+    def status_bytes(self, tlast_missing=False, spacing_flag=False, trials_changed=False):
         status0 = (int(self.failed) << 7) | (int(tlast_missing) << 6) | (int(spacing_flag) << 5) | self.errors
-        status1 = (self.status_trial << 6) | self.erasures
+        status1 = (self.status_trial << 6) | (int(trials_changed) << 5) | self.erasures
         return status0, status1
 
 
@@ -511,6 +511,7 @@
     decode: FrameDecode
     tlast_missing: bool
     spacing_flag: bool
+    trials_changed: bool
     in_reach: bool
     transmitted: list
     note: str
@@ -574,6 +575,7 @@
         self.last_data = None
         self.frame_beats = []
         self.frame_trials = RESET_TRIALS
+        self.result_trials = RESET_TRIALS
         self.config_open = False
         self.answers = []
 
@@ -715,9 +717,15 @@
             if corrected != transmitted[:DATA_LENGTH]:
                 raise AssertionError('frame closed at event %d is within reach but decodes to another word' % index)
 
+        # compare the count with the previous frame result
+        # The model keeps the count at the close, and the RTL at the decision 671 cycles later. The next close comes
+        # 765 cycles or more after this one, and a reset clears the count in both, so the two give the same flags.
+        trials_changed = self.frame_trials != self.result_trials
+        self.result_trials = self.frame_trials
+
         first_index, first_beat = self.frame_beats[0]
         record = FrameRecord(len(self.frames), first_index, index, handshake, self.frame_trials, decode,
-                             not beat.tlast, self.spacing_flag, reach, transmitted, first_beat.note)
+                             not beat.tlast, self.spacing_flag, trials_changed, reach, transmitted, first_beat.note)
         self.spacing_flag = False
         self.frames.append(record)
 
@@ -726,7 +734,7 @@
         for arrival in range(DATA_LENGTH):
             expected = transmitted[arrival] if reach else 0
             words.append((conv_to_dual(decode.corrected[arrival]), 0, 0, 0, int(reach), expected))
-        status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag)
+        status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag, record.trials_changed)
         words.append((status0, 1, 0, 0, 0, 0))
         words.append((status1, 1, 0, 1, 0, 0))
         packet = Packet('frame', handshake + OUTPUT_LATENCY, self.epoch, words, frame=record)
@@ -764,7 +772,7 @@
     if arguments.frame is None:
         for record in run.frames:
             decode = record.decode
-            status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag)
+            status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag, record.trials_changed)
             print('frame %d: closes cycle %d, trials %d, winner %s, status %02x %02x' % (
                 record.number, record.close_cycle, record.trials, decode.winner, status0, status1))
         return 0

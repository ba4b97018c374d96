--- a/model/rsd_model.py
+++ b/model/rsd_model.py
@@ -662,6 +662,9 @@
         self.answers.append(packet)
         self.packets.append(packet)
 
+        # the answer takes the short count, accepted or refused
+        self.short_count = 0
+
     def answer_start(self, handshake):
         # estimate only, the order against frame results is free
         start = handshake + self.answer_delay
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -301,6 +301,7 @@
     events.append(model.Beat(0, 0x11))
     send(codeword, first_gap=2)
     events.append(model.Beat(2, 9, tdest=1, tlast=1))
+    events.append(model.Beat(0, 3, tdest=1, tlast=1))
     events.append(model.Reset(10))
     events.append(model.Beat(0, 1, tdest=1, tlast=1))
     run = model.PortModel().run(events)
@@ -313,14 +314,15 @@
             'first frame status %02x %02x' % (frames[0].words[-2][0], frames[0].words[-1][0]))
     require(frames[1].words[-2][0] == 0x20, 'second frame status0 %02x' % frames[1].words[-2][0])
     require(len(run.discarded) == 1, 'discarded beats %d' % len(run.discarded))
-    require([answer.words[0][0] for answer in answers] == [0x02, 0x82, 0x01], 'answer beat 0 %s' % [
+    require([answer.words[0][0] for answer in answers] == [0x02, 0x82, 0x03, 0x01], 'answer beat 0 %s' % [
         answer.words[0][0] for answer in answers])
-    require([answer.words[1][0] for answer in answers] == [0, 1, 0], 'answer beat 1 %s' % [
+    require([answer.words[1][0] for answer in answers] == [0, 1, 0, 0], 'answer beat 1 %s' % [
         answer.words[1][0] for answer in answers])
     require(frames[0].start == frames[0].frame.close_cycle + model.OUTPUT_LATENCY, 'latency')
     fates = [packet.fate for packet in frames + answers]
-    require(fates == ['may_cut', 'lost', 'whole', 'lost', 'whole'], 'fates %s' % fates)
-    return 'short packet counted, TLAST flag, spacing flag, refused value, answers, latency, reset fates'
+    require(fates == ['may_cut', 'lost', 'whole', 'lost', 'lost', 'whole'], 'fates %s' % fates)
+    return ('short packet counted and cleared by a refused answer, TLAST flag, spacing flag, refused value, answers, '
+            'latency, reset fates')
 
 
 def check_generator_determinism():
@@ -333,10 +335,11 @@
             outputs.append(target)
         names = sorted(os.listdir(outputs[0]))
         require(names == sorted(os.listdir(outputs[1])), 'file lists differ')
-        require(len(names) == 20, '%d files written, 20 expected' % len(names))
+        expected = 2 * len(gen_cases.BUILDERS)
+        require(len(names) == expected, '%d files written, %d expected' % (len(names), expected))
         match, mismatch, errors = filecmp.cmpfiles(outputs[0], outputs[1], names, shallow=False)
         require(not mismatch and not errors, 'files differ: %s' % ' '.join(mismatch + errors))
-    return '20 files identical over two runs'
+    return '%d files identical over two runs' % len(names)
 
 
 def main():

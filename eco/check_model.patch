--- a/model/check_model.py
+++ b/model/check_model.py
@@ -310,9 +310,10 @@
     answers = [packet for packet in run.packets if packet.kind == 'answer']
     require(len(run.short_packets) == 1, 'short packets %d' % len(run.short_packets))
     require(len(frames) == 2, 'frame results %d' % len(frames))
-    require(frames[0].words[-2][0] == 0x40 and frames[0].words[-1][0] == 0x00,
+    require(frames[0].words[-2][0] == 0x40 and frames[0].words[-1][0] == 0x20,
             'first frame status %02x %02x' % (frames[0].words[-2][0], frames[0].words[-1][0]))
-    require(frames[1].words[-2][0] == 0x20, 'second frame status0 %02x' % frames[1].words[-2][0])
+    require(frames[1].words[-2][0] == 0x20 and frames[1].words[-1][0] == 0x00,
+            'second frame status %02x %02x' % (frames[1].words[-2][0], frames[1].words[-1][0]))
     require(len(run.discarded) == 1, 'discarded beats %d' % len(run.discarded))
     require([answer.words[0][0] for answer in answers] == [0x02, 0x82, 0x03, 0x01], 'answer beat 0 %s' % [
         answer.words[0][0] for answer in answers])
@@ -321,8 +322,59 @@
     require(frames[0].start == frames[0].frame.close_cycle + model.OUTPUT_LATENCY, 'latency')
     fates = [packet.fate for packet in frames + answers]
     require(fates == ['may_cut', 'lost', 'whole', 'lost', 'lost', 'whole'], 'fates %s' % fates)
-    return ('short packet counted and cleared by a refused answer, TLAST flag, spacing flag, refused value, answers, '
-            'latency, reset fates')
+    return ('short packet counted and cleared by a refused answer, TLAST flag, spacing flag, trial count flag, '
+            'refused value, answers, latency, reset fates')
+
+
+def check_trial_flag():
+    rng = random.Random(81)
+    events = [model.Reset(16)]
+    expected = []
+
+    def config(value):
+        events.append(model.Beat(2, value, tdest=1, tlast=1))
+
+    def send(changed, inside=None):
+        codeword = gen_cases.random_codeword(rng)
+        for index, symbol in enumerate(codeword):
+            events.append(model.Beat(2, model.conv_to_dual(symbol), 5, tlast=int(index == model.CODE_LENGTH - 1)))
+            if index == 10 and inside is not None:
+                events.append(model.Beat(0, inside, tdest=1, tlast=1))
+                events.append(model.Wait(1))
+        expected.append(changed)
+
+    # count changes, repeats and refusals between frames
+    send(0)
+    config(4)
+    send(0)
+    config(1)
+    send(1)
+    config(9)
+    send(0)
+
+    # a configuration inside a frame applies from the next one
+    send(0, inside=3)
+    send(1)
+
+    # a reset compares the next frame with 4, and drops a configuration before it
+    events.append(model.Reset(10))
+    send(0)
+    events.append(model.Reset(10))
+    config(2)
+    events.append(model.Reset(10))
+    send(0)
+    config(3)
+    send(1)
+
+    run = model.PortModel().run(events)
+    flags = [int(record.trials_changed) for record in run.frames]
+    require(flags == expected, 'flags %s, expected %s' % (flags, expected))
+    for packet in run.packets:
+        if packet.kind == 'frame':
+            status1 = packet.words[-1][0]
+            require(status1 >> 5 & 1 == int(packet.frame.trials_changed), 'status1 %02x of frame %d' % (
+                status1, packet.frame.number))
+    return '%d frames, flags %s' % (len(flags), ''.join(str(flag) for flag in flags))
 
 
 def check_generator_determinism():
@@ -362,6 +414,7 @@
         ('review frame: trial 0 fails on deg Omega, trial 1 corrects', check_review_frame),
         ('ME window keeps every locator coefficient', check_window),
         ('port model packet rules', check_port_rules),
+        ('trial count flag compares with the previous result', check_trial_flag),
         ('gen_cases output is deterministic', check_generator_determinism),
     ]
     passed = 0

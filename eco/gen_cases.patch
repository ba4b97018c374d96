--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,6 +33,7 @@
     trials: int
     winner: object
     note: str
+    trials_changed: object = None
 
 
 def random_codeword(rng):
@@ -551,8 +552,111 @@
     return case
 
 
+def flag_frame(case, scenario, spec, changed, **options):
+    # note the scenario, count and flag
+    count = '' if 'at count' in spec.note else ' at count %d' % spec.trials
+    spec.note = '%s: %s%s, flag %d' % (scenario, spec.note, count, changed)
+    spec.trials_changed = bool(changed)
+    case.frame(spec, **options)
+
+
+def flag_power_on(case):
+    flag_frame(case, 'power-on', probe_frame(case.rng, 4), 0)
+    flag_frame(case, 'power-on', clean_frame(case.rng), 0)
+
+
+def flag_each_count(case):
+    for trials in (1, 2, 3, 4):
+        case.config(trials, note='each count: configuration %d' % trials)
+        flag_frame(case, 'each count', probe_frame(case.rng, trials), 1)
+
+    # clean frames show the count only in the flag
+    for trials in (2, 1):
+        case.config(trials, note='each count: configuration %d' % trials)
+        flag_frame(case, 'each count', clean_frame(case.rng, trials), 1)
+
+
+def flag_repeated_count(case):
+    case.config(1, note='repeated count: configuration 1, the count in effect')
+    flag_frame(case, 'repeated count', probe_frame(case.rng, 1), 0)
+    case.config(3, note='repeated count: configuration 3')
+    case.config(1, note='repeated count: configuration 1 before the next frame')
+    flag_frame(case, 'repeated count', clean_frame(case.rng, 1), 0)
+
+
+def flag_refused(case):
+    for value in (0, 5, 255):
+        case.config(value, note='refused value: configuration %d' % value)
+    flag_frame(case, 'refused value', probe_frame(case.rng, 1), 0)
+    case.config(3, note='refused value: configuration 3')
+    case.config(9, note='refused value: configuration 9 after it')
+    flag_frame(case, 'refused value', gmd_frame(case.rng, 2, 0, trials=3), 1)
+
+
+def flag_inside_frame(case):
+    middle = Beat(gap=0, tdata=4, tdest=1, tlast=1, note='inside a frame: configuration 4 after data beat 100')
+    flag_frame(case, 'inside a frame', probe_frame(case.rng, 3), 0, insert={100: [(middle, 1)]})
+    flag_frame(case, 'inside a frame', probe_frame(case.rng, 4), 1)
+
+    # configuration beats next to the first and the closing beat
+    first = Beat(gap=0, tdata=1, tdest=1, tlast=1, note='inside a frame: configuration 1 after the first data beat')
+    flag_frame(case, 'inside a frame', clean_frame(case.rng, 4), 0, insert={0: [(first, 1)]})
+    last = Beat(gap=0, tdata=2, tdest=1, tlast=1, note='inside a frame: configuration 2 before the closing beat')
+    flag_frame(case, 'inside a frame', clean_frame(case.rng, 1), 1, insert={253: [(last, 1)]})
+    flag_frame(case, 'inside a frame', probe_frame(case.rng, 2), 1)
+    case.config(3, note='inside a frame: configuration 3 in the cycle before the first data beat')
+    flag_frame(case, 'inside a frame', clean_frame(case.rng, 3), 1, gap=0)
+
+
+def flag_reset(case):
+    rng = case.rng
+
+    # reset 100 beats into the result of frame A, after frame B closed and while frame C arrives
+    case.config(2, note='reset: configuration 2')
+    case.frame(random_error_frame(rng, 3, trials=2, note='reset: frame A at count 2, result cut by the reset'))
+    case.config(1, note='reset: configuration 1')
+    case.frame(random_error_frame(rng, 4, trials=1, note='reset: frame B at count 1, result lost in the reset'))
+    case.frame(random_error_frame(rng, 2, trials=1, note='reset: frame C, cut by the reset'), beats=11)
+    case.reset(20, gap_after=0)
+
+    # first frames after the reset, compared with 4
+    flag_frame(case, 'reset', probe_frame(rng, 4), 0)
+    case.config(3, note='reset: configuration 3')
+    flag_frame(case, 'reset', probe_frame(rng, 3), 1)
+    case.wait(1000)
+
+    # reset in mid-frame with no result in flight, then the count of the last result
+    case.frame(random_error_frame(rng, 3, trials=3, note='reset: frame F, cut by the reset'), beats=100)
+    case.reset(10, gap_after=0)
+    case.config(3, note='reset: configuration 3 in the first cycle after the reset')
+    flag_frame(case, 'reset', probe_frame(rng, 3), 1)
+    flag_frame(case, 'reset', random_error_frame(rng, 5, trials=3), 0)
+
+
+def flag_short_packet(case):
+    case.config(4, note='short packet after a change: configuration 4')
+    flag_frame(case, 'short packet after a change', probe_frame(case.rng, 4), 1)
+
+    # the result at count 4 comes out during the short packet, which gives no result
+    case.config(2, note='short packet after a change: configuration 2')
+    case.short_packet(254, note='short packet after a change: %s' % beats_note(254))
+    flag_frame(case, 'short packet after a change', probe_frame(case.rng, 2), 1)
+    flag_frame(case, 'short packet after a change', clean_frame(case.rng, 2), 0)
+
+
+TRIAL_FLAG_SCENARIOS = [flag_power_on, flag_each_count, flag_repeated_count, flag_refused, flag_inside_frame,
+                        flag_reset, flag_short_packet]
+
+
+def build_trial_flag():
+    case = Case('trial_flag', 112)
+    for scenario in TRIAL_FLAG_SCENARIOS:
+        scenario(case)
+    return case
+
+
 BUILDERS = [build_clean, build_random, build_gmd, build_erased, build_uncorrectable, build_config,
-            build_packets, build_gaps, build_reset, build_workload, build_short_count]
+            build_packets, build_gaps, build_reset, build_workload, build_short_count, build_trial_flag]
 
 
 def streams(run):
@@ -589,6 +693,9 @@
         if record.trials != spec.trials or record.decode.winner != spec.winner:
             raise RuntimeError('%s: frame %d (%s) runs %d trials, winner %s; drawn for %d trials, winner %s' % (
                 case.name, record.number, spec.note, record.trials, record.decode.winner, spec.trials, spec.winner))
+        if spec.trials_changed is not None and record.trials_changed != spec.trials_changed:
+            raise RuntimeError('%s: frame %d (%s) shows trial count flag %d' % (
+                case.name, record.number, spec.note, record.trials_changed))
 
 
 def beat_word(beat, closes):
@@ -629,6 +736,8 @@
         flags += ', TLAST missing'
     if record.spacing_flag:
         flags += ', spacing flag'
+    if record.trials_changed:
+        flags += ', trial count changed'
     if packet.fate == 'may_cut':
         flags += ', may be cut by the reset'
     return 'frame %d (%s): closed in cycle %d, out from cycle %d, %s%s%s' % (

diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-25 09:58:33.698010185 +0000
+++ b/tests/gen_cases.py	2026-12-25 10:16:11.213741221 +0000
@@ -24,6 +24,8 @@
                   0 always ready, 1 random, 2 low for a stall and then ready; [47:16] stall
                   length in cycles, 0 for the bench's default of 40,000
       22 TRAFFIC  [1:0] streams, [15:8] west gaps: 0 none, 1 random
+      23 TIMED    assert rst_n for [39:32] edges, the first of them [31:0] cycles after the edge
+                  that accepts the beat queued last on the stream in flag 2
       00 END
     flags: bit 0 the acceptance of this job beat admits a job (its result header is timed from
     it), bit 1 offer the beat without a gap, bit 2 stream of a control operation (0 job, 1 result)
@@ -32,7 +34,8 @@
 configuration responses expected on e_res, in order, one beat a line:
     [75:73] 0 for a beat, 7 for the end marker, [72] tlast, [71:64] tuser, [63:0] tdata
 
-Cycle timing (gaps, back-pressure patterns, reset lengths, the exact reset edge) is the bench's.
+Cycle timing (gaps, back-pressure patterns, reset lengths, the exact reset edge) is the bench's,
+except for the timed resets.
 """
 
 import argparse
@@ -62,6 +65,7 @@
 OP_RESET = 0x20
 OP_EAST = 0x21
 OP_TRAFFIC = 0x22
+OP_TIMED = 0x23
 
 FLAG_ADMIT = 1
 FLAG_TIGHT = 2
@@ -76,6 +80,15 @@
 EAST_STALL = 2
 HEADER_STALL = 60000  # past the fourth admission of back-to-back jobs (three intervals and a job)
 
+# Resets inside eigensolver rounds by rotation lanes: (first low edge after the job's last beat,
+# low edges). A reset of one or two edges whose first edge lies 99 to 107 cycles into a round of
+# 153 (two lanes) or 24 to 32 cycles into a round of 117 (three lanes) used to leave a step of the
+# angle unit in flight. Three edges or more flush it, so the resets here are shorter.
+ROUND_RESETS = {
+    2: [(10650, 1), (12336, 2)],
+    3: [(10150, 1), (11788, 2)],
+}
+
 # Single paths near endfire, where the sums of one axis fall to between 2^31 and 2^42.
 ENDFIRE = [(0.0, 89.0), (89.0, 0.0), (-60.0, -89.0), (90.0, 0.0)]
 SMALL_ANGLE_SCENES = [(-33.0, -0.35, 10.0, 1200), (-0.55, 40.0, 10.0, 1200), (-0.4, -35.0, 0.0, 1202)]
@@ -170,6 +183,10 @@
             self.lines.append(program_line(OP_RES, flags, user, last, data))
 
     def _reset(self, stream):
+        self._lose_outputs()
+        self.lines.append(program_line(OP_RESET, FLAG_RESULT_STREAM if stream else 0))
+
+    def _lose_outputs(self):
         # outputs made since the last drain are still inside and are lost
         if self.unsent_results:
             del self.results[-self.unsent_results:]
@@ -178,7 +195,6 @@
         self.unsent_results = 0
         self.unsent_responses = 0
         self.device.reset()
-        self.lines.append(program_line(OP_RESET, FLAG_RESULT_STREAM if stream else 0))
 
     # CONTROL
     def drain(self):
@@ -190,6 +206,11 @@
         flags = FLAG_RESULT_STREAM if stream else 0
         self.lines.append(program_line(OP_WAIT_DUE, flags, data=admission | (offset & 0xFFFFFFFF) << 32))
 
+    def timed_reset(self, delay, edges, stream=0):
+        flags = FLAG_RESULT_STREAM if stream else 0
+        self._lose_outputs()
+        self.lines.append(program_line(OP_TIMED, flags, data=delay | edges << 32))
+
     def east(self, streams, mode, stall=0):
         self.lines.append(program_line(OP_EAST, data=streams | mode << 8 | stall << 16))
 
@@ -815,6 +836,29 @@
     return case
 
 
+def run_reset_round():
+    case = Case("reset_round", instance=1, seed=131)
+    if case.device.lanes not in ROUND_RESETS:
+        sys.exit(f"reset_round: no reset timing for {case.device.lanes} lanes")
+    case.load_matrix(model.identity_matrix())
+    case.foreign_config(case.other())
+    case.drain()
+
+    # each job is cut inside a round, and the next one must run from a clean state
+    scenes = [
+        [(-40.0, 15.0, 9000.0), (10.0, -30.0, 7000.0), (35.0, 25.0, 5000.0), (-5.0, 50.0, 4000.0)],
+        [(25.0, -10.0, 8000.0), (-20.0, 35.0, 6500.0), (50.0, 40.0, 5000.0), (-55.0, -25.0, 4500.0)],
+    ]
+    for index, (delay, edges) in enumerate(ROUND_RESETS[case.device.lanes]):
+        case.job(scene(scenes[index], 30.0, 1301 + 2 * index), 4)
+        case.timed_reset(delay, edges)
+        case.job(scene(scenes[1 - index], 30.0, 1302 + 2 * index), 4)
+        case.drain()
+    read_registers(case)
+    case.drain()
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "passthrough": run_passthrough,
@@ -825,6 +869,7 @@
     "malformed": run_malformed,
     "levels": run_levels,
     "headroom": run_headroom,
+    "reset_round": run_reset_round,
     "paths": run_paths,
 }
 

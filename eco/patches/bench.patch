diff --git a/tb/aoa_gate_tb.sv b/tb/aoa_gate_tb.sv
index ce80032..c0c8c61 100644
--- a/tb/aoa_gate_tb.sv
+++ b/tb/aoa_gate_tb.sv
@@ -52,14 +52,14 @@ module aoa_gate_tb;
   import aoa_gate_pkg::*;
 
   // Gated edges a job needs at least: 16 snapshots of 512 and of 516 cycles, 102 rounds of 153
-  // cycles, and the sequencer program of 1,597 cycles.
-  localparam longint JOB_EDGES [UNITS] = '{8192, 8256, 15606, 1597};
+  // cycles, and the sequencer program of 1,759 cycles.
+  localparam longint JOB_EDGES [UNITS] = '{8192, 8256, 15606, 1759};
 
   // IDLE BOUNDS
   // A local beat taken at edge t is in the input register after t, so its unit's gate may pulse
   // at t + 1 and no later than a forwarded beat taken with it leaves east (the pass-through
   // latency of 2). The enables hold the registered reset, so the gates pulse once more at the
-  // first edge that samples rst_n high. The back end finishes 377 cycles before a result header
+  // first edge that samples rst_n high. The back end finishes 215 cycles before a result header
   // may leave, so a delivered result needs no allowance of its own.
   localparam longint REQUEST_SETTLE = 2;
   localparam longint RESET_SETTLE   = 1;
@@ -71,7 +71,7 @@ module aoa_gate_tb;
   // periods, the last load beat and the fourth path beat. The eigensolver answers the sequencer's
   // requests, so its part ends with the sequencer's.
   localparam longint PART_START [UNITS] = '{0, 0, 8778, 24626};
-  localparam longint PART_END   [UNITS] = '{8773, 8952, 26223, 26223};
+  localparam longint PART_END   [UNITS] = '{8773, 8952, 26385, 26385};
   localparam longint STOP_BOUND       = 4;  // edges a gate may give after its unit's part ends
   localparam longint MATRIX_SETTLE    = 5;  // interpolation edges after a configuration beat
 
diff --git a/tb/aoa_tb.sv b/tb/aoa_tb.sv
index f2d48c9..1695eaa 100644
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -747,7 +747,7 @@ module aoa_tb;
       result_memory[i] = {3'd7, 73'd0};
       response_memory[i] = {3'd7, 73'd0};
     end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/sr3/cases/", test_name, "/"};
     $readmemh({folder, "program.hex"}, program_memory);
     $readmemh({folder, "results.hex"}, result_memory);
     $readmemh({folder, "responses.hex"}, response_memory);

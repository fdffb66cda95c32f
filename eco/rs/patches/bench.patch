diff -ru a/tb/aoa_tb.sv b/tb/aoa_tb.sv
--- a/tb/aoa_tb.sv	2026-12-25 09:58:33.697864011 +0000
+++ b/tb/aoa_tb.sv	2026-12-25 10:05:07.871950452 +0000
@@ -28,6 +28,7 @@
   localparam logic [7:0] OP_RESET    = 8'h20;
   localparam logic [7:0] OP_EAST     = 8'h21;
   localparam logic [7:0] OP_TRAFFIC  = 8'h22;
+  localparam logic [7:0] OP_TIMED    = 8'h23;
 
   localparam int FLAG_ADMIT  = 0;  // acceptance of this job-stream beat admits a job
   localparam int FLAG_TIGHT  = 1;  // offered in the cycle after the previous transfer
@@ -192,6 +193,12 @@
   longint reset_target = 0;
   int     reset_left = 8;
   int     resets_done = 0;
+  longint timed_edge = NEVER;  // first edge of a timed reset to sample rst_n low
+  int     timed_edges = 0;
+  longint job_taken_index = -1;  // last beat accepted on each stream, and its edge
+  longint job_taken_at = -1;
+  longint res_taken_index = -1;
+  longint res_taken_at = -1;
 
   function automatic int gap_for(int traffic, logic [159:0] line);
     if (line[144 + FLAG_TIGHT] || traffic == 0)
@@ -264,6 +271,11 @@
         reset_armed = 1'b0;
         resets_done++;
       end
+    end else if (timed_edge == cycle + 1) begin
+      rst_n = 1'b0;
+      reset_left = timed_edges;
+      timed_edge = NEVER;
+      resets_done++;
     end
 
     e_job_tready = east_pattern(job_east_mode, job_east_run, job_stall_end, e_job_tready);
@@ -471,6 +483,14 @@
       res_ready_low_at = cycle;
     job_taken = w_job_tvalid && w_job_tready;
     res_taken = w_res_tvalid && w_res_tready;
+    if (job_taken) begin
+      job_taken_index = job_current.index;
+      job_taken_at = cycle;
+    end
+    if (res_taken) begin
+      res_taken_index = res_current.index;
+      res_taken_at = cycle;
+    end
 
     // outputs quiet in reset and in the cycle after
     if (reset_history[1] || reset_history[2]) begin
@@ -728,6 +748,7 @@
     logic [7:0] flags;
     int pointer;
     int resets_before;
+    longint target_taken;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("ERROR no +test=NAME given");
@@ -747,7 +768,7 @@
       result_memory[i] = {3'd7, 73'd0};
       response_memory[i] = {3'd7, 73'd0};
     end
-    folder = {"build/sr3/cases/", test_name, "/"};
+    folder = {"build/rs/cases/", test_name, "/"};
     $readmemh({folder, "program.hex"}, program_memory);
     $readmemh({folder, "results.hex"}, result_memory);
     $readmemh({folder, "responses.hex"}, response_memory);
@@ -792,6 +813,23 @@
           while (resets_done == resets_before)
             @(edge_done);
         end
+        OP_TIMED: begin
+          // the delay counts from the edge that accepts the beat pushed last on the chosen stream
+          resets_before = resets_done;
+          reset_target = (flags[FLAG_STREAM] ? res_pushed : job_pushed) - 1;
+          while ((flags[FLAG_STREAM] ? res_taken_index : job_taken_index) < reset_target)
+            @(edge_done);
+          target_taken = flags[FLAG_STREAM] ? res_taken_at : job_taken_at;
+          if (line[39:32] == 0 || target_taken + longint'(line[31:0]) <= cycle) begin
+            fail($sformatf("timed reset of %0d edges %0d cycles after cycle %0d cannot be met", line[39:32],
+                           line[31:0], target_taken));
+            break;
+          end
+          timed_edges = int'(line[39:32]);
+          timed_edge = target_taken + longint'(line[31:0]);
+          while (resets_done == resets_before)
+            @(edge_done);
+        end
         OP_EAST:
           set_east(line[7:0], int'(line[15:8]), longint'(line[47:16]));
         OP_TRAFFIC: begin

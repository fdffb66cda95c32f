diff --git a/rtl/aoa_seq.sv b/rtl/aoa_seq.sv
index d06c4a5..b00e230 100644
--- a/rtl/aoa_seq.sv
+++ b/rtl/aoa_seq.sv
@@ -271,12 +271,15 @@ module aoa_seq
   end
 
   // ANGLE REQUESTS
-  // tan: (x, y) with y / x the tangent; z: (z, ux); m: (m, uy) for the elevation.
-  localparam logic [1:0] VEC_TAN = 2'd0;
-  localparam logic [1:0] VEC_Z   = 2'd1;
-  localparam logic [1:0] VEC_M   = 2'd2;
+  // tan: (x, y) with y / x the tangent; z: (z, ux); m: (m, uy) for the elevation. A pick hands its
+  // operand to the assignment block and never reaches the angle unit.
+  localparam logic [1:0] VEC_TAN  = 2'd0;
+  localparam logic [1:0] VEC_Z    = 2'd1;
+  localparam logic [1:0] VEC_M    = 2'd2;
+  localparam logic [1:0] VEC_PICK = 2'd3;
 
   logic               request_valid;
+  logic               pick_valid;
   logic [1:0]         request_kind;
   logic [2:0]         request_index;
   logic [34:0]        request_value;
@@ -287,8 +290,10 @@ module aoa_seq
   always_ff @(posedge clk) begin
     if (rst) begin
       request_valid <= 1'b0;
+      pick_valid    <= 1'b0;
     end else begin
-      request_valid <= word.op == OP_VEC;
+      request_valid <= word.op == OP_VEC && word.r1[4:3] != VEC_PICK;
+      pick_valid    <= word.op == OP_VEC && word.r1[4:3] == VEC_PICK;
     end
   end
 
@@ -414,15 +419,32 @@ module aoa_seq
     end
   end
 
+  // ASSIGNMENT
+  logic [7:0] assigned;
+  logic       assign_complete;
+
+  aoa_seq_assign u_assign (
+    .clk        (clk),
+    .rst        (rst),
+    .start      (done),
+    .dummy      (dummy),
+    .pick_valid (pick_valid),
+    .pick_value (request_value),
+    .assigned   (assigned),
+    .complete   (assign_complete)
+  );
+
   // PATH BEATS
-  // Slot 3 gives beat 0. A path slot's beat carries the eigenvalue of the eigenvector that entered
-  // that slot, because the sweeps keep a slot's eigenvector where the paths are well apart; a
+  // Slot 3 gives beat 0. A path slot's beat carries the eigenvalue of the eigenvector that the
+  // picks gave it, because the sweeps can move a path out of the slot its eigenvector entered; a
   // dummy slot's beat carries the eigenvalue of the beat's rank.
   logic [1:0] beat;
   logic [1:0] rank;
+  logic [1:0] source_slot;
 
-  assign beat = 2'd3 - answer[1:0];
-  assign rank = dummy[answer[1:0]] ? beat : answer[1:0] - first_path_slot;
+  assign beat        = 2'd3 - answer[1:0];
+  assign source_slot = assigned[2*answer[1:0] +: 2];
+  assign rank        = dummy[answer[1:0]] ? beat : source_slot - first_path_slot;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -449,6 +471,8 @@ module aoa_seq
         else $error("aoa_seq: angle answer out of step with its request");
       assert (!(done && (npaths == 3'd0 || npaths > 3'd4)))
         else $error("aoa_seq: path count outside 1 to 4");
+      assert (!(seq_vec_done && answer[4:3] == VEC_M && !assign_complete))
+        else $error("aoa_seq: path beat before the last pick");
     end
   end
 
diff --git a/rtl/aoa_seq_assign.sv b/rtl/aoa_seq_assign.sv
new file mode 100644
index 0000000..9160f0e
--- /dev/null
+++ b/rtl/aoa_seq_assign.sv
@@ -0,0 +1,119 @@
+// Greedy pairing of path slots with the eigenvectors that entered the slots, from the picks' keys.
+module aoa_seq_assign (
+  input  logic        clk,
+  input  logic        rst,
+
+  input  logic        start,       // cycle of done
+  input  logic [3:0]  dummy,       // slots without a path, held for the job
+  input  logic        pick_valid,
+  input  logic [34:0] pick_value,  // key of entry (s, j), {E[9:0], M[24:0]}, never negative
+
+  output logic [7:0]  assigned,    // slot j given to path slot s in bits 2 s + 1 to 2 s
+  output logic        complete
+);
+
+  // PICK COUNT
+  // Pick k of a pass reads entry s = k / 4, j = k % 4; four passes of sixteen make a job.
+  logic [3:0] pick_count;
+  logic [1:0] pass_count;
+  logic       pass_end;
+
+  assign pass_end = pick_valid && pick_count == 4'd15;
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      pick_count <= '0;
+      pass_count <= '0;
+      complete   <= 1'b0;
+    end else if (pick_valid) begin
+      pick_count <= pick_count + 4'd1;
+      if (pick_count == 4'd15) begin
+        pass_count <= pass_count + 2'd1;
+        if (pass_count == 2'd3) begin
+          complete <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // KEY ORDER
+  // Zero is lowest, then the larger exponent, then the larger mantissa.
+  function automatic logic key_above(input logic [34:0] key, input logic [34:0] kept);
+    if (key[24:0] == '0) begin
+      return 1'b0;
+    end
+    if (kept[24:0] == '0) begin
+      return 1'b1;
+    end
+    if (key[34:25] != kept[34:25]) begin
+      return $signed(key[34:25]) > $signed(kept[34:25]);
+    end
+    return $signed(key[24:0]) > $signed(kept[24:0]);
+  endfunction
+
+  // PASS
+  logic [3:0]  path_taken;    // path slots s already given an eigenvector
+  logic [3:0]  source_taken;  // slots j whose eigenvector is given
+  logic        best_valid;
+  logic [3:0]  best_entry;    // {s, j}
+  logic [34:0] best_key;
+  logic [1:0]  path_slot;
+  logic [1:0]  source_slot;
+  logic        eligible;
+  logic        take;
+  logic        chosen_valid;
+  logic [3:0]  chosen_entry;
+
+  always_comb begin
+    path_slot    = pick_count[3:2];
+    source_slot  = pick_count[1:0];
+    eligible     = !dummy[path_slot] && !dummy[source_slot] && !path_taken[path_slot] && !source_taken[source_slot];
+    take         = pick_valid && eligible && (!best_valid || key_above(pick_value, best_key));
+    chosen_valid = take || best_valid;
+    chosen_entry = take ? pick_count : best_entry;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      best_valid <= 1'b0;
+      best_entry <= '0;
+      best_key   <= '0;
+    end else if (pass_end) begin
+      best_valid <= 1'b0;
+    end else if (take) begin
+      best_valid <= 1'b1;
+      best_entry <= pick_count;
+      best_key   <= pick_value;
+    end
+  end
+
+  // ASSIGNMENT
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      path_taken   <= '0;
+      source_taken <= '0;
+      assigned     <= 8'b11_10_01_00;
+    end else if (pass_end && chosen_valid) begin
+      path_taken[chosen_entry[3:2]]      <= 1'b1;
+      source_taken[chosen_entry[1:0]]    <= 1'b1;
+      // One constant select a slot: the sign-off's RTL reader turns a part-select indexed by
+      // 2 * s into one with a negative offset, which its bench simulator then drops.
+      for (int s = 0; s < 4; s++) begin
+        if (chosen_entry[3:2] == 2'(s)) begin
+          assigned[2*s +: 2] <= chosen_entry[1:0];
+        end
+      end
+    end
+  end
+
+  // CHECKS
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(pick_valid && complete))
+        else $error("aoa_seq_assign: pick after the fourth pass");
+      assert (!(pick_valid && start))
+        else $error("aoa_seq_assign: pick in the cycle of start");
+    end
+  end
+
+endmodule

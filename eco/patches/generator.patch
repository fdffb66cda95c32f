diff --git a/scripts/gen_seq_program.py b/scripts/gen_seq_program.py
index 34d6de2..f81dd06 100755
--- a/scripts/gen_seq_program.py
+++ b/scripts/gen_seq_program.py
@@ -2,12 +2,13 @@
 """Write the sequencer's micro-instruction ROM, seed tables, selection-row tables and constants as
 a SystemVerilog package. The program and its arithmetic come from model/aoa_subspace.py, and this
 script schedules it for the RTL's Gram lanes and register banks and checks that the ROM, run cycle
-by cycle, makes the same angle requests as the model's own run."""
+by cycle, makes the same angle requests and picks as the model's own run."""
 
 import argparse
 import heapq
 import os
 import random
+import re
 import sys
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
@@ -37,6 +38,15 @@ READS_PER_ROW = 3 * 4
 assert LANES * LANE_PRODUCTS >= len(sub.PRODUCTS)
 assert READS_PER_ROW < LANE_PRODUCTS
 
+# FROZEN HARDWARE
+# The register banks, the units and the fourth beat's budget are fixed in the RTL; a program that
+# needs more, or a package that would change one of these, stops the generator.
+FROZEN = {"LEFT": 39, "RIGHT": 38, "ZERO_CODE": 56, "LATENCY": 6, "VEC_LATENCY": 18, "READ_START": 21,
+          "V_LATENCY": 3, "LAST_READ": 383, "IMPORT_READ": 3, "LANES": 2, "LANE_PRODUCTS": 13,
+          "READS_PER_ROW": 12, "AXIS_HOLD": 13, "READ_TO_PRODUCT": 17, "CAPTURE_BASE": 52}
+BEAT_BUDGET = 1840
+PICKS = 64
+
 
 def row_reads():
     """First read of each selection row: one row every LANE_PRODUCTS cycles, and one turn of the
@@ -73,8 +83,10 @@ def latency_of(kind):
     return VEC_LATENCY if kind == "vec" else LATENCY
 
 
-FREE_BONUS = 30     # priority, in cycles of height, of each operand that an operation reads last
-HEIGHT_SLACK = 60   # how far below the longest path to the end an operation may still be chosen
+# The keys of the picks stay live through all four passes. With a bonus of 30 and a slack of 60,
+# 83 values were live at once near the keys, more than the 77 registers of the banks hold.
+FREE_BONUS = 100    # priority, in cycles of height, of each operand that an operation reads last
+HEIGHT_SLACK = 200  # how far below the longest path to the end an operation may still be chosen
 
 
 def schedule(ops, after):
@@ -278,9 +290,52 @@ def assign_banks(ops, issue, span):
             single = [v for v in reads[k] if len(banks[v]) == 1]
             x = min(single, key=lambda v: (span[v][1] - span[v][0], v))
             banks[x] = "LR"
+    balance(ops, banks, span, readers, horizon)
     return banks
 
 
+def balance(ops, banks, span, readers, horizon):
+    """Move values out of a bank where more are live than it has registers. At the fullest cycle a
+    copy that its readers no longer need is dropped, or else the longest value live there moves to
+    the other bank, if its readers still fit on the ports and the other bank has room for it."""
+    capacity = {"L": FROZEN["LEFT"], "R": FROZEN["RIGHT"]}
+    live = {"L": [0] * horizon, "R": [0] * horizon}
+    for v, sides in banks.items():
+        for side in sides:
+            for t in range(*span[v]):
+                live[side][t] += 1
+
+    def fits(v):
+        return all(place(ops[k], banks.get) is not None for k in readers[v])
+
+    while True:
+        excess, t, side = max((live[s][t] - capacity[s], t, s) for s in "LR" for t in range(horizon))
+        if excess <= 0:
+            return
+        other = "R" if side == "L" else "L"
+        moves = []
+        for v, sides in banks.items():
+            start, end = span[v]
+            if side not in sides or not start <= t < end:
+                continue
+            copy = len(sides) == 2
+            if not copy and max(live[other][start:end]) >= capacity[other]:
+                continue
+            banks[v] = other
+            if fits(v):
+                moves.append((copy, end - start, -v))
+            banks[v] = sides
+        if not moves:
+            raise ValueError(f"bank {side} holds {live[side][t]} values at cycle {t}, {capacity[side]} registers")
+        copy, _, v = max(moves)
+        v = -v
+        for u in range(*span[v]):
+            live[side][u] -= 1
+            if not copy:
+                live[other][u] += 1
+        banks[v] = other
+
+
 def allocate(ops, issue):
     """Registers by interval in each bank: a value is written at the end of issue + LATENCY - 1 and
     held until its last reader issues. A register is reused once its last read is no later than
@@ -331,11 +386,24 @@ class Program:
         for k, op in enumerate(ops):
             if op[0] == "gram" and issue[k] != IMPORTS[op[4][0]][op[4][1]]:
                 raise ValueError(f"Gram import {op[4]} at cycle {issue[k]}, not in its turn")
-        banks, register, self.left, self.right = allocate(ops, issue)
-        if max(self.left, self.right) > BANK_LIMIT:
-            raise ValueError(f"banks of {self.left} and {self.right} registers exceed {BANK_LIMIT}")
+        banks, register, self.used_left, self.used_right = allocate(ops, issue)
+        if self.used_left > FROZEN["LEFT"] or self.used_right > FROZEN["RIGHT"]:
+            raise ValueError(f"the program needs {self.used_left} registers in L and {self.used_right} in R, the "
+                             f"banks hold {FROZEN['LEFT']} and {FROZEN['RIGHT']}")
+        self.left, self.right = FROZEN["LEFT"], FROZEN["RIGHT"]
         self.copies = sum(1 for side in banks.values() if len(side) == 2)
         self.operations = len(ops)
+        self.picks = sum(1 for op in ops if op[0] == "vec" and op[4][0] == "pick")
+        if self.picks != PICKS:
+            raise ValueError(f"{self.picks} picks in the program, not {PICKS}")
+        elevations = [issue[k] for k, op in enumerate(ops) if op[0] == "vec" and op[4][0] == "m"]
+        last_pick = max(issue[k] for k, op in enumerate(ops) if op[0] == "vec" and op[4][0] == "pick")
+        if min(elevations) <= last_pick:
+            raise ValueError(f"elevation request at cycle {min(elevations)}, not after the last pick at {last_pick}")
+        self.last_pick = last_pick
+        self.fourth_beat = max(elevations) + VEC_LATENCY
+        if self.fourth_beat > BEAT_BUDGET:
+            raise ValueError(f"fourth beat at cycle {self.fourth_beat}, budget {BEAT_BUDGET}")
         self.rom = [None] * (max(issue) + 1)
         previous = {}
         for k in sorted(range(len(ops)), key=lambda k: issue[k]):
@@ -380,7 +448,9 @@ class Program:
         if best is None:
             raise ValueError(f"operation {n} has no place on the ports")
         word.update(best[1])
-        if kind == "vec":
+        if kind == "vec" and argument[0] == "pick":
+            word["r1"] = VEC_KINDS["pick"] << 3
+        elif kind == "vec":
             word["r1"] = VEC_KINDS[argument[0]] << 3 | argument[1]
         return word
 
@@ -410,7 +480,7 @@ class Program:
                 code = word["op"]
                 result = None
                 if code == OPCODES["vec"]:
-                    kind = vec_kinds[word["r1"] >> 3]
+                    kind = vec_kinds[word["r1"] >> 3 & 3]
                     argument = (kind, word["r1"] & 7)
                     requests.setdefault(cycle + VEC_LATENCY - 1, []).append((argument, a if kind != "m" else None))
                 elif code == OPCODES["gram"]:
@@ -439,19 +509,32 @@ class Program:
 
 def request_order(rom):
     """(kind, index) of every angle request in the order of issue, from the model's ROM (tuples) or
-    from this one (words)."""
+    from this one (words). Picks make no request."""
     order = []
     for w in rom:
         if isinstance(w, tuple) and w[0] == OPCODES["vec"]:
             order.append((w[3], w[4]))
         elif isinstance(w, dict) and w["op"] == OPCODES["vec"]:
-            order.append((w["r1"] >> 3, w["r1"] & 7))
-    return order
+            order.append((w["r1"] >> 3 & 3, w["r1"] & 7))
+    return [request for request in order if request[0] != VEC_KINDS["pick"]]
+
+
+class RecordingMachine(sub.Machine):
+    """The model's machine, keeping every pick's key in order."""
+
+    def __init__(self, *args):
+        super().__init__(*args)
+        self.keys = []
+
+    def pick(self, key, entry=None):
+        self.keys.append(key)
+        super().pick(key, entry)
 
 
 def check(program, cases):
-    """The ROM must make the model's angle requests, bit for bit, on random eigenvectors. The
-    requests may come in another order than in the model's own run."""
+    """The ROM must make the model's angle requests and picks, bit for bit, on random eigenvectors,
+    and come to the same assignment. The requests may come in another order than in the model's own
+    run, the picks only in the model's order."""
     model_order = request_order(sub.assemble())
     order = request_order(program.rom)
     rng = random.Random(1)
@@ -460,12 +543,16 @@ def check(program, cases):
         bound = 1 << rng.choice((4, 12, 22, 23))
         columns = [None] * (4 - npaths) + [[rng.randrange(-bound, bound) for _ in range(18)] for _ in range(npaths)]
         sums = sub.gram_sums(columns)
-        reference = sub.Machine(sums, npaths, model.angle_unit)
+        reference = RecordingMachine(sums, npaths, model.angle_unit)
         sub.run_rom(reference)
-        machine = sub.Machine(sums, npaths, model.angle_unit)
+        machine = RecordingMachine(sums, npaths, model.angle_unit)
         program.run(machine)
-        if dict(zip(order, machine.requests)) != dict(zip(model_order, reference.requests)):
+        if len(machine.requests) != 16 or dict(zip(order, machine.requests)) != dict(zip(model_order, reference.requests)):
             sys.exit(f"case {case}: the ROM's angle requests differ from the model's")
+        if len(machine.keys) != PICKS or machine.keys != reference.keys:
+            sys.exit(f"case {case}: the ROM's picks differ from the model's")
+        if machine.assigned != reference.assigned:
+            sys.exit(f"case {case}: assignment {machine.assigned}, the model's {reference.assigned}")
 
 
 # PACKAGE
@@ -631,6 +718,10 @@ def package(program):
         chunk = ", ".join(f"{WORD_BITS}'h{w:010x}" for w in words[k:k + 6])
         lines.append(f"    {chunk}{',' if k + 6 < len(words) else ''}")
     lines += ["  };", "", "endpackage", ""]
+    written = dict(re.findall(r"^  localparam int (\w+) *= (\d+);$", "\n".join(lines), re.M))
+    for name, value in FROZEN.items():
+        if written.get(name) != str(value):
+            sys.exit(f"the package would give {name} = {written.get(name)}, the RTL fixes it at {value}")
     return "\n".join(lines)
 
 
@@ -645,8 +736,10 @@ def main():
     program = Program()
     check(program, options.check)
     if options.summary:
-        print(f"operations {program.operations}, program cycles {len(program.rom)}, registers {program.left} in L "
-              f"and {program.right} in R, {program.copies} values in both")
+        print(f"operations {program.operations} ({program.picks} picks), program cycles {len(program.rom)}, "
+              f"last pick at {program.last_pick}, fourth beat at {program.fourth_beat} (budget {BEAT_BUDGET})")
+        print(f"registers {program.used_left} in L and {program.used_right} in R of {program.left} and "
+              f"{program.right}, {program.copies} values in both")
         print(f"row reads {READS[0]} to {READS[-1]}, last read {LAST_READ}, imports y {min(IMPORTS['y'])} to "
               f"{max(IMPORTS['y'])}, x {min(IMPORTS['x'])} to {max(IMPORTS['x'])}")
     with open(options.output, "w") as handle:

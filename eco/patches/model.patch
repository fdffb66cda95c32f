diff --git a/model/aoa_model.py b/model/aoa_model.py
index 22c415a..7b0a3d0 100644
--- a/model/aoa_model.py
+++ b/model/aoa_model.py
@@ -373,13 +373,14 @@ def angle_unit(x, y):
     return magnitude, angle
 
 
-def sequencer(diag, v, s, npaths=PATHS, detail=False):
+def sequencer(diag, v, s, npaths=PATHS, detail=False, by_slot=False):
     """Final diagonal, V, job exponent and path count -> four path beats (and intermediates).
 
     Eigenvector n of the npaths strongest sits in slot 4 - npaths + n; the slots below hold a zero
     eigenvector. Beat n carries the angles of slot 3 - n, and the eigenvalue of the eigenvector that
-    entered that slot, or the n-th largest eigenvalue for a zero slot. In the detail, column,
-    eigenvalue and the diagonal Gram sums belong to eigenvector n, the rest to beat n.
+    the picks assigned to that slot, or the n-th largest eigenvalue for a zero slot. With by_slot the
+    beat takes the eigenvalue of the eigenvector that entered its slot, as release 1.1 did. In the
+    detail, column, eigenvalue and the diagonal Gram sums belong to eigenvector n, the rest to beat n.
     """
     if not 1 <= npaths <= PATHS:
         raise ValueError("path count outside 1 to 4")
@@ -389,6 +390,8 @@ def sequencer(diag, v, s, npaths=PATHS, detail=False):
     sums = subspace.gram_sums(columns)
     machine = subspace.Machine(sums, npaths, angle_unit)
     subspace.run_rom(machine)
+    if machine.picks != 64:
+        raise ValueError(f"{machine.picks} picks in the program")
     beats = []
     paths = []
     for n in range(PATHS):
@@ -398,7 +401,12 @@ def sequencer(diag, v, s, npaths=PATHS, detail=False):
                                                       sums[axis][subspace.PRODUCTS.index(("h", own, own))])
                     for axis in "yx"}
         az, el = machine.azimuth[slot], machine.elevation[slot]
-        rank = slot - dummies if slot >= dummies else n
+        if slot < dummies:
+            rank = n
+        elif by_slot:
+            rank = slot - dummies
+        else:
+            rank = machine.assigned[slot] - dummies
         beats.append(path_beat(az, el, diag[order[rank]], s))
         paths.append({
             "column": order[n], "eigenvalue": diag[order[n]], "slot": slot,
@@ -407,7 +415,8 @@ def sequencer(diag, v, s, npaths=PATHS, detail=False):
             "z": machine.roots[slot], "m": machine.magnitude[slot], "az": az, "el": el,
         })
     if detail:
-        return beats, {"order": order, "sums": sums, "requests": machine.requests, "paths": paths}
+        return beats, {"order": order, "sums": sums, "requests": machine.requests, "paths": paths,
+                       "assigned": list(machine.assigned)}
     return beats
 
 
diff --git a/model/aoa_subspace.py b/model/aoa_subspace.py
index 42429c8..9a9df1e 100644
--- a/model/aoa_subspace.py
+++ b/model/aoa_subspace.py
@@ -393,8 +393,18 @@ def build_program():
             image = [b.sum([(y[axis][r][k], column[k], False) for k in range(4)]) for r in range(4)]
             tangents[axis].append(b.sum([(column[r], image[r], False) for r in range(4)]))
 
+    keys = assignment_keys(b, a, q, tangents)
+    last_pick = None
+    for _ in range(4):
+        for s in range(4):
+            for j in range(4):
+                pick = b.emit("vec", (keys[s][j],), argument=("pick", 4 * s + j))
+                if last_pick is not None:
+                    b.after.append((last_pick, pick))
+                last_pick = pick
+
     # angle conversion, paths from the last slot up
-    last_request = None
+    last_request = last_pick
     for slot in (3, 2, 1, 0):
         requests = {}
         for axis, capture in (("y", 2 * slot), ("x", 2 * slot + 1)):
@@ -412,6 +422,48 @@ def build_program():
     return b
 
 
+def assignment_keys(b, a, q, tangents):
+    """key[s][j], the share of the eigenvector that entered slot j in the eigenvector of Psi that
+    the Schur form leaves in slot s."""
+    # The Schur diagonal is taken from the tangents, because the converged entries of the kept
+    # matrix missed the shifts of the later sweeps.
+    d = [b.dot(tangents["y"][s], "one", tangents["x"][s], "gamma") for s in range(4)]
+
+    # reciprocal gaps, 0 for equal entries
+    reciprocal = {}
+    for s in range(4):
+        for i in range(s):
+            gap = b.add(d[i], d[s], True)
+            seed = b.emit("qseed", (gap,))
+            step = b.dot("two", "one", gap, seed, False, True)
+            reciprocal[(i, s)] = b.dot(seed, step)
+
+    # back substitution on the kept upper triangle, then Q z
+    vectors = []
+    for s in range(4):
+        z = [None] * 4
+        z[s] = "one"
+        for i in reversed(range(s)):
+            if i == s - 1:
+                total = a[i][s]
+            else:
+                total = b.sum([(a[i][j], z[j], False) for j in range(i + 1, s + 1)])
+            z[i] = b.dot(total, reciprocal[(i, s)], n1=True)
+        if s == 0:
+            vectors.append([q[j][0] for j in range(4)])
+        else:
+            vectors.append([b.sum([(q[j][k], z[k], False) for k in range(s + 1)]) for j in range(4)])
+
+    keys = []
+    for x in vectors:
+        norm = b.sum([(x[j], x[j], False) for j in range(4)])
+        seed = b.emit("qseed", (norm,))
+        step = b.dot("two", "one", norm, seed, False, True)
+        inverse = b.dot(seed, step)
+        keys.append([b.dot(b.dot(x[j], x[j]), inverse) for j in range(4)])
+    return keys
+
+
 def eliminate(b):
     """Drop operations whose result is never read; keep every angle request."""
     live = set()
@@ -423,6 +475,11 @@ def eliminate(b):
 
 
 # EXECUTION
+def key_order(key):
+    """Nonnegative keys: zero lowest, then the larger exponent, then the larger mantissa."""
+    return (key[0] != 0, key[1], key[0])
+
+
 def narrow_angle(angle):
     return max(-32768, min(32767, rhu(angle, 8)))
 
@@ -440,6 +497,11 @@ class Machine:
         self.roots = [0] * 4
         self.elevation = {}
         self.requests = []
+        self.picks = 0
+        self.kept = None            # (key, s, j) of the pass so far
+        self.paths_taken = 0        # mask of assigned path slots
+        self.vectors_taken = 0      # mask of assigned eigenvector slots
+        self.assigned = list(range(4))
 
     def operate(self, kind, values, negate, argument):
         if kind == "dot":
@@ -462,9 +524,36 @@ class Machine:
             return normalize(self.captures[argument], 0)
         raise ValueError(kind)
 
+    def pick(self, key, entry=None):
+        """One pick of the assignment. The entry follows from the count of picks, as in the RTL;
+        a given entry is checked against it."""
+        if self.picks >= 64:
+            raise ValueError("pick after the fourth pass")
+        if key[0] < 0:
+            raise ValueError(f"negative key {key}")
+        s, j = divmod(self.picks % 16, 4)
+        if entry is not None and entry != 4 * s + j:
+            raise ValueError(f"pick {self.picks} names entry {entry}")
+        dummies = 4 - self.npaths
+        free = (s >= dummies and j >= dummies and not self.paths_taken >> s & 1
+                and not self.vectors_taken >> j & 1)
+        if free and (self.kept is None or key_order(key) > key_order(self.kept[0])):
+            self.kept = (key, s, j)
+        self.picks += 1
+        if self.picks % 16 == 0:
+            if self.kept is not None:
+                _, s, j = self.kept
+                self.assigned[s] = j
+                self.paths_taken |= 1 << s
+                self.vectors_taken |= 1 << j
+            self.kept = None
+
     def request(self, argument, value):
-        """An angle request and what its answer is kept as."""
+        """An angle request and what its answer is kept as; a pick makes no request."""
         kind, index = argument
+        if kind == "pick":
+            self.pick(value)
+            return
         if kind == "tan":
             x, y = tangent_request(value)
         elif kind == "z":
@@ -495,7 +584,9 @@ def run_in_order(ops, machine):
     """Program order over virtual values (the reference for the ROM)."""
     registers = {}
     for kind, n, sources, negate, argument in ops:
-        if kind == "vec":
+        if kind == "vec" and argument[0] == "pick":
+            machine.pick(operand_value(registers, sources[0]), argument[1])
+        elif kind == "vec":
             machine.request(argument, operand_value(registers, sources[0]) if argument[0] != "m" else None)
         elif kind == "capture":
             registers[n] = machine.operate(kind, [], None, argument)
@@ -584,7 +675,7 @@ def allocate(ops, issue):
 
 # MICRO-INSTRUCTIONS
 OPCODES = {"dot": 1, "csign": 2, "rseed": 3, "qseed": 4, "iszero": 5, "gram": 6, "capture": 6, "vec": 7}
-VEC_KINDS = {"tan": 0, "z": 1, "m": 2}
+VEC_KINDS = {"tan": 0, "z": 1, "m": 2, "pick": 3}
 CAPTURE_BASE = 52
 
 
@@ -649,7 +740,9 @@ def run_rom(machine, rom=None):
             def read(x):
                 return constant_by_code(x) if x >= REGISTERS else registers[x]
 
-            if code == 7:
+            if code == 7 and b == VEC_KINDS["pick"]:
+                machine.pick(read(a), c)
+            elif code == 7:
                 kind = {0: "tan", 1: "z", 2: "m"}[b]
                 requests.setdefault(cycle + VEC_LATENCY - 1, []).append(((kind, c), read(a) if kind != "m" else None))
                 last = max(last, cycle + VEC_LATENCY - 1)

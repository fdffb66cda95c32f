diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8c5c080..ab233b3 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,9 +1,9 @@
 #!/usr/bin/env python3
 """Write the top-level bench's cases from the reference model.
 
-Usage: python3 tests/gen_cases.py [RUN ...]    (default: every run)
+Usage: python3 tests/gen_cases.py [--out FOLDER] [RUN ...]    (default: tests/cases, every run)
 
-Each run gets a folder tests/cases/RUN/ with three $readmemh files. The first line of each is a
+Each run gets a folder FOLDER/RUN/ with three $readmemh files. The first line of each is a
 comment that names this script. Values are hexadecimal, one per line.
 
 program.hex, 40 digits (160 bits) a line, read in order by the bench:
@@ -35,6 +35,8 @@ configuration responses expected on e_res, in order, one beat a line:
 Cycle timing (gaps, back-pressure patterns, reset lengths, the exact reset edge) is the bench's.
 """
 
+import argparse
+import math
 import sys
 from pathlib import Path
 
@@ -79,6 +81,22 @@ ENDFIRE = [(0.0, 89.0), (89.0, 0.0), (-60.0, -89.0), (90.0, 0.0)]
 SMALL_ANGLE_SCENES = [(-33.0, -0.35, 10.0, 1200), (-0.55, 40.0, 10.0, 1200), (-0.4, -35.0, 0.0, 1202)]
 LAST_ENTRY_SCENE = [(-45.0, -69.0, 5200.0), (50.0, -42.0, 8900.0), (49.0, -37.0, 3000.0), (-33.0, -11.0, 4100.0)]
 
+# Jobs whose Schur sweeps leave paths in other slots than their eigenvectors entered, so that
+# their beats take other eigenvalues than in release 1.1: (paths, noise, seed)
+REORDER_SCENES = [
+    ([(20.0, 10.0, 8000.0), (-30.0, -15.0, 500.0), (40.0, 20.0, 3000.0), (-10.0, 30.0, 1500.0)], 20.0, 3),
+    ([(5.0, 11.0, 5000.0), (19.0, 20.0, 3000.0), (-35.0, 9.0, 8000.0), (-36.0, -4.0, 3000.0)], 20.0, 844266863),
+    ([(-43.0, 22.0, 8000.0), (14.0, -21.0, 3000.0), (9.0, 28.0, 1000.0)], 20.0, 859),
+]
+
+# Jobs whose keys reach the corners of the pick rule, each with the properties it was chosen for:
+# (paths, noise, seed, coherent, path count, properties)
+PICK_SCENES = [
+    ([(-28.0, 1.0, 3000.0), (31.0, -2.0, 3000.0)], 5.0, 397358988, False, 2, ("last entry",)),
+    ([(0.0, 0.0, 10000.0)], 0.0, 7, False, 3, ("zero keys",)),
+    ([(30.0, 30.0, 10000.0), (-30.0, -30.0, 10000.0)], 0.0, 9, True, 2, ("shared key", "taken path slot")),
+]
+
 UNUSED_ADDRESSES = [0x205, 0x3FF, 0x1000, 0xFFFF]
 REGISTERS = [model.ADDR_ID, model.ADDR_JOBS_ACCEPTED, model.ADDR_JOBS_DROPPED, model.ADDR_RESULTS_SENT,
              model.ADDR_SCRATCH]
@@ -250,8 +268,8 @@ class Case:
         return int(self.rng.choice([i for i in range(4) if i != self.instance]))
 
     # FILES
-    def write_files(self):
-        folder = CASES / self.name
+    def write_files(self, cases):
+        folder = cases / self.name
         folder.mkdir(parents=True, exist_ok=True)
         self.lines.append(program_line(OP_END))
         if len(self.lines) > PROGRAM_DEPTH:
@@ -291,16 +309,132 @@ def physical_samples(field, permutation):
     return model.quantize(field[:, permutation])
 
 
-def scene(paths, noise, seed):
-    return model.quantize(model.plane_wave_field(paths, noise=noise, seed=seed))
+def scene(paths, noise, seed, coherent=False):
+    return model.quantize(model.plane_wave_field(paths, noise=noise, seed=seed, coherent=coherent))
 
 
-def check_scene(matrix, samples, purpose, condition):
+def check_scene(matrix, samples, purpose, condition, npaths=model.PATHS):
     """Stop if a scene chosen for a property of the model's intermediate values has lost it."""
-    if not condition(model.run_job(matrix, samples)):
+    if not condition(model.run_job(matrix, samples, npaths=npaths)):
         sys.exit(f"the scene chosen for the {purpose} no longer has that property")
 
 
+def beats_by_1_1_rule(trace, npaths):
+    """The path beats with the eigenvalue that release 1.1 gave them, that of the eigenvector that
+    entered the beat's slot."""
+    order = trace.sequencer["order"]
+    beats = []
+    for n, beat in enumerate(trace.paths):
+        rank = npaths - 1 - n if n < npaths else n
+        beats.append(beat & ~(0xFFFFFF << 32) | model.to_unsigned(trace.diag[order[rank]], 24) << 32)
+    return beats
+
+
+def beat_angles(beat):
+    """(azimuth, elevation) of a path beat in degrees."""
+    return tuple(model.to_signed(beat >> shift & 0xFFFF, 16) * 360.0 / 65536 for shift in (0, 16))
+
+
+def strongest_has_largest(trace, paths):
+    """The beat nearest the strongest path carries the largest eigenvalue."""
+    azimuth, elevation, _ = max(paths, key=lambda path: path[2])
+    beats = trace.paths[:len(paths)]
+    nearest = min(beats, key=lambda beat: math.dist(beat_angles(beat), (azimuth, elevation)))
+    return model.to_signed(nearest >> 32 & 0xFFFFFF, 24) == trace.diag[trace.sequencer["order"][0]]
+
+
+# PICK RULE
+class KeyedMachine(model.subspace.Machine):
+    """The model's sequencer machine, keeping the key of every pick."""
+
+    def __init__(self, *arguments):
+        super().__init__(*arguments)
+        self.keys = []
+
+    def pick(self, key, entry=None):
+        self.keys.append(key)
+        super().pick(key, entry)
+
+
+def pick_keys(trace, npaths):
+    """key[s][j] of a job, as the first pass reads them."""
+    machine = KeyedMachine(trace.sequencer["sums"], npaths, model.angle_unit)
+    model.subspace.run_rom(machine)
+    return [machine.keys[4 * s:4 * s + 4] for s in range(4)]
+
+
+def pick_passes(keys, npaths, skip_last=False):
+    """The free entries of each pass in scan order, and the entry that the pass keeps. With
+    skip_last a pass leaves out entry (3, 3) unless it is the only free one."""
+    dummies = 4 - npaths
+    paths_taken, vectors_taken, passes = set(), set(), []
+    for _ in range(npaths):
+        free = [(s, j) for s in range(dummies, 4) for j in range(dummies, 4)
+                if s not in paths_taken and j not in vectors_taken]
+        if skip_last and len(free) > 1:
+            free = [entry for entry in free if entry != (3, 3)]
+        kept = free[0]
+        for s, j in free[1:]:
+            if model.subspace.key_order(keys[s][j]) > model.subspace.key_order(keys[kept[0]][kept[1]]):
+                kept = (s, j)
+        passes.append((free, kept))
+        paths_taken.add(kept[0])
+        vectors_taken.add(kept[1])
+    return passes
+
+
+def needs_last_entry(keys, npaths):
+    """The pairing changes when a pass leaves out its last entry (3, 3)."""
+    return ({kept for _, kept in pick_passes(keys, npaths)}
+            != {kept for _, kept in pick_passes(keys, npaths, skip_last=True)})
+
+
+def zero_keys_around_nonzero(keys, npaths):
+    """Zero keys are scanned both ahead of and after a nonzero key of their pass."""
+    ahead = after = False
+    for free, _ in pick_passes(keys, npaths):
+        zero = [keys[s][j][0] == 0 for s, j in free]
+        nonzero = [k for k, flag in enumerate(zero) if not flag]
+        if nonzero:
+            ahead |= any(zero[:nonzero[-1]])
+            after |= any(zero[nonzero[0] + 1:])
+    return ahead and after
+
+
+def shared_largest_key(keys, npaths):
+    """Two free entries of a pass hold its largest key, which is not zero."""
+    for free, (s, j) in pick_passes(keys, npaths):
+        if keys[s][j][0] != 0 and sum(keys[r][c] == keys[s][j] for r, c in free) > 1:
+            return True
+    return False
+
+
+def taken_path_outbids(keys, npaths):
+    """A path slot given its eigenvector in an earlier pass holds a larger key for a free
+    eigenvector than the entry that a later pass keeps."""
+    taken = set()
+    for free, (s, j) in pick_passes(keys, npaths):
+        vectors = {c for _, c in free}
+        if any(model.subspace.key_order(keys[r][c]) > model.subspace.key_order(keys[s][j])
+               for r in taken for c in vectors):
+            return True
+        taken.add(s)
+    return False
+
+
+PICK_PROPERTIES = {
+    "last entry": needs_last_entry,
+    "zero keys": zero_keys_around_nonzero,
+    "shared key": shared_largest_key,
+    "taken path slot": taken_path_outbids,
+}
+
+
+def has_pick_property(name, npaths):
+    """A condition of check_scene: the job's keys have the named property."""
+    return lambda trace: PICK_PROPERTIES[name](pick_keys(trace, npaths), npaths)
+
+
 def read_registers(case, addresses=REGISTERS):
     for address in addresses:
         case.read(address)
@@ -656,6 +790,31 @@ def run_headroom():
     return case
 
 
+def run_paths():
+    case = Case("paths", instance=1, seed=111)
+    matrix = model.identity_matrix()
+    case.load_matrix(matrix)
+    case.foreign_config(case.other())
+    case.drain()
+    for paths, noise, seed in REORDER_SCENES:
+        samples = scene(paths, noise, seed)
+        check_scene(matrix, samples, "change of eigenvalues since release 1.1",
+                    lambda trace: trace.paths != beats_by_1_1_rule(trace, len(paths)), len(paths))
+        check_scene(matrix, samples, "strongest path's eigenvalue",
+                    lambda trace: strongest_has_largest(trace, paths), len(paths))
+        case.job(samples, len(paths))
+        case.foreign_job(case.other())
+    for paths, noise, seed, coherent, npaths, properties in PICK_SCENES:
+        samples = scene(paths, noise, seed, coherent)
+        for name in properties:
+            check_scene(matrix, samples, f"pick rule's {name}", has_pick_property(name, npaths), npaths)
+        case.job(samples, npaths)
+    case.drain()
+    read_registers(case)
+    case.drain()
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "passthrough": run_passthrough,
@@ -666,15 +825,20 @@ RUNS = {
     "malformed": run_malformed,
     "levels": run_levels,
     "headroom": run_headroom,
+    "paths": run_paths,
 }
 
 
-def main(names):
-    for name in names or RUNS:
+def main():
+    parser = argparse.ArgumentParser(description="Write the top-level bench's cases from the reference model.")
+    parser.add_argument("--out", type=Path, default=CASES, help="folder of the runs' folders")
+    parser.add_argument("runs", nargs="*", metavar="RUN")
+    arguments = parser.parse_args()
+    for name in arguments.runs or RUNS:
         if name not in RUNS:
             sys.exit(f"unknown run {name}; runs: {' '.join(RUNS)}")
-        RUNS[name]().write_files()
+        RUNS[name]().write_files(arguments.out.resolve())
 
 
 if __name__ == "__main__":
-    main(sys.argv[1:])
+    main()

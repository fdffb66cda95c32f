#!/usr/bin/env python3
import argparse
import math
import os
import sys

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np  # noqa: E402

# EIGENVALUES
# Block B on elements (8, 15) and block OFFSET - B on (11, 12) give the eigensolver the same
# vectoring inputs up to sign, so both take the same direction word. The third eigenvector of
# the job is then the partner of the first, and it has the third largest eigenvalue.
# The partner is exact only when the rotation lane turns (1, 0) and (0, 1) into exactly
# perpendicular words, which holds for most angles but not all (1.3 rad fails by one LSB). The
# angles below were taken where it holds, and the Gram check rejects any set where it does not.
STRONG = 6000000
WEAK = 1000000
OFFSET = 4000000
MIDDLE = (4500000, 500000)  # block on elements (1, 3)
FIRST_BLOCK = (8, 15)
PARTNER_BLOCK = (11, 12)
MIDDLE_BLOCK = (1, 3)
PATHS = 3

# (name, angle of B, angle of the middle block, job exponent, free entry of the zero pass)
CASES = [
    ("B at 0.3 rad, middle block at 0.2 rad", 0.3, 0.2, 5, (2, 3)),
    ("B at 0.4 rad, middle block at 0.8 rad", 0.4, 0.8, 12, (1, 3)),
    ("B at -0.6 rad, middle block at 2.0 rad", -0.6, 2.0, 0, (2, 3)),
]

model = None
subspace = None
vectors = None


def load(src):
    global model, subspace, vectors
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(os.path.abspath(src), "tb", "unit", "seq"))
    import gen_vectors
    vectors = gen_vectors
    model, subspace = gen_vectors.model, gen_vectors.subspace


# EIGENSOLVER INPUT
def rotated_block(angle, large, small):
    c, s = math.cos(angle), math.sin(angle)
    return (round(large * c * c + small * s * s), round((large - small) * c * s),
            round(large * s * s + small * c * c))


def covariance(first_angle, middle_angle):
    size = model.SIZE
    a = np.zeros((size, size), dtype=np.int64)
    for i in range(size):
        a[i, i] = 1000 * (size - i)

    def place(pair, entries):
        p, q = pair
        a[p, p], a[p, q], a[q, q] = entries
        a[q, p] = a[p, q]

    top, cross, bottom = rotated_block(first_angle, STRONG, WEAK)
    place(FIRST_BLOCK, (top, cross, bottom))
    place(PARTNER_BLOCK, (OFFSET - top, -cross, OFFSET - bottom))
    place(MIDDLE_BLOCK, rotated_block(middle_angle, *MIDDLE))
    return a


# PASS RECORD
def run_picks(sums, npaths):
    """Runs the patched model's program and notes every pick with the free rule of the RTL."""
    machine = subspace.Machine(sums, npaths, model.angle_unit)
    record = []
    plain_pick = machine.pick

    def pick(key, entry=None):
        s, j = divmod(machine.picks % 16, 4)
        zero_slots = 4 - npaths
        free = (s >= zero_slots and j >= zero_slots and not machine.paths_taken >> s & 1
                and not machine.vectors_taken >> j & 1)
        record.append((machine.picks // 16, s, j, key, free, machine.paths_taken, machine.vectors_taken))
        plain_pick(key, entry)

    machine.pick = pick
    subspace.run_rom(machine)
    return machine, record


def check_case(diag, v, npaths, detail, expected_entry):
    """-> (problems, lines) for the preconditions of the zero pass."""
    problems, lines = [], []
    order = model.sort_paths(diag)
    zero_slots = 4 - npaths
    columns = [None] * zero_slots + [[v[i][order[n]] for i in range(model.SIZE)] for n in range(npaths)]

    # Gram sums of slot 3 against slots 1 and 2
    sums = subspace.gram_sums(columns)
    coupled = []
    for axis in ("y", "x"):
        for kind, i, j in (("g", 1, 3), ("g", 2, 3), ("h", 3, 1), ("h", 3, 2)):
            total = sums[axis][subspace.PRODUCTS.index((kind, i, j))]
            if total != 0:
                coupled.append(f"{kind.upper()}{axis}[{i}][{j}] = {total}")
    if coupled:
        problems.append("row 3 of Psi is not exactly zero in columns 1 and 2: " + ", ".join(coupled))
    else:
        lines.append("row 3 of Psi is exactly zero in columns 1 and 2, the G and H sums of slot 3 "
                     "against slots 1 and 2 are 0 on both axes")

    # picks of the patched model
    machine, record = run_picks(sums, npaths)
    if machine.assigned != detail["assigned"]:
        problems.append(f"recorded run assigns {machine.assigned}, the model's sequencer {detail['assigned']}")
    zero_pass = None
    for number in range(4):
        picks = [p for p in record if p[0] == number]
        free = [(s, j, key) for _, s, j, key, is_free, _, _ in picks if is_free]
        after = record[16 * number + 16][5] if number < 3 else machine.paths_taken
        taken = [(s, machine.assigned[s]) for s in range(4) if (after & ~picks[0][5]) >> s & 1]
        keys = ", ".join(f"({s}, {j}) {key[0]}*2^{key[1]}" for s, j, key in free)
        lines.append(f"pass {number}: free {keys or 'none'}, taken {taken[0] if taken else 'none'}")
        if zero_pass is None and free and all(key[0] == 0 for _, _, key in free):
            zero_pass = (number, free, picks)
    if zero_pass is None:
        problems.append("no pass has every free key zero")
        return problems, lines

    # entries that a broken zero-slot rule would take first
    number, free, picks = zero_pass
    if [(s, j) for s, j, _ in free] != [expected_entry]:
        problems.append(f"pass {number} has every free key zero at {[(s, j) for s, j, _ in free]}, "
                        f"expected {expected_entry} alone")
    _, _, _, _, _, paths_taken, vectors_taken = picks[0]
    first = 4 * free[0][0] + free[0][1]
    path_ahead = [(s, j) for _, s, j, _, _, _, _ in picks[:first]
                  if s < zero_slots and j >= zero_slots and s != j and not vectors_taken >> j & 1]
    source_ahead = [(s, j) for _, s, j, _, _, _, _ in picks[:first]
                    if j < zero_slots and s >= zero_slots and not paths_taken >> s & 1]
    lines.append(f"pass {number} has every free key zero, ahead of ({free[0][0]}, {free[0][1]}) in scan order "
                 f"a zero path slot at {path_ahead or 'none'} and a zero source slot at {source_ahead or 'none'}")
    if not path_ahead:
        problems.append(f"pass {number}: no off-diagonal entry of a zero path slot ahead of the free entry")
    if not source_ahead:
        problems.append(f"pass {number}: no entry of a zero source slot ahead of the free entry")

    eigenvalues = [diag[order[n]] for n in range(npaths)]
    if len(set(eigenvalues)) != npaths:
        problems.append(f"eigenvalues {eigenvalues} are not distinct, so a wrong rank may not change a beat")
    return problems, lines


# FILES
def write_words(path, words, digits):
    with open(path, "w") as f:
        f.write("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copy of the sources")
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--partner-error", type=int, default=0,
                        help="LSBs added to element 12 of the third eigenvector")
    args = parser.parse_args()
    load(args.src)
    os.makedirs(args.out, exist_ok=True)

    files = {name: [] for name in ("npaths", "diag", "exponent", "eigenvectors", "requests", "results", "beats")}
    notes = []
    failed = False
    for index, (name, first_angle, middle_angle, exponent, zero_entry) in enumerate(CASES):
        diag, v = model.jacobi(covariance(first_angle, middle_angle))
        v = [[int(x) for x in row] for row in v]
        order = model.sort_paths(diag)
        v[PARTNER_BLOCK[1]][order[2]] += args.partner_error

        requests, results, beats, detail = vectors.expected(diag, v, exponent, PATHS)
        problems, lines = check_case(diag, v, PATHS, detail, zero_entry)
        first, partner = order[0], order[2]
        notes.append(f"case {index} {name}: columns {order[:PATHS]}, eigenvalues "
                     f"{[diag[c] for c in order[:PATHS]]}, assigned {detail['assigned']}")
        notes.append(f"  first ({v[FIRST_BLOCK[0]][first]}, {v[FIRST_BLOCK[1]][first]}) on {FIRST_BLOCK}, "
                     f"partner ({v[PARTNER_BLOCK[0]][partner]}, {v[PARTNER_BLOCK[1]][partner]}) on {PARTNER_BLOCK}")
        notes += ["  " + line for line in lines]
        notes += ["  beat " + " ".join(f"{beat:016x}" for beat in beats)]
        for problem in problems:
            notes.append(f"  FAIL {problem}")
            failed = True

        files["npaths"].append(PATHS)
        files["diag"] += [model.to_unsigned(d, 24) for d in diag]
        files["exponent"].append(exponent)
        files["eigenvectors"] += [model.to_unsigned(v[i][j], 24) for i in range(model.SIZE) for j in range(model.SIZE)]
        files["requests"] += [model.to_unsigned(x, 26) << 26 | model.to_unsigned(y, 26) for x, y in requests]
        files["results"] += [model.to_unsigned(m, 26) << 24 | model.to_unsigned(a, 24) for m, a in results]
        files["beats"] += beats

    write_words(os.path.join(args.out, "cases.hex"), [len(CASES)], 4)
    digits = {"npaths": 1, "diag": 6, "exponent": 2, "eigenvectors": 6, "requests": 13, "results": 13, "beats": 16}
    for name, words in files.items():
        write_words(os.path.join(args.out, name + ".hex"), words, digits[name])
    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        f.write("\n".join(notes) + "\n")
    print("\n".join(notes))
    if failed:
        print("seq_zero_keys: FAIL, the set does not reach a pass with every free key zero")
        sys.exit(1)
    print(f"seq_zero_keys: {len(CASES)} cases, each with a pass in which every free key is zero")


if __name__ == "__main__":
    main()

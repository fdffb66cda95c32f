#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy

NODE = re.compile(r"^(?:ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)$")
CUTS = {("M1", "M2"): "V1", ("M2", "M3"): "V2", ("M3", "M4"): "V3", ("M4", "M5"): "V4", ("M5", "M6"): "V5",
        ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}


def fail(message):
    print(f"drop paths: {message}")
    sys.exit(1)


# NETWORK
def read_network(path):
    """Resistors, sources and sinks of a supply net's SPICE deck."""
    names, resistors, sources, sinks = {}, [], set(), defaultdict(float)

    def node(name):
        if not NODE.match(name):
            fail(f"{path}: node {name} has no layer and place")
        return names.setdefault(name, len(names))

    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("*") or words[0].startswith("."):
                continue
            kind = words[0][0]
            if kind == "R" and len(words) == 4 and words[3].startswith("R="):
                resistors.append((node(words[1]), node(words[2]), float(words[3][2:])))
            elif kind == "V" and len(words) >= 5 and words[2] == "0":
                sources.add(node(words[1]))
            elif kind == "I" and len(words) == 5 and words[2] == "0":
                sinks[node(words[1])] += abs(float(words[4]))
            else:
                fail(f"{path}: cannot read the line {line.strip()[:80]}")
    if not resistors or not sources or not sinks:
        fail(f"{path}: {len(resistors)} resistors, {len(sources)} sources and {len(sinks)} sinks")
    return names, resistors, sources, sinks


def contract(count, resistors, limit):
    """Merges the nodes of resistors under the limit (terminal and pin links of a milliohm)."""
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, second, ohms in resistors:
        if ohms < limit:
            parent[root(first)] = root(second)
    return numpy.array([root(index) for index in range(count)])


def solve(count, resistors, sources, sinks, tolerance):
    """Node drops in volts by conjugate gradients with a Jacobi preconditioner."""
    merged = contract(count, resistors, 0.01)
    kept = [r for r in resistors if r[2] >= 0.01]
    first = merged[numpy.array([r[0] for r in kept])]
    second = merged[numpy.array([r[1] for r in kept])]
    conductance = 1.0 / numpy.array([r[2] for r in kept])
    fixed = numpy.zeros(count, dtype=bool)
    fixed[merged[list(sources)]] = True
    load = numpy.zeros(count)
    for index, amps in sinks.items():
        load[merged[index]] += amps
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    used = diagonal > 0
    diagonal[fixed | ~used] = 1.0

    def apply(vector):
        flow = conductance * (vector[first] - vector[second])
        result = numpy.bincount(first, flow, count) - numpy.bincount(second, flow, count)
        result[fixed | ~used] = vector[fixed | ~used]
        return result

    load[fixed | ~used] = 0.0
    drop = numpy.zeros(count)
    residual = load - apply(drop)
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    limit = tolerance * numpy.linalg.norm(load)
    for iteration in range(200000):
        if numpy.linalg.norm(residual) < limit:
            return drop, merged, iteration, first, second, conductance
        image = apply(direction)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        step = residual / diagonal
        new_product = residual @ step
        direction = step + (new_product / product) * direction
        product = new_product
    fail("the solve did not converge in 200,000 iterations")


# PATHS
def layer_of(names_by_index, index):
    match = NODE.match(names_by_index[index])
    return match.group(1), int(match.group(2)) / 1000, int(match.group(3)) / 1000


def trace(start, drop, neighbours, names_by_index, sources):
    """From a sink to a source along the resistor that carries most current away at each node."""
    path, node, seen = [start], start, {start}
    while node not in sources:
        flows = [((drop[node] - drop[other]) * conductance, other) for other, conductance in neighbours[node]
                 if other not in seen]
        if not flows:
            fail(f"the path from {names_by_index[start]} ends at {names_by_index[node]}")
        flow, node = max(flows)
        if flow <= 0:
            fail(f"the path from {names_by_index[start]} meets no current toward a source at {names_by_index[node]}")
        seen.add(node)
        path.append(node)
    return path


def describe(path, drop, names_by_index):
    """Runs of the path on one layer or through one cut, with their share of the drop."""
    runs = []
    for here, there in zip(path, path[1:]):
        upper, lower = layer_of(names_by_index, here), layer_of(names_by_index, there)
        name = upper[0] if upper[0] == lower[0] else CUTS.get(tuple(sorted((upper[0], lower[0]))), "via")
        part = drop[here] - drop[there]
        if runs and runs[-1][0] == name:
            runs[-1][1] += part
            runs[-1][2] = lower[1:]
        else:
            runs.append([name, part, lower[1:]])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--power", required=True, help="the sign-off's instance power table, for the cell names")
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage")
    parser.add_argument("--percent-of", type=float, default=0.7)
    parser.add_argument("--places", type=int, default=10)
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--tile", type=float, default=10.0)
    args = parser.parse_args()

    names, resistors, sources, sinks = read_network(args.spice)
    names_by_index = {index: name for name, index in names.items()}
    drop, merged, iterations, first, second, conductance = solve(len(names), resistors, sources, sinks, 1e-10)
    print(f"network: {len(names)} nodes, {len(resistors)} resistors, {len(sources)} source nodes, "
          f"{len(sinks)} sinks drawing {sum(sinks.values()) * 1e3:.2f} mA; solved in {iterations} iterations")

    # AGREEMENT WITH THE SOLVER
    cells = {}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells[row["instance"]] = row["cell"]
    rows, worst_gap = [], 0.0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            value = abs(float(row["Voltage"]) - args.supply)
            x, y = float(row["X location"]), float(row["Y location"])
            key = f"ITermNode_{row['Layer']}_{round(x * 1000)}_{round(y * 1000)}"
            if key not in names:
                fail(f"the terminal of {row['Instance']} at ({x}, {y}) is no node of the deck")
            worst_gap = max(worst_gap, abs(drop[merged[names[key]]] - value))
            rows.append((value, row["Instance"].replace("\\", ""), x, y, merged[names[key]]))
    if not rows:
        fail(f"{args.voltages} has no rows")
    print(f"largest difference from the solver's voltage file: {worst_gap * 1e3:.4f} mV over {len(rows)} terminals")
    if worst_gap > 1e-5:
        fail("the deck's solution differs from the solver's by more than 0.01 mV")

    # WORST PLACES
    tiles = {}
    for entry in rows:
        tile = (int(entry[2] // args.tile), int(entry[3] // args.tile))
        if tile not in tiles or entry[0] > tiles[tile][0]:
            tiles[tile] = entry
    worst = sorted(tiles.values(), reverse=True)[:args.places]
    print(f"\nworst places, one a {args.tile:g} um tile")
    print(f"{'rank':>4}  {'drop mV':>7}  {'%':>5}  {'x um':>7}  {'y um':>7}  instance (cell)")
    for rank, (value, instance, x, y, _) in enumerate(worst, 1):
        print(f"{rank:>4}  {value * 1e3:7.2f}  {100 * value / args.percent_of:5.2f}  {x:7.2f}  {y:7.2f}  "
              f"{instance} ({cells.get(instance, '?')})")

    # CURRENT PATHS
    neighbours = defaultdict(list)
    for a, b, g in zip(first, second, conductance):
        neighbours[a].append((b, g))
        neighbours[b].append((a, g))
    for rank, (value, instance, x, y, start) in enumerate(worst[:args.paths], 1):
        path = trace(start, drop, neighbours, names_by_index, set(merged[list(sources)]))
        runs = describe(path, drop, names_by_index)
        print(f"\npath {rank}: {instance} at ({x:g}, {y:g}), {value * 1e3:.2f} mV, {len(path)} nodes to the M9 pin")
        print("  (the solver joins every pin shape of an instance at one node, so a path starts on the shape it leaves by)")
        by_layer = defaultdict(float)
        for name, part, end_place in runs:
            by_layer[name] += part
            print(f"  {name:<3} to ({end_place[0]:7.2f}, {end_place[1]:7.2f})  {part * 1e3:6.2f} mV")
        print("  by layer: " + ", ".join(f"{name} {part * 1e3:.2f} mV ({100 * part / value:.0f}%)"
                                         for name, part in sorted(by_layer.items(), key=lambda item: -item[1])))


if __name__ == "__main__":
    main()

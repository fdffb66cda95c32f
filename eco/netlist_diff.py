#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

# LIBERTY
# Pin directions and functions of every cell, and which cells hold state.


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> function or None
        self.kind = "logic"
        self.buses = {}  # bus -> width
        self.clocks = set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                types[match.group(1)] = int(width.group(1))
        cell = None
        pin = None
        direction = {}
        for line in text.splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = Cell(found.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                kind = found.group(1)
                if kind == "bus":
                    cell.buses[pin] = 0
                continue
            found = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?", line)
            if found and pin in cell.buses:
                cell.buses[pin] = types.get(found.group(1), 0)
                continue
            if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                cell.clocks.add(pin)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and pin is not None:
                direction[(cell.name, pin)] = found.group(1)
                if found.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                elif found.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin in cell.outputs:
                cell.outputs[pin] = found.group(1)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                cell.kind = "register"
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell.kind = "clock_gate"
            elif re.match(r"\s*is_macro_cell\s*:\s*true", line) or cell.name.startswith("fake"):
                cell.kind = "macro"
    for cell in cells.values():
        if cell.kind == "logic" and cell.name.startswith("TIE"):
            cell.kind = "tie"
    return cells


def base_function(master):
    # NAND2xp5_ASAP7_75t_SL and NAND2x2_ASAP7_75t_L do the same
    found = re.match(r"^(.*?)(x\d+f?|xp\d+)_ASAP7_75t_(L|SL|R)$", master)
    return found.group(1) if found else master


# NETLISTS
# Names are kept as the layout database spells them: an escaped identifier loses its backslash
# and its brackets are escaped.


def odb_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, library, skip_assign=False):
        self.skip_assign = skip_assign
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}  # name -> (master, {pin: net})
        self.driver = {}  # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.read(path, library)

    def read(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                rest = statement[len(word):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = []
                if width:
                    high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in rest.split(","):
                        names += [f"{name.strip()}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names = [name.strip() for name in rest.split(",")]
                (self.inputs if word == "input" else self.outputs).extend(odb_name(n) for n in names)
                continue
            if word in ("wire", "assign"):
                if word == "assign" and not self.skip_assign:
                    raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            found = re.match(r"(\S+)\s+(" + identifier + r")\s*\((.*)\)\s*$", statement + " ", re.S)
            if not found:
                raise SystemExit(f"{path}: cannot read the statement {statement[:120]!r}")
            master = found.group(1)
            name = odb_name(found.group(2))
            if master not in library:
                raise SystemExit(f"{path}: cell {name} has the master {master}, which no library holds")
            cell = library[master]
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", found.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    items = [v for v in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1] + " ")]
                    width = len(items)
                    for index, item in enumerate(items):
                        pins[f"{pin}[{width - 1 - index}]"] = odb_name(item)
                elif pin in cell.buses and cell.buses[pin] > 1:
                    raise SystemExit(f"{path}: bus {pin} of {name} is given as one net")
                else:
                    pins[pin] = odb_name(value)
            self.cells[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                bare = pin.split("[")[0]
                if pin in cell.outputs or bare in cell.outputs and bare in cell.buses:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# REGISTER NAMES
# Registers pair by the name of their source: the instance name less synthesis's type suffix.


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_output_pin(cell, pin):
    bare = pin.split("[")[0]
    return pin in cell.outputs or (bare in cell.outputs and bare in cell.buses)


# STRUCTURE
# Each net gets a number that stands for its cone down to registers, clock gates, macros, ports
# and constants. Equal numbers mean equal structure; buffers count as wire.


class Structure:
    def __init__(self, netlist, library, table):
        self.netlist = netlist
        self.library = library
        self.table = table  # shared by both netlists, so numbers compare
        self.memo = {}

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven",)
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source
        master = self.netlist.cells[name][0]
        cell = self.library[master]
        if cell.kind == "register":
            return ("register", register_key(name), pin)
        if cell.kind in ("clock_gate", "macro"):
            return (cell.kind, name, pin)
        if cell.kind == "tie":
            return ("constant", 1 if "HI" in master else 0)
        return None

    def number(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            key = leaf
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            function = base_function(master)
            if function.startswith("BUF") and len(cell.inputs) == 1:
                self.memo[net] = self.number(pins[cell.inputs[0]])
                return self.memo[net]
            self.memo[net] = None  # a loop shows up as a recursion into this marker
            key = (function, pin) + tuple(
                (inp, self.number(pins[inp]) if inp in pins else None) for inp in cell.inputs)
        if key not in self.table:
            self.table[key] = len(self.table)
        self.memo[net] = self.table[key]
        return self.memo[net]


# ROOTS
# The points whose cones are compared: register and clock gate inputs, macro inputs, output ports.


def roots(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell.kind not in ("register", "clock_gate", "macro"):
            continue
        key = register_key(name) if cell.kind == "register" else name
        for pin, net in pins.items():
            if not is_output_pin(cell, pin):
                found[(cell.kind, key, pin)] = (name, net)
    for port in netlist.outputs:
        found[("port", port, "")] = (port, port)
    return found


# SIMULATION
# Random words on the leaves, shared by both netlists through the leaf's name, tell a real change
# of function from a change of structure.

WIDTH = 512
MASK = (1 << WIDTH) - 1


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


class Simulator:
    def __init__(self, netlist, library, seed_words, compiled):
        self.netlist = netlist
        self.library = library
        self.words = seed_words
        self.compiled = compiled
        self.memo = {}

    def leaf_word(self, key):
        if key[0] == "constant":
            return MASK if key[1] else 0
        if key not in self.words:
            self.words[key] = random.getrandbits(WIDTH)
        return self.words[key]

    def value(self, net, structure):
        if net in self.memo:
            return self.memo[net]
        leaf = structure.leaf(net)
        if leaf is not None:
            result = self.leaf_word(leaf)
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            function = cell.outputs.get(pin)
            if function is None:
                raise SystemExit(f"{master}/{pin} has no function to simulate")
            if function not in self.compiled:
                self.compiled[function] = compile_function(function)
            v = {inp: self.value(pins[inp], structure) if inp in pins else 0 for inp in cell.inputs}
            result = eval(self.compiled[function], {}, {"v": v}) & MASK
        self.memo[net] = result
        return result


# CONES


def cone(netlist, library, structure, nets):
    """Walk back from nets to the leaves of their cones. Returns the leaves met (constants left
    out) and the logic cells passed on the way."""
    leaves = set()
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = structure.leaf(net)
        if leaf is not None:
            if leaf[0] != "constant":
                leaves.add(leaf)
            continue
        name = netlist.driver[net][0]
        master, pins = netlist.cells[name]
        cells.add(name)
        stack += [value for pin, value in pins.items() if not is_output_pin(library[master], pin)]
    return leaves, cells


def write_cone_netlist(path, netlist, library, structure, points, leaves):
    """A flat module whose inputs are the leaves and whose outputs are the points' nets."""
    leaf_ports = {}
    for key in sorted(leaves, key=str):
        leaf_ports[key] = "leaf_%d" % len(leaf_ports)
    _, cells = cone(netlist, library, structure, [net for _, net in points])
    net_names = {}

    def wire(net):
        leaf = structure.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                return "1'b1" if leaf[1] else "1'b0"
            return leaf_ports[leaf]
        if net not in net_names:
            net_names[net] = "n_%d" % len(net_names)
        return net_names[net]

    lines = []
    statements = []
    for index, name in enumerate(sorted(cells)):
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        statements.append(f"  {master} c_{index} ({connections});")
    outputs = [f"point_{index}" for index in range(len(points))]
    lines.append("module cones (" + ", ".join(list(leaf_ports.values()) + outputs) + ");")
    for port in leaf_ports.values():
        lines.append(f"  input {port};")
    for port in outputs:
        lines.append(f"  output {port};")
    for net in sorted(net_names.values()):
        lines.append(f"  wire {net};")
    lines.extend(statements)
    for index, (_, net) in enumerate(points):
        lines.append(f"  assign point_{index} = {wire(net)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return leaf_ports


# MAIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of synthesis that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of synthesis of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to change")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="register name pattern whose whole cone is replaced as one block")
    parser.add_argument("--prove", required=True, help="command run in OUT/proof that proves in/old_cones.v against "
                        "in/new_cones.v and writes verdict.txt (equal, differ or undecided) and differ.txt")
    parser.add_argument("--proof-rounds", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_sr3", help="start of the names of new cells and nets")
    args = parser.parse_args()
    random.seed(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    # The layout netlist; its scan outputs are assigned from the chains' last flops.
    layout = Netlist(args.layout, library, skip_assign=True)
    layout_cells = layout.cells

    # REGISTERS BY NAME
    def registers(netlist):
        found = {}
        for name, (master, _) in netlist.cells.items():
            if library[master].kind == "register":
                key = register_key(name)
                if key in found:
                    raise SystemExit(f"{netlist.path}: two registers pair as {key}")
                found[key] = name
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    missing = [name for name in old_registers.values() if name not in layout_cells]
    if missing:
        raise SystemExit(f"{len(missing)} registers of synthesis are not in the layout, such as {missing[0]}")

    # STRUCTURE OF EVERY ROOT
    table = {}
    old_structure = Structure(old, library, table)
    new_structure = Structure(new, library, table)
    old_roots = roots(old, library)
    new_roots = roots(new, library)
    same, differ, added = [], [], []
    for key, (_, net) in new_roots.items():
        if key not in old_roots:
            added.append(key)
        elif new_structure.number(net) == old_structure.number(old_roots[key][1]):
            same.append(key)
        else:
            differ.append(key)
    removed = [key for key in old_roots if key not in new_roots]

    # FUNCTION BY SIMULATION
    words = {}
    compiled = {}
    old_simulator = Simulator(old, library, words, compiled)
    new_simulator = Simulator(new, library, words, compiled)
    changed, alike = [], []
    for key in differ:
        old_word = old_simulator.value(old_roots[key][1], old_structure)
        new_word = new_simulator.value(new_roots[key][1], new_structure)
        (changed if old_word != new_word else alike).append(key)
    changed_by_simulation = list(changed)

    # PROOF
    # Cones that differ in structure but agreed on every random word go to the equivalence
    # checker as two flat modules of logic, leaves in and roots out. The points that it finds
    # different count as changed and the rest is proved again, until one proof passes. A proof
    # that cannot run or ends undecided stops the difference, since counting all these cones as
    # changed would replace most of the design.
    proof_state = "not run"
    proof_rounds = 0
    proved = []
    pending = list(alike)
    while pending:
        proof_rounds += 1
        proof_dir = out / "proof"
        (proof_dir / "in").mkdir(parents=True, exist_ok=True)
        for stale in ("verdict.txt", "differ.txt"):
            (proof_dir / stale).unlink(missing_ok=True)
        leaves = cone(old, library, old_structure, [old_roots[k][1] for k in pending])[0] | \
            cone(new, library, new_structure, [new_roots[k][1] for k in pending])[0]
        write_cone_netlist(proof_dir / "in" / "old_cones.v", old, library, old_structure,
                           [old_roots[k] for k in pending], leaves)
        write_cone_netlist(proof_dir / "in" / "new_cones.v", new, library, new_structure,
                           [new_roots[k] for k in pending], leaves)
        (proof_dir / "points.txt").write_text(
            "".join(f"point_{i}\t{' '.join(map(str, k))}\n" for i, k in enumerate(pending)))
        subprocess.run(args.prove, shell=True, cwd=proof_dir)
        verdict_file = proof_dir / "verdict.txt"
        verdict = verdict_file.read_text().strip() if verdict_file.exists() else "no verdict"
        print(f"proof round {proof_rounds}: {len(pending)} points, {verdict}")
        if verdict == "equal":
            proved, pending, proof_state = pending, [], "passed"
            break
        differ_file = proof_dir / "differ.txt"
        points = differ_file.read_text().split() if verdict == "differ" and differ_file.exists() else []
        if not points or proof_rounds == args.proof_rounds:
            proof_state = f"{verdict} after {proof_rounds} rounds"
            break
        for point in points:
            changed.append(pending[int(point.split("_")[1])])
        pending = [k for k in pending if k not in changed]
    if pending:
        raise SystemExit(f"{len(pending)} cones that differ only in structure are not proved equal ({proof_state})")
    unchanged_structure = len(same)

    # BLOCKS REPLACED WHOLE
    # A register of a block whose cone changed anywhere takes all of the block's roots with it.
    # Clock pins are never part of a block: they stay on their tree.
    def is_clock(key):
        name = new_registers[key[1]] if key[0] == "register" else key[1]
        return key[0] != "port" and key[2] in library[new.cells[name][0]].clocks

    block_keys = set()
    for pattern in args.block:
        members = [k for k in new_roots if k[0] == "register" and not is_clock(k)
                   and re.fullmatch(pattern, k[1].replace("\\", ""))]
        if any(k in changed or k in added for k in members):
            block_keys.update(members)
    reclocked = sorted((k for k in changed if is_clock(k)), key=str)
    clock_keys = {k for k in added if is_clock(k)} | set(reclocked)
    replaced = sorted((set(changed) | set(added) | block_keys) - clock_keys, key=str)

    # NEW CONES
    # The cones of the replaced roots are copied from the new netlist down to leaves. A net
    # whose structure the old netlist has too, outside a replaced block, is taken from the layout
    # where it still exists under its old name, so that logic that did not change is shared.
    old_numbers = {}
    block_old_nets = set()
    if block_keys:
        for key in block_keys:
            if key in old_roots:
                stack = [old_roots[key][1]]
                while stack:
                    net = stack.pop()
                    if net in block_old_nets or old_structure.leaf(net) is not None:
                        continue
                    block_old_nets.add(net)
                    name = old.driver[net][0]
                    master, pins = old.cells[name]
                    stack += [v for p, v in pins.items() if not is_output_pin(library[master], p)]
    # The layout can swap the names of the two nets of an inverter pair, so a net is taken
    # from the layout only where it agrees with the old netlist on the random words.
    layout_structure = Structure(layout, library, {})
    layout_simulator = Simulator(layout, library, words, compiled)
    for net in old.driver:
        if net in layout.driver and net not in block_old_nets:
            number = old_structure.number(net)
            old_numbers.setdefault(number, []).append(net)
    refused = set()

    def layout_net(number):
        for net in old_numbers.get(number, []):
            if net in refused:
                continue
            if old_simulator.value(net, old_structure) == layout_simulator.value(net, layout_structure):
                return net
            refused.add(net)
        return None

    new_cells = {}  # new netlist cell -> eco name
    reused = set()
    counter = {"cell": 0, "net": 0}
    references = {}

    def reference(net, in_block):
        if net in references:
            return references[net]
        leaf = new_structure.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "constant":
                ref = f"c:{leaf[1]}"
            elif kind == "port":
                ref = f"p:{leaf[1]}"
            elif kind == "register":
                name = old_registers.get(leaf[1])
                ref = f"q:{name}/{leaf[2]}" if name else f"n:{new_registers[leaf[1]]}/{leaf[2]}"
            elif kind in ("clock_gate", "macro"):
                ref = f"q:{leaf[1]}/{leaf[2]}"
            else:
                raise SystemExit(f"net {net} of the new netlist has no driver")
            references[net] = ref
            return ref
        kept = layout_net(new_structure.number(net))
        if kept is not None:
            ref = f"e:{kept}"
            reused.add(kept)
            references[net] = ref
            return ref
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        cell = library[master]
        if base_function(master).startswith("BUF") and len(cell.inputs) == 1:
            ref = reference(pins[cell.inputs[0]], in_block)
            references[net] = ref
            return ref
        references[net] = f"n:{args.prefix}_net_{counter['net']}"
        counter["net"] += 1
        if name not in new_cells:
            # The unit leads the name, as for every cell of synthesis, so that the checks and
            # reports that group cells by unit count the new ones with their unit.
            unit = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
            prefix = f"{unit}." if unit.startswith("u_") else ""
            new_cells[name] = (f"{prefix}{args.prefix}_{counter['cell']}", in_block)
            counter["cell"] += 1
            for inp in cell.inputs:
                if inp in pins:
                    reference(pins[inp], in_block)
        return references[net]

    for key in replaced:
        reference(new_roots[key][1], key in block_keys)

    # PATCH
    # One Tcl list a line, read by the layout script. Every name is braced, since names hold
    # escaped brackets.
    def braced(words):
        return " ".join("{" + word + "}" for word in words)

    lines = []
    for name, (eco_name, in_block) in sorted(new_cells.items(), key=lambda item: int(item[1][0].split("_")[-1])):
        master, pins = new.cells[name]
        cell = library[master]
        connections = []
        for pin, net in sorted(pins.items()):
            ref = references.get(net)
            if is_output_pin(cell, pin) and (ref is None or not ref.startswith("n:")):
                continue  # an output that nothing of the patch reads
            connections += [pin, ref]
        group = "block" if in_block else "logic"
        lines.append(f"cell {braced([eco_name, master, group])} {{{braced(connections)}}}")
    for key in sorted(added, key=str):
        if key[0] != "register" or key[2] != "D":
            continue
        name = new_registers[key[1]]
        master, pins = new.cells[name]
        clock = new_structure.leaf(pins["CLK"])
        clock_ref = f"q:{clock[1]}/{clock[2]}" if clock and clock[0] == "clock_gate" else f"p:{clock[1]}"
        output = [pin for pin in pins if is_output_pin(library[master], pin)][0]
        lines.append("register " + braced([name, master, references[pins["D"]], clock_ref, f"n:{name}/{output}"]))
    # A register or gate that moves to another clock takes a leaf of that clock's tree.
    for key in reclocked:
        kind, owner, pin = key
        leaf = new_structure.leaf(new_roots[key][1])
        if leaf is None or leaf[0] not in ("clock_gate", "port"):
            raise SystemExit(f"the clock of {owner} comes from logic in the new netlist")
        clock_ref = f"q:{leaf[1]}/{leaf[2]}" if leaf[0] == "clock_gate" else f"p:{leaf[1]}"
        lines.append("clock " + braced([old_registers.get(owner, owner), pin, clock_ref]))
    for key in replaced:
        if key in added:
            continue
        kind, owner, pin = key
        ref = references[new_roots[key][1]]
        group = "block" if key in block_keys else "logic"
        if kind == "register":
            lines.append("root " + braced([old_registers[owner], pin, ref, group]))
        elif kind == "port":
            lines.append("port " + braced([owner, ref]))
        else:
            lines.append("root " + braced([owner, pin, ref, group]))
    removed_registers = sorted({old_registers[k[1]] for k in removed if k[0] == "register"})
    for name in removed_registers:
        lines.append("remove " + braced([name]))
    for key in removed:
        if key[0] != "register":
            raise SystemExit(f"a root of the old netlist is gone: {key}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")
    (out / "references.tsv").write_text("".join(f"{net}\t{ref}\n" for net, ref in sorted(references.items())))
    (out / "cells.tsv").write_text("".join(f"{name}\t{eco}\n" for name, (eco, _) in sorted(new_cells.items())))

    # SUMMARY
    def count(keys, kind):
        return len({k[1] for k in keys if k[0] == kind})

    changed_registers = sorted({k[1] for k in changed if k[0] == "register"})
    summary = {
        "registers_old": len(old_registers),
        "registers_new": len(new_registers),
        "registers_added": len({k[1] for k in added if k[0] == "register"}),
        "registers_removed": len(removed_registers),
        "roots_same_structure": unchanged_structure,
        "roots_other_structure": len(differ),
        "registers_other_structure": count(differ, "register"),
        "registers_changed": len(changed_registers),
        "registers_proved_unchanged": count(proved, "register"),
        "roots_proved_unchanged": len(proved),
        "roots_changed_by_simulation": len(changed_by_simulation),
        "proof_rounds": proof_rounds,
        "registers_replaced_in_blocks": count(block_keys, "register"),
        "registers_replaced": count(replaced, "register"),
        "clock_gates_changed": count(changed, "clock_gate"),
        "clock_pins_changed": len(reclocked),
        "macro_inputs_changed": len([k for k in changed if k[0] == "macro"]),
        "output_ports_changed": count(changed, "port"),
        "proof": proof_state,
        "cells_new": len(new_cells),
        "nets_reused": len(reused),
        "nets_refused": len(refused),
        "cells_old_netlist": len(old.cells),
        "cells_new_netlist": len(new.cells),
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "changed_registers.txt").write_text("".join(name + "\n" for name in changed_registers))
    (out / "replaced_roots.txt").write_text("".join(" ".join(map(str, k)) + "\n" for k in replaced))
    for key, value in summary.items():
        print(f"{key:32s} {value}")


if __name__ == "__main__":
    main()

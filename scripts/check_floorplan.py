#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from unit_cells import UNITS

# Outline fixed at RTL freeze
DIE = (0.0, 0.0, 265.140, 132.570)
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
PIN_LAYERS = ["M4", "M5", "M6"]
CHAINS = 8
# Hold repair puts strings of buffers on shift paths and scan ports, five deep at scan_in[0].
BUFFER_DEPTH = 32
SOUTH_PORTS = ("rst_n", "inst_id", "scan_en", "scan_in", "scan_out")
WEST_EAST_PREFIXES = ("w_job_", "w_res_")

# Macro, unit and the edge its pins face. Covariance accumulators face each other in pairs.
PLAN = [
    ("fakeram_256x128", "u_ingress", 1, "west"),
    ("fakeram_256x64", "u_interp", 2, "east"),
    ("fakeregfile_64x64", "u_interp", 1, "west"),
    ("fakeregfile_64x64", "u_covar", 4, "pair"),
    ("fakeregfile_128x64", "u_jacobi", 2, "east"),
]
# The kit's macros have their pins on the west edge in R0 (DEF N); MY is FN.
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

# Spare clusters: spare_<unit>_<cluster>_<kind>, inputs tied, outputs open
SPARE = re.compile(r"spare_([a-z]+)_(\d+)_([a-z]+)\d*$")
SPARE_INPUTS = {"nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "buf": ["A"],
                "mux": ["A1", "A2", "B1", "B2"], "flop": ["D"], "tie": []}
SPARE_OUTPUTS = {"nand": "Y", "nor": "Y", "inv": "Y", "buf": "Y", "mux": "Y", "flop": "QN"}
REGION_BIN = 10.0

# Largest distance of a port register from the edge of its port, at the cell centre (um). A
# driver feeds an output port through buffers and inverters only, and a capturing register takes
# an input port through logic. West and east port registers stand in strips of 5.8 and 5.2 um,
# and legalization may move them a few sites further. A chain ends on its southmost flop.
REGISTER_DISTANCE = {
    "west": {"drives": 10.0, "captures": 10.0},
    "east": {"drives": 10.0, "captures": 10.0},
    "south": {"drives": 40.0, "captures": 40.0},
    "north": {"drives": 10.0, "captures": 10.0},
}
# Inputs that cross the die by design are not held to a capture distance. The east readies reach
# the west ready flops, and scan_in enters the chains.
CROSSING_INPUTS = ("e_job_tready", "e_res_tready", "inst_id", "rst_n", "scan_en", "scan_in", "clk")
REGISTER = re.compile(r"(DFF|SDF)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"(CK)?(BUF|INV|HB)")

# Band in x of each unit and of the east port stages (um). The eigensolver and the sequencer
# share the back end, the eigensolver to the west (BACK_END_ORDER).
UNIT_BANDS = {
    "ingress": (0.54, 11.02),
    "interp": (11.02, 57.35),
    "covar": (57.35, 97.96),
    "jacobi": (97.96, 249.86),
    "seq": (97.96, 249.86),
    "egress": (249.86, 259.42),
    "east edge": (259.42, 264.60),
}
# Registers held to another band than their unit's, by name prefix (the first match counts). The
# header queue stands with the egress that reads it, and the configuration registers with the
# response register, beside the matrix read data.
BAND_OVERRIDES = [
    ("u_ingress.u_headers.", "egress"),
    ("u_ingress.resp_addr", "egress"),
    ("u_ingress.u_regs.", "interp"),
    ("u_ingress.resp_", "interp"),
    ("u_ingress.u_east.", "east edge"),
    ("u_egress.u_east.", "east edge"),
]
BACK_END_ORDER = ("jacobi", "seq")
# Least share of a unit's register area (%) in its band widened by the tolerance (um)
BAND_SHARE = 90.0
BAND_TOLERANCE = 5.0

failures = []


def check(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(paths):
    """Direction of every pin of every master, and the masters that are blocks."""
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[name][pin] = words[1]
    return directions, blocks


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, site))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement:
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    box = [int(v) / units for v in rect]
                    blockages.append((box, "SOFT" in statement or "PARTIAL" in statement))
    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        words = statement.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "routed_layers": routed_layers}


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_outline(floorplan, placed, sizes):
    for name, layout in (("floorplan", floorplan), ("layout", placed)):
        check(all(abs(a - b) < 0.0005 for a, b in zip(layout["die"], DIE)),
              f"{name} die ({' '.join(f'{v:.3f}' for v in layout['die'])}) is the frozen outline "
              f"{DIE[2]:.3f} x {DIE[3]:.3f} um")
    x0, y0, x1, y1 = floorplan["die"]
    width, height = x1 - x0, y1 - y0
    check(abs(width - 2 * height) < 0.001, f"die {width:.3f} x {height:.3f} um is twice as wide as tall")
    cx0, cy0, cx1, cy1 = core_box(floorplan["rows"])
    area = 0.0
    missing = set()
    for component in floorplan["components"].values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        w, h = sizes[component["master"]]
        area += w * h
    check(not missing, f"every master has a LEF size ({sorted(missing)[:5]} missing)" if missing
          else "every master has a LEF size")
    utilization = 100.0 * area / ((cx1 - cx0) * (cy1 - cy0))
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.2f}% is within {UTILIZATION_TOLERANCE} of {UTILIZATION}%")


def macros_by_plan(placed):
    found = defaultdict(list)
    for name, component in placed["components"].items():
        for master, unit, count, facing in PLAN:
            if component["master"] == master and unit in name:
                found[(master, unit)].append(name)
    return found


def check_macros(placed, sizes):
    components = placed["components"]
    x0, y0, x1, y1 = placed["die"]
    cx0, cy0, cx1, cy1 = core_box(placed["rows"]) if placed["rows"] else (x0, y0, x1, y1)
    found = macros_by_plan(placed)
    order = []
    for master, unit, count, facing in PLAN:
        names = sorted(found[(master, unit)])
        check(len(names) == count, f"{count} {master} under {unit} (found {len(names)})")
        for name in names:
            component = components[name]
            width, height = sizes[master]
            flush_south = abs(component["y"] - cy0) < 0.1
            flush_north = abs(component["y"] + height - cy1) < 0.1
            check(flush_south or flush_north, f"{name} is flush with the north or south core edge")
            if facing != "pair":
                check(FACING.get(component["orient"]) == facing,
                      f"{name} ({component['orient']}) has its pins facing {facing}")
            order.append((master, unit, component["x"], name))
        if facing == "pair" and len(names) == count:
            for north in (True, False):
                row = sorted((components[n]["x"], n) for n in names
                             if (components[n]["y"] > (y1 - y0) / 2) == north)
                if len(row) == 2:
                    west, east = row
                    check(FACING.get(components[west[1]]["orient"]) == "east"
                          and FACING.get(components[east[1]]["orient"]) == "west",
                          f"{master} under {unit}, {'north' if north else 'south'} pair, face each other")
                else:
                    check(False, f"{master} under {unit}: two on the {'north' if north else 'south'} edge")
    groups = []
    for master, unit, count, facing in PLAN:
        xs = [x for m, u, x, n in order if m == master and u == unit]
        if xs:
            groups.append((unit + "/" + master, min(xs), max(xs)))
    in_order = all(groups[i][2] <= groups[i + 1][1] for i in range(len(groups) - 1))
    check(in_order, "macros stand west to east in data-flow order: " + ", ".join(g[0] for g in groups))
    return found


def check_keepouts(placed, sizes):
    blockages = placed["blockages"]
    soft = [box for box, is_soft in blockages if is_soft]
    check(len(soft) > 0, f"{len(soft)} soft placement blockages")
    for name, component in placed["components"].items():
        master = component["master"]
        if not master.startswith("fake"):
            continue
        width, height = sizes[master]
        x, y = component["x"], component["y"]
        pin_x = x + width if FACING.get(component["orient"]) == "east" else x
        near = any(box[0] - 0.01 <= pin_x <= box[2] + 0.01 and box[1] < y + height and y < box[3]
                   and (box[2] - box[0]) > 0.5 for box in soft)
        check(near, f"{name} has a keep-out in front of its pins")
        halo = 0.5
        crossing = [r for r in placed["rows"] if r[1] < y + height + halo and r[1] + 0.27 > y - halo
                    and r[0] < x + width + halo and r[0] + r[2] > x - halo]
        check(not crossing, f"{name} has a halo free of rows ({len(crossing)} rows inside)")


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["x"] - x0) < 0.5:
        return "west"
    if abs(pin["x"] - x1) < 0.5:
        return "east"
    if abs(pin["y"] - y1) < 0.5:
        return "north"
    if abs(pin["y"] - y0) < 0.5:
        return "south"
    return None


def check_pins(placed):
    x0, y0, x1, y1 = placed["die"]
    pins = placed["pins"]
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            check(False, f"pin {name} is placed")
            continue
        if pin["layer"] not in PIN_LAYERS:
            check(False, f"pin {name} on {pin['layer']}, outside {PIN_LAYERS}")
    check(all(p["layer"] in PIN_LAYERS for p in pins.values()), f"every pin is on {'/'.join(PIN_LAYERS)}")
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in pins.items():
        edge = edge_of(pin, placed["die"])
        if edge:
            sides[edge].append(name)
    wrong = [n for n in sides["west"] if not n.startswith(WEST_EAST_PREFIXES)]
    wrong += [n for n in pins if n.startswith(WEST_EAST_PREFIXES) and n not in sides["west"]]
    check(not wrong, f"west edge holds exactly the w_ streams ({len(sides['west'])} pins){': ' + ' '.join(wrong[:4]) if wrong else ''}")
    east_prefixes = tuple("e" + p[1:] for p in WEST_EAST_PREFIXES)
    wrong = [n for n in sides["east"] if not n.startswith(east_prefixes)]
    wrong += [n for n in pins if n.startswith(east_prefixes) and n not in sides["east"]]
    check(not wrong, f"east edge holds exactly the e_ streams ({len(sides['east'])} pins){': ' + ' '.join(wrong[:4]) if wrong else ''}")
    clock = pins.get("clk")
    check(sides["north"] == ["clk"] and clock and abs(clock["x"] - (x0 + x1) / 2) < 1.0,
          f"clk alone on the north edge, within 1 um of the centre")
    wrong = [n for n in pins if n.startswith(SOUTH_PORTS) != (n in sides["south"])]
    check(not wrong, f"south edge holds the reset, strap and scan pins ({len(sides['south'])} pins){': ' + ' '.join(wrong[:4]) if wrong else ''}")
    mismatched = []
    for name in sides["west"]:
        east = pins.get("e" + name[1:])
        west = pins[name]
        if not east or abs(east["y"] - west["y"]) > 0.0005 or east["layer"] != west["layer"]:
            mismatched.append(name)
    check(not mismatched and sides["west"],
          f"every east pin has the offset and layer of its west pin ({len(sides['west'])} pairs)"
          + (f": {' '.join(mismatched[:4])} differ" if mismatched else ""))
    buses = defaultdict(list)
    for name in sides["west"]:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append((int(match.group(2)), pins[name]["y"]))
    for bus, bits in sorted(buses.items()):
        ys = [y for bit, y in sorted(bits)]
        check(all(a < b for a, b in zip(ys, ys[1:])) or all(a > b for a, b in zip(ys, ys[1:])),
              f"{bus} and its east twin run in bit order")


def check_scan(placed):
    components = placed["components"]
    pin_nets = defaultdict(list)
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)].append(net)
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    # Spare flops are plain on purpose and stay off the chains until a change takes them; the
    # spare check holds them to open outputs.
    plain = [n for n, c in components.items()
             if re.match(r"(DFF|SDFL|DHL|DLL)", c["master"]) and not SPARE.match(n)]
    spare = sum(1 for n, c in components.items() if c["master"].startswith("DFF") and SPARE.match(n))
    check(not plain, f"every flop is a scan flop ({len(flops)} SDFH, {len(plain)} others, "
          f"{spare} spare flops aside)")

    def loads(net):
        return [(i, p) for i, p in placed["nets"].get(net, []) if i != "PIN"]

    def buffer_outputs(inst, pin):
        master = components.get(inst, {}).get("master", "")
        if pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master):
            return pin_nets.get((inst, "Y"), [])
        return []

    def next_scan_inputs(net, depth=0):
        found = []
        for inst, pin in loads(net):
            if pin == "SI" and inst in flops:
                found.append(inst)
            elif depth < BUFFER_DEPTH:
                for out in buffer_outputs(inst, pin):
                    found += next_scan_inputs(out, depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in placed["nets"].get(net, []):
            return True
        for inst, pin in loads(net):
            if depth < BUFFER_DEPTH and any(reaches_port(out, port, depth + 1)
                                            for out in buffer_outputs(inst, pin)):
                return True
        return False

    port_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = port_net.get(scan_in)
        length = 0
        ok = net is not None
        while ok:
            if reaches_port(net, scan_out):
                break
            following = next_scan_inputs(net)
            if len(following) != 1 or following[0] in seen:
                ok = False
                break
            flop = following[0]
            seen.add(flop)
            length += 1
            outputs = pin_nets.get((flop, "QN"), [])
            if not outputs:
                ok = False
                break
            net = outputs[0]
        lengths.append(length)
        check(ok and length > 0, f"chain {chain} runs from {scan_in} through {length} flops to {scan_out}")
    check(seen == flops, f"the chains hold every scan flop once ({len(seen)} of {len(flops)})")
    if lengths and min(lengths) > 0:
        check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
              f"chains are balanced ({min(lengths)} to {max(lengths)} flops)")

    enable = port_net.get("scan_en")
    fanout = len(loads(enable)) if enable else 0
    reached = set()
    frontier, depth = [enable], 0
    while frontier and depth < BUFFER_DEPTH:
        following = []
        for net in frontier:
            for inst, pin in loads(net):
                if pin == "SE":
                    reached.add(inst)
                else:
                    following += buffer_outputs(inst, pin)
        frontier, depth = following, depth + 1
    check(flops <= reached, f"scan_en reaches the SE pin of every scan flop ({len(flops & reached)} of {len(flops)})"
          + (f", not {' '.join(sorted(flops - reached)[:3])}" if flops - reached else ""))
    check(fanout <= 64, f"scan_en drives a buffer tree (the port drives {fanout} loads)")


def unit_regions(placed, sizes):
    """Owner of each bin: the unit with most cells in it, spares aside."""
    votes = defaultdict(Counter)
    for name, component in placed["components"].items():
        unit = re.split(r"[./]", name, maxsplit=1)[0]
        if unit not in UNITS or component["x"] is None or SPARE.match(name):
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        votes[(int((component["x"] + width / 2) // REGION_BIN),
               int((component["y"] + height / 2) // REGION_BIN))][unit] += 1
    return {key: counter.most_common(1)[0][0] for key, counter in votes.items()}


def check_spares(placed, sizes, used_spares=(), regions_layout=None):
    components = placed["components"]
    clusters = defaultdict(lambda: defaultdict(list))
    for name in components:
        match = SPARE.match(name)
        if match:
            clusters[(match.group(1), int(match.group(2)))][match.group(3)].append(name)
    kinds = Counter(kind for cluster in clusters.values() for kind, names in cluster.items()
                    for _ in names)
    check(clusters, f"{len(clusters)} spare clusters, {sum(kinds.values())} cells ("
          + ", ".join(f"{kind} {kinds[kind]}" for kind in SPARE_INPUTS) + ")")

    short_units = {unit[2:]: unit for unit in UNITS}
    regions = unit_regions(regions_layout or placed, sizes)
    in_region = Counter()
    away = []
    incomplete = []
    for (unit, number), cluster in sorted(clusters.items()):
        label = f"spare_{unit}_{number}"
        missing = [kind for kind in SPARE_INPUTS if kind not in cluster]
        unknown = [kind for kind in cluster if kind not in SPARE_INPUTS]
        if missing or unknown or unit not in short_units:
            faults = ["no " + kind for kind in missing] + unknown
            faults += [] if unit in short_units else [f"unit {unit} unknown"]
            incomplete.append(f"{label} ({' '.join(faults)})")
        centres = []
        for names in cluster.values():
            for name in names:
                component = components[name]
                width, height = sizes.get(component["master"], (0.0, 0.0))
                if component["x"] is not None:
                    centres.append((component["x"] + width / 2, component["y"] + height / 2))
        if not centres:
            away.append(f"{label} unplaced")
            continue
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        region = regions.get((int(x // REGION_BIN), int(y // REGION_BIN)))
        in_region[region] += 1
        if region != short_units.get(unit):
            away.append(f"{label} at {x:.1f} {y:.1f} in {region}")
    for unit in UNITS:
        check(in_region[unit] > 0, f"the {unit} region holds {in_region[unit]} spare clusters")
    check(not incomplete, f"every spare cluster has each kind ({', '.join(SPARE_INPUTS)})"
          + (f": {len(incomplete)} do not, {'; '.join(incomplete[:3])}" if incomplete else ""))
    check(not away, "every spare cluster stands in its own unit's region"
          + (f": {len(away)} do not, {'; '.join(away[:3])}" if away else ""))

    pin_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    tie_nets = {net for (inst, pin), net in pin_net.items()
                if pin in ("L", "H") and components.get(inst, {}).get("master", "").startswith("TIE")}
    used = []
    untied = []
    unclocked = []
    taken = set(used_spares)
    unknown = sorted(taken - set(components))
    check(not unknown, f"every spare that an ECO used is in the layout ({len(taken)} listed)"
          + (f": {' '.join(unknown[:4])} are not" if unknown else ""))
    idle = []
    for cluster in clusters.values():
        for kind, names in cluster.items():
            for name in names:
                if name in taken:
                    if (name, SPARE_OUTPUTS.get(kind)) not in pin_net:
                        idle.append(name)
                    continue
                if (name, SPARE_OUTPUTS.get(kind)) in pin_net:
                    used.append(name)
                untied += [f"{name}/{pin}" for pin in SPARE_INPUTS.get(kind, [])
                           if pin_net.get((name, pin)) not in tie_nets]
                if kind == "flop" and (name, "CLK") not in pin_net:
                    unclocked.append(name)
    check(not idle, "every spare that an ECO used drives a net" + (f": {' '.join(idle[:4])} do not" if idle else ""))
    check(not used, "every spare output is open, but those an ECO used" + (f": {' '.join(used[:4])} drive a net" if used else ""))
    check(not untied, "every spare input is tied" + (f": {' '.join(untied[:4])} are not" if untied else ""))
    check(not unclocked, "every spare flop is on a clock net"
          + (f": {' '.join(unclocked[:4])} are not" if unclocked else ""))


def port_registers(placed, directions, blocks):
    """Registers that drive an output port through buffers and inverters, and registers that
    capture an input port through logic, each with its ports."""
    components = placed["components"]
    port_net = {}
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    unknown = set()
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            master = components.get(inst, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = inst
                outputs[inst].append(net)
            elif direction == "INPUT":
                loads[net].append((inst, pin))
                inputs[inst].append(net)
            else:
                unknown.add(f"{master or inst}/{pin}")
    check(not unknown, "every cell pin on a net belongs to a component and has a LEF direction"
          + (f": {len(unknown)} have none, {' '.join(sorted(unknown)[:4])}" if unknown else ""))

    drives = defaultdict(set)
    undriven = []
    for port, pin in sorted(placed["pins"].items()):
        if pin["direction"] != "OUTPUT":
            continue
        net = port_net.get(port)
        for depth in range(BUFFER_DEPTH + 1):
            inst = driver.get(net)
            master = components.get(inst, {}).get("master", "")
            if REGISTER.match(master):
                drives[inst].add(port)
                break
            if not BUFFER.match(master) or len(inputs[inst]) != 1:
                undriven.append(port)
                break
            net = inputs[inst][0]
        else:
            undriven.append(port)
    check(not undriven, "every output port is driven by a register through buffers and inverters"
          + (f": {len(undriven)} are not, {' '.join(undriven[:4])}" if undriven else ""))

    captures = defaultdict(set)
    uncaptured = []
    for port, pin in sorted(placed["pins"].items()):
        if pin["direction"] != "INPUT" or port_base(port) in CROSSING_INPUTS:
            continue
        frontier = [port_net[port]] if port in port_net else []
        seen = set(frontier)
        found = False
        while frontier:
            net = frontier.pop()
            for inst, load_pin in loads[net]:
                master = components[inst]["master"]
                if REGISTER.match(master):
                    if load_pin in ("D", "SI"):
                        captures[inst].add(port)
                        found = True
                elif not SEQUENTIAL.match(master) and master not in blocks:
                    following = [n for n in outputs[inst] if n not in seen]
                    seen.update(following)
                    frontier += following
        if not found:
            uncaptured.append(port)
    check(not uncaptured, "every input port outside the crossing list is captured by a register"
          + (f": {len(uncaptured)} are not, {' '.join(uncaptured[:4])}" if uncaptured else ""))
    for register in drives:
        captures.pop(register, None)
    return drives, captures


def port_base(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_group(port, edge):
    match = re.match(r"[we]_(job|res)_", port)
    if match:
        return f"{edge} {'job' if match.group(1) == 'job' else 'result'} stream"
    return f"{edge} {port_base(port)}"


def check_port_registers(placed, sizes, directions, blocks):
    components = placed["components"]
    pins = placed["pins"]
    x0, y0, x1, y1 = placed["die"]
    drives, captures = port_registers(placed, directions, blocks)
    worst = {}
    members = defaultdict(set)
    unplaced = []
    for kind, registers in (("drives", drives), ("captures", captures)):
        for register, ports in registers.items():
            component = components[register]
            if component["x"] is None:
                unplaced.append(register)
                continue
            width, height = sizes.get(component["master"], (0.0, 0.0))
            x, y = component["x"] + width / 2, component["y"] + height / 2
            for port in ports:
                edge = edge_of(pins[port], placed["die"])
                distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}.get(edge)
                if distance is None:
                    unplaced.append(port)
                    continue
                key = (list(REGISTER_DISTANCE).index(edge), port_group(port, edge), kind, edge)
                members[key].add(register)
                if key not in worst or distance > worst[key][0]:
                    worst[key] = (distance, register, port)
    check(not unplaced, "every port register and its port are placed"
          + (f": {' '.join(unplaced[:4])} are not" if unplaced else ""))
    check(worst, f"{len(drives)} registers drive output ports, {len(captures)} others capture input ports")
    for key in sorted(worst, key=lambda k: (k[0], k[1], k[2] != "drives")):
        order, group, kind, edge = key
        distance, register, port = worst[key]
        limit = REGISTER_DISTANCE[edge][kind]
        label = "drivers" if kind == "drives" else "capturing registers"
        check(distance <= limit, f"{group} {label} ({len(members[key])}) stand within {limit:.1f} um of the "
              f"{edge} edge, farthest {distance:.1f} um ({register} for {port})")
    return set(drives) | set(captures)


def band_of(name):
    for prefix, band in BAND_OVERRIDES:
        if name.startswith(prefix):
            return band
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    return unit[2:] if unit in UNITS else None


def check_bands(placed, sizes, port_stage):
    # Logic cells carry their unit's name but not their module's, so the bands are judged on the
    # registers. Port registers are held to their edges instead.
    cells = defaultdict(list)
    for name, component in placed["components"].items():
        band = band_of(name)
        if band is None or not REGISTER.match(component["master"]) or name in port_stage or SPARE.match(name):
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x = component["x"] + width / 2 if component["x"] is not None else None
        cells[band].append((x, width * height))
    medians = {}
    for band, (low, high) in UNIT_BANDS.items():
        placed_cells = sorted(c for c in cells[band] if c[0] is not None)
        total = sum(area for x, area in placed_cells)
        if not placed_cells or len(placed_cells) < len(cells[band]):
            check(False, f"{band} band holds {len(placed_cells)} placed cells of {len(cells[band])}")
            continue
        inside = sum(area for x, area in placed_cells
                     if low - BAND_TOLERANCE <= x <= high + BAND_TOLERANCE)
        share = 100.0 * inside / total
        spans = []
        running = 0.0
        for x, area in placed_cells:
            running += area
            while len(spans) < 2 and running >= total * (0.1 if not spans else 0.9):
                spans.append(x)
        check(share >= BAND_SHARE,
              f"{band} band {low:.1f} to {high:.1f} um holds {share:.1f}% of {total:.0f} um2 within "
              f"{BAND_TOLERANCE:.1f} um, at least {BAND_SHARE:.0f}% (x 10-90% {spans[0]:.1f} to {spans[1]:.1f} um)")
        medians[band] = placed_cells[len(placed_cells) // 2][0]
    west, east = BACK_END_ORDER
    if west in medians and east in medians:
        check(medians[west] < medians[east], f"{west} registers stand west of the {east} registers, median "
              f"{medians[west]:.1f} against {medians[east]:.1f} um")
    else:
        check(False, f"no median for {west} or {east}")


def check_settings(config_path, placed):
    settings = {}
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if name in settings or name == "MAX_ROUTING_LAYER":
            value = settings.get(name)
            check(value in SIGNAL_LAYERS, f"{name} = {value} keeps signals on M1 to M6")
    above = placed["routed_layers"] - set(SIGNAL_LAYERS)
    check(not above, "no signal wire above M6 in the layout" + (f" ({sorted(above)})" if above else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan before the scan swap")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--used-spares", help="an ECO's list of the spare cells it used (new cell, spare)")
    parser.add_argument("--regions-def", help="layout whose units own the regions of the spare clusters, "
                        "the start of an ECO, which moves no spare")
    args = parser.parse_args()
    used_spares = []
    if args.used_spares:
        with open(args.used_spares) as listing:
            for line in listing:
                fields = line.split()
                if fields:
                    if len(fields) != 2:
                        sys.exit(f"{args.used_spares}: a line is not a new cell and a spare: {line.strip()}")
                    used_spares.append(fields[1])
    sizes = lef_sizes(args.lef)
    directions, blocks = lef_pins(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.def_path)
    check_outline(floorplan, placed, sizes)
    check_macros(placed, sizes)
    check_keepouts(placed, sizes)
    check_pins(placed)
    check_scan(placed)
    check_spares(placed, sizes, used_spares, read_def(args.regions_def) if args.regions_def else None)
    port_stage = check_port_registers(placed, sizes, directions, blocks)
    check_bands(placed, sizes, port_stage)
    check_settings(args.config, placed)
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

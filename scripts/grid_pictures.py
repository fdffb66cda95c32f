#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Rails and drop scale
NOMINAL = {"VDD": 0.70, "VSS": 0.0}
SUPPLY = NOMINAL["VDD"]
LIMIT = 2.5  # % of the supply
BAND_COLOURS = [0x30123B, 0x4662D7, 0x36AAF9, 0x1AE4B6, 0x72FE5E,
                0xC8EF34, 0xFABA39, 0xF66B19, 0xCB2A04, 0x7A0403]
BANDS = len(BAND_COLOURS)
OVER_LIMIT = 0xFF00FF
TERMINAL = 0.8  # side of a drop square, um
COLUMNS = ["instance", "x location", "y location", "voltage"]

# Grid colours, first and second layer of a group. The second is drawn on top with a frame two
# pixels wide, so that the M7 plates of the via stacks, a quarter micron on the M8 straps, show.
NET_COLOURS = {"VDD": (0xEF8A62, 0xB2182B), "VSS": (0x67A9CF, 0x2166AC)}
GRID_GROUPS = [("M5", "M6"), ("M8", "M7"), ("M9",)]

# Window colours
METALS = [f"M{n}" for n in range(1, 10)]
CUTS = [f"V{n}" for n in range(1, 9)]
SIGNAL_COLOURS = [0x8C8C8C, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0x17BECF, 0xBCBD22, 0x8C564B, 0xE377C2, 0xE6B800]
SUPPLY_COLOURS = {"VDD": 0xD62728, "VSS": 0x1F77B4}
SOLID, HOLLOW, HATCHED = 0, 1, 5

INK = 0x000000
MACRO_INK = 0x505050
WHITE = 0xFFFFFF
FONT = 2
ADVANCE = 0.85


def need(path, what):
    if not path or not os.path.exists(path):
        sys.exit(f"grid_pictures: no {what} at {path}")


def text(cell, layer, string, x, y, size, halign=db.Text.HAlignLeft):
    label = db.Text(string, db.Trans(round(x), round(y)))
    label.size = round(size)
    label.font = FONT
    label.halign = halign
    label.valign = db.Text.VAlignCenter
    cell.shapes(layer).insert(label)


def legend(cell, ink, entries, x, y, size):
    """A row of colour patches, each followed by its label; entries are (label, layer)."""
    for label, layer in entries:
        cell.shapes(layer).insert(db.Box(x, y - size // 2, x + 2 * size, y + size // 2))
        text(cell, ink, label, x + 3 * size, y, size)
        x += round((len(label) * ADVANCE + 5) * size)


def save_picture(path, layout, styles, content, area, width):
    """Draws the layers in the order given, the last on top, with content width pixels across."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "4")
    # The view takes the layout it shows and destroys it with itself, so it is given a copy.
    view.show_layout(layout.dup(), False)
    view.max_hier_levels = 1
    view.clear_layers()
    for layer, fill, frame, pattern, line_width in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    pixels = round(width * area.width() / content.width())
    height = round(pixels * area.height() / area.width())
    if os.path.exists(path):
        os.remove(path)
    view.save_image_with_options(path, pixels, height, 0, 0, 0, area.to_dtype(layout.dbu), False)
    if not os.path.isfile(path):
        sys.exit(f"grid_pictures: no picture written at {path}")
    print(f"picture {path} ({pixels} x {height})")


# DEF
def via_shapes(statement):
    """Name and rectangles of a DEF via, from its rule or its own rectangles."""
    parts = [part.replace("(", " ").replace(")", " ").split() for part in statement.split("+")]
    name = parts[0][1]
    rects = [(p[1], db.Box(*map(int, p[2:6]))) for p in parts[1:] if p and p[0] == "RECT"]
    fields = {p[0]: p[1:] for p in parts[1:] if p}
    if "VIARULE" in fields:
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        space_x, space_y = map(int, fields["CUTSPACING"])
        rows, columns = map(int, fields["ROWCOL"])
        enclosure = list(map(int, fields["ENCLOSURE"]))
        offset = list(map(int, fields.get("OFFSET", [0, 0, 0, 0])))
        origin = list(map(int, fields.get("ORIGIN", [0, 0])))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cuts = db.Box(-(width // 2), -(height // 2), width - width // 2, height - height // 2).moved(*origin)
        rects.append((bottom, cuts.enlarged(enclosure[0], enclosure[1]).moved(offset[0], offset[1])))
        rects.append((top, cuts.enlarged(enclosure[2], enclosure[3]).moved(offset[2], offset[3])))
    return name, rects


def net_shapes(statement, vias):
    """Name and metal rectangles of a special net: wires and the enclosures of its placed vias.
    Special wires end flush with their end points, unlike regular wires."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = point = None
    i = 2
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width, point = words[i + 1], int(words[i + 2]), None
            i += 3
        elif word == "+":
            if words[i + 1] in ("SHAPE", "MASK", "STYLE"):
                i += 3
            else:
                layer = None
                i += 1
        elif layer and word == "(":
            x, y = words[i + 1:i + 3]
            new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            if point and new != point:
                shapes.append((layer, db.Path([db.Point(*point), db.Point(*new)], width).polygon().bbox()))
            point = new
            i = words.index(")", i) + 1
        elif layer and word in vias:
            shapes += [(via_layer, box.moved(*point)) for via_layer, box in vias[word]]
            i += 1
        else:
            i += 1
    return words[1], shapes


def read_def(path):
    """Units, die, special-net rectangles by net and layer, and SRAM macros (master, x, y, orient)."""
    sections = {"VIAS": [], "COMPONENTS": [], "SPECIALNETS": []}
    units = die = current = None
    read = set()
    with open(path) as def_file:
        for line in def_file:
            if current:
                if line.startswith("END " + current):
                    read.add(current)
                    current = None
                    if len(read) == len(sections):
                        break
                elif current != "COMPONENTS" or "fake" in line:
                    sections[current].append(line)
            elif line.split(" ", 1)[0] in sections:
                current = line.split()[0]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = db.Box(*map(int, re.findall(r"-?\d+", line)[:4]))
    if not units or not die or not sections["SPECIALNETS"]:
        sys.exit(f"grid_pictures: {path} has no UNITS, DIEAREA or SPECIALNETS")

    vias = dict(via_shapes(s) for s in "".join(sections["VIAS"]).split(";") if s.strip())
    shapes = {}
    for statement in "".join(sections["SPECIALNETS"]).split(";"):
        if statement.strip().startswith("-"):
            net, rects = net_shapes(statement, vias)
            for layer, box in rects:
                shapes.setdefault((net, layer), []).append(box)
    macro = re.compile(r"-\s+\S+\s+(fake(?:ram|regfile)\S*)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    macros = [(m[1], int(m[2]), int(m[3]), m[4]) for m in map(macro.search, sections["COMPONENTS"]) if m]
    return units, die, shapes, macros


def macro_boxes(macros, lef_paths, units):
    sizes = {}
    for path in lef_paths:
        need(path, "LEF")
        with open(path) as lef:
            statements = re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                    lef.read(), re.S | re.M)
        for name, width, height in statements:
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    missing = sorted({master for master, *_ in macros if master not in sizes})
    if missing:
        sys.exit(f"grid_pictures: no LEF size for {' '.join(missing)}")
    boxes = []
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(db.Box(x, y, x + width, y + height))
    return boxes


def canvas(name, units, die, macros):
    """A layout in the DEF's units with the die and macro outlines, and the styles of both."""
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(name)
    die_layer, macro_layer = layout.layer(200, 0), layout.layer(201, 0)
    margin = round(0.4 * units)
    top.shapes(die_layer).insert(db.Region(die.enlarged(margin, margin)) - db.Region(die))
    for box in macros:
        top.shapes(macro_layer).insert(box)
    return layout, top, [(macro_layer, WHITE, MACRO_INK, HOLLOW, 1), (die_layer, INK, INK, SOLID, 0)]


# VOLTAGE FILES
def read_voltages(path):
    """Instance, x, y (um) and voltage of every row of a voltage file."""
    need(path, "voltage file")
    with open(path, newline="") as csv_file:
        reader = csv.reader(csv_file)
        header = [name.strip().lower().replace("instance name", "instance") for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            sys.exit(f"grid_pictures: {path} has no column {', '.join(missing)} (header {', '.join(header)})")
        columns = [header.index(name) for name in COLUMNS]
        rows = []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                name, x, y, volts = (row[c] for c in columns)
                rows.append((name.replace("\\", ""), float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                sys.exit(f"grid_pictures: {path}:{number}: unreadable row {','.join(row)}")
    if not rows:
        sys.exit(f"grid_pictures: {path} has no rows")
    return rows


def drop_of(net, volts):
    return abs(volts - NOMINAL[net]) / SUPPLY * 100


# PICTURES
def grid_pictures(args, units, die, shapes, macros):
    size = round(2.4 * units)
    for group in GRID_GROUPS:
        layout, top, frame = canvas("grid", units, die, macros)
        ink = layout.layer(300, 0)
        styles, entries = [], []
        for metal in group:
            for net, colours in NET_COLOURS.items():
                boxes = shapes.get((net, metal), [])
                if not boxes:
                    sys.exit(f"grid_pictures: no {net} shape on {metal} in {args.def_path}")
                layer = layout.layer(len(styles) + 1, 0)
                for box in boxes:
                    top.shapes(layer).insert(box)
                upper = metal == group[-1]
                styles.append((layer, colours[upper], colours[upper], SOLID, 2 if upper else 0))
                entries.append((f"{net} {metal}: {len(boxes)} shapes", layer))

        name = "-".join(sorted(group))
        title = f"Supply grid {name}, special nets of {os.path.basename(args.def_path)}: VDD red, VSS blue"
        if len(group) > 1:
            title += f"; {group[0]} light, under {group[1]} dark"
        text(top, ink, title, die.left, die.top + 2 * size, size)
        legend(top, ink, entries, die.left, die.bottom - 2 * size, size)
        area = db.Box(die.left - size, die.bottom - 4 * size, die.right + size, die.top + 4 * size)
        save_picture(os.path.join(args.out, f"grid_{name.lower().replace('-', '_')}.png"), layout,
                     frame[:1] + styles + frame[1:] + [(ink, INK, INK, SOLID, 0)], die, area, args.width)


def drop_picture(args, net, rows, units, die, macros):
    layout, top, frame = canvas("drop", units, die, macros)
    bands = [layout.layer(n + 1, 0) for n in range(BANDS + 1)]
    half = round(TERMINAL / 2 * units)
    for _, x, y, volts in rows:
        drop = drop_of(net, volts)
        band = BANDS if drop > LIMIT else min(int(drop / LIMIT * BANDS), BANDS - 1)
        centre = db.Point(round(x * units), round(y * units))
        top.shapes(bands[band]).insert(db.Box(centre, centre).enlarged(half, half))

    # Worst place on a white halo
    ink, halo = layout.layer(300, 0), layout.layer(301, 0)
    size = round(2.4 * units)
    name, x, y, volts = max(rows, key=lambda row: drop_of(net, row[3]))
    drop = drop_of(net, volts)
    centre = db.Point(round(x * units), round(y * units))
    arm = round(3 * units)
    for layer, width in ((halo, round(1.0 * units)), (ink, round(0.45 * units))):
        for dx, dy in ((arm, arm), (arm, -arm)):
            top.shapes(layer).insert(db.Path([centre - db.Vector(dx, dy), centre + db.Vector(dx, dy)], width))
    value = f"{drop:.2f} %"
    length = round(len(value) * ADVANCE * size)
    left = centre.x + arm + size // 2 if centre.x < die.center().x else centre.x - arm - size // 2 - length
    top.shapes(halo).insert(db.Box(left, centre.y, left + length, centre.y).enlarged(size // 4, size))
    text(top, ink, value, left, centre.y, size)

    # Title and colour bar
    title = f"{net} drop, % of {SUPPLY:.2f} V, run {os.path.relpath(args.ir)}"
    text(top, ink, title, die.left, die.top + 3 * size, size)
    text(top, ink, f"worst {drop:.2f} % ({volts:.4f} V) at ({x:.2f}, {y:.2f}) um, {name}",
         die.left, die.top + round(1.4 * size), size)
    step = round(8 * units)
    left, bar_top = die.left + size, die.bottom - size
    for n, layer in enumerate(bands):
        patch = left + (n if n < BANDS else n + 1) * step
        top.shapes(layer).insert(db.Box(patch, bar_top - size, patch + step, bar_top))
    for n in range(0, BANDS + 1, 2):
        label = f"{n * LIMIT / BANDS:.1f}"
        text(top, ink, label, left + n * step, bar_top - 2 * size, size, db.Text.HAlignCenter)
    over = left + round((BANDS + 1.5) * step)
    text(top, ink, f"> {LIMIT}", over, bar_top - 2 * size, size, db.Text.HAlignCenter)
    text(top, ink, f"% of {SUPPLY:.2f} V, fixed scale, 0 to {LIMIT} % (the limit); {len(rows)} terminals",
         left + (BANDS + 3) * step, bar_top - size // 2, size)

    # Bands are drawn in rising order, so that a square over the limit is never hidden under a lower one.
    picture = [(layer, colour, colour, SOLID, 0) for layer, colour in zip(bands, BAND_COLOURS + [OVER_LIMIT])]
    styles = picture + frame + [(halo, WHITE, WHITE, SOLID, 0), (ink, INK, INK, SOLID, 0)]
    area = db.Box(die.left - size, die.bottom - 4 * size, die.right + size, die.top + 4 * size)
    save_picture(os.path.join(args.out, f"drop_{net.lower()}.png"), layout, styles, die, area, args.width)
    print(f"{net} worst drop {drop:.3f} % at ({x:.3f}, {y:.3f}) um, {name}; {len(rows)} rows")


def window_picture(args, centre, reason, units, die, shapes):
    with open(args.layer_map) as layer_map:
        pairs = re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", layer_map.read())
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    missing = [name for name in METALS + CUTS if name not in numbers]
    if missing:
        sys.exit(f"grid_pictures: {args.layer_map} maps no {' '.join(missing)}")

    # Routing and cut layers only
    options = db.LoadLayoutOptions()
    wanted = db.LayerMap()
    for index, name in enumerate(METALS + CUTS):
        wanted.map(db.LayerInfo(*numbers[name]), index)
    options.set_layer_map(wanted, False)
    source = db.Layout()
    source.read(args.gds, options)
    gds_top = source.top_cell()

    # The GDS has finer database units than the DEF (four times here); supply shapes are scaled up.
    scale = round(1.0 / source.dbu / units)

    # A centre near the die edge moves the window inwards, not off the die.
    window = db.DBox(-args.window[0] / 2, -args.window[1] / 2, args.window[0] / 2, args.window[1] / 2)
    inside = die.to_dtype(1.0 / units).enlarged(-args.window[0] / 2, -args.window[1] / 2)
    x = min(max(centre[0], inside.left), inside.right)
    y = min(max(centre[1], inside.bottom), inside.top)
    window = window.moved(x, y)
    clip = window.to_itype(source.dbu)
    near = window.enlarged(1, 1).to_itype(1.0 / units)

    # Supply shapes near the window
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("window")
    supply = {}
    for net in SUPPLY_COLOURS:
        for metal in METALS:
            region = db.Region()
            for box in shapes.get((net, metal), []):
                if box.touches(near):
                    region.insert(box.transformed(db.ICplxTrans(scale)))
            supply[net, metal] = region & db.Region(clip)

    # Supply and signal parts of each layer
    styles, signal_styles, cut_styles = [], [], []
    for index, name in enumerate(METALS + CUTS):
        shapes_in = gds_top.begin_shapes_rec_touching(source.find_layer(*numbers[name]), clip)
        found = db.Region(shapes_in) & db.Region(clip)
        signal = found.dup()
        for net, colour in SUPPLY_COLOURS.items():
            if name in METALS:
                part = found & supply[net, name]
            else:
                level = int(name[1:])
                part = found.interacting(supply[net, f"M{level}"] & supply[net, f"M{level + 1}"])
            signal -= part
            layer = layout.layer(100 + index, 1 if net == "VDD" else 2)
            top.shapes(layer).insert(part)
            styles.append((layer, colour, colour, HATCHED if name in METALS else SOLID, 1))
        layer = layout.layer(100 + index, 0)
        top.shapes(layer).insert(signal)
        colour = SIGNAL_COLOURS[index] if name in METALS else INK
        (signal_styles if name in METALS else cut_styles).append((layer, colour, colour, SOLID, 1))
    if top.bbox().empty():
        sys.exit(f"grid_pictures: no shape of M1 to M9 in the window {window} of {args.gds}")

    # Cross, title and legend
    ink = layout.layer(300, 0)
    size = round(0.2 / layout.dbu)
    middle = db.DPoint(*centre).to_itype(layout.dbu)
    for dx, dy in ((size, size), (size, -size)):
        top.shapes(ink).insert(db.Path([middle - db.Vector(dx, dy), middle + db.Vector(dx, dy)], size // 5))
    area = clip.enlarged(size, 4 * size)
    title = (f"{os.path.basename(args.gds)}, {args.window[0]:g} x {args.window[1]:g} um, cross at "
             f"({centre[0]:.2f}, {centre[1]:.2f}) um: signal wires by layer, supply grid hatched")
    text(top, ink, title, clip.left, clip.top + 3 * size, size)
    text(top, ink, f"cross: {reason}", clip.left, clip.top + round(1.4 * size), size)
    entries = [(metal, style[0]) for metal, style in zip(METALS, signal_styles)]
    entries += [("via", cut_styles[0][0]), ("VDD", styles[0][0]), ("VSS", styles[1][0])]
    legend(top, ink, entries, clip.left, clip.bottom - 2 * size, size)
    styles += signal_styles + cut_styles + [(ink, INK, INK, SOLID, 0)]
    save_picture(os.path.join(args.out, "window.png"), layout, styles, clip, area, args.width)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the supply grid, the drop maps of both rails "
                                     "and a window of the routed layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file (GDS layers)")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for the macro outlines")
    parser.add_argument("--out", required=True, help="folder for the PNG files")
    parser.add_argument("--centre", nargs=2, type=float, metavar=("X", "Y"),
                        help="window centre in um (default: the worst VSS place)")
    parser.add_argument("--window", nargs=2, type=float, default=[20.0, 10.0], metavar=("W", "H"))
    parser.add_argument("--width", type=int, default=1600, help="pixels across the die or the window")
    args = parser.parse_args()
    for path, what in ((args.def_path, "DEF"), (args.gds, "GDS"), (args.layer_map, "layer map"),
                       (args.ir, "voltage folder")):
        need(path, what)
    voltages = {net: read_voltages(os.path.join(args.ir, f"{net}.voltage.csv")) for net in NOMINAL}
    os.makedirs(args.out, exist_ok=True)

    units, die, shapes, macros = read_def(args.def_path)
    if args.centre and not die.to_dtype(1.0 / units).contains(db.DPoint(*args.centre)):
        sys.exit(f"grid_pictures: window centre ({args.centre[0]}, {args.centre[1]}) um is off the die")
    boxes = macro_boxes(macros, args.lef, units) if args.lef else []
    grid_pictures(args, units, die, shapes, boxes)
    for net, rows in voltages.items():
        drop_picture(args, net, rows, units, die, boxes)
    if args.centre:
        centre, reason = args.centre, "the point given"
    else:
        name, x, y, volts = max(voltages["VSS"], key=lambda row: drop_of("VSS", row[3]))
        centre, reason = (x, y), f"the worst VSS drop, {drop_of('VSS', volts):.2f} % at {name}"
    window_picture(args, centre, reason, units, die, shapes)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draws a placed DEF with the standard cells coloured by unit and the macros named."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_cells import UNITS, unit_of  # noqa: E402

# Unit colours, then cells of no unit and the macros
COLOURS = {
    "u_ingress": 0x4E79A7,
    "u_interp": 0xF28E2B,
    "u_covar": 0x59A14F,
    "u_jacobi": 0xE15759,
    "u_seq": 0xB07AA1,
    "u_egress": 0xEDC948,
    "top": 0xB4B4B4,
}
MACRO_FILL = 0xF4F4F4
INK = 0x000000

# DEF syntax
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
DIE_AREA = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TURNED = {"E", "W", "FE", "FW"}

# The view draws text in a stroked sans font, scaled with the layout and turned with it. A
# character is taken as 0.85 of the text size wide, which is a little more than the font needs.
FONT = 2
ADVANCE = 0.85
LINE_PITCH = 1.5
LARGEST_LABEL = 2.5  # microns


def read_lefs(paths):
    """Size and class of every LEF macro, in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Die box, database units and placed components of a DEF."""
    if not os.path.isfile(path):
        sys.exit(f"no DEF at {path}")
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in DIE_AREA.search(text).groups()]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"no complete COMPONENTS section in {path}")
    statements = [s for s in section.group(2).split(";") if s.strip()]
    placed = []
    for statement in statements:
        match = COMPONENT.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if len(statements) != int(section.group(1)):
        sys.exit(f"{path}: {len(statements)} components read, the section declares {section.group(1)}")
    if len(placed) != len(statements):
        sys.exit(f"{path}: {len(statements) - len(placed)} components are not placed")
    return units, db.Box(*die), placed


def text(string, x, y, size, turned=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if turned else db.Trans.R0, x, y))
    label.size = size
    label.font = FONT
    label.halign = db.Text.HAlignCenter if turned else db.Text.HAlignLeft
    label.valign = db.Text.VAlignCenter
    return label


def name_lines(name, count):
    """The hierarchical name cut after its dots into count lines of even length."""
    parts = re.split(r"(?<=\.)", name)
    if count >= len(parts):
        return parts
    best = None
    cuts = [[]]
    for _ in range(count - 1):
        cuts = [c + [i] for c in cuts for i in range((c[-1] if c else 0) + 1, len(parts))]
    for cut in cuts:
        edges = [0] + cut + [len(parts)]
        lines = ["".join(parts[a:b]) for a, b in zip(edges, edges[1:])]
        if best is None or max(map(len, lines)) < max(map(len, best)):
            best = lines
    return best


def label_fit(name, box, largest):
    """Text size and lines for a name written upwards in a macro: the largest size up to
    largest, in the fewest lines that reach it."""
    best = (0, [name])
    for count in range(1, 5):
        lines = name_lines(name, count)
        along = 0.9 * box.height() / (ADVANCE * max(map(len, lines)))
        across = 0.95 * box.width() / (LINE_PITCH * len(lines))
        size = int(min(along, across, largest))
        if size > best[0]:
            best = (size, lines)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, die, placed = read_def(args.def_path)
    dbu = 1.0 / units

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(number, 0) for number, unit in enumerate(UNITS + ["top"], 1)}
    macro_layer = layout.layer(20, 0)
    ink_layer = layout.layer(21, 0)

    # CELLS AND MACROS
    # Fill and decap cells (class CORE SPACER) are left out, so that the gaps show how densely
    # each unit is placed.
    counts = {unit: 0 for unit in UNITS + ["top"]}
    macros = []
    unknown = set()
    for name, master, x, y, orient in placed:
        if master not in masters or not masters[master]["size"]:
            unknown.add(master)
            continue
        width, height = (round(v * units) for v in masters[master]["size"])
        if orient in TURNED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        cell_class = masters[master]["class"]
        if cell_class.startswith("BLOCK"):
            macros.append((name, box))
        elif cell_class != "CORE SPACER":
            unit = unit_of(name)
            counts[unit] += 1
            top.shapes(layers[unit]).insert(box)
    if unknown:
        sys.exit(f"masters missing from the LEFs: {' '.join(sorted(unknown))}")
    empty = [unit for unit in UNITS if counts[unit] == 0]
    if empty:
        sys.exit(f"no cells of {' '.join(empty)} in {args.def_path}, whose instance names must carry the unit")

    # MACRO NAMES
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        size, lines = label_fit(name, box, LARGEST_LABEL * units)
        for row, line in enumerate(lines):
            x = box.center().x - round(((len(lines) - 1) / 2 - row) * LINE_PITCH * size)
            top.shapes(ink_layer).insert(text(line, x, box.center().y, size, turned=True))

    # DIE OUTLINE
    frame = round(0.4 * units)
    top.shapes(ink_layer).insert(db.Region(die.enlarged(frame, frame)) - db.Region(die))

    # LEGEND
    # Entries run left to right under the die and wrap at its width.
    legend_size = round(2.8 * units)
    entries = [(unit[2:], unit) for unit in UNITS]
    entries += [("other (taps, clock tree, buffers)", "top"), ("SRAM macro", None)]
    row_pitch = 2 * legend_size
    x, y = die.left, die.bottom - round(4 * units) - legend_size
    for string, unit in entries:
        entry_width = 2 * legend_size + round(len(string) * ADVANCE * legend_size)
        if x + entry_width > die.right:
            x, y = die.left, y - row_pitch
        patch = db.Box(x, y - legend_size // 2, x + round(1.5 * legend_size), y + legend_size // 2)
        top.shapes(layers[unit] if unit else macro_layer).insert(patch)
        top.shapes(ink_layer).insert(text(string, x + 2 * legend_size, y, legend_size))
        x += entry_width + legend_size
    legend_bottom = y - legend_size

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    styles = [(layers[unit], COLOURS[unit], COLOURS[unit], 0) for unit in UNITS + ["top"]]
    styles += [(macro_layer, MACRO_FILL, INK, 2), (ink_layer, INK, INK, 0)]
    for layer, fill, edge, line_width in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    margin = round(3 * units)
    area = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area.to_dtype(dbu), False)

    for unit in UNITS + ["top"]:
        print(f"{unit:<10} {counts[unit]:>8} cells  #{COLOURS[unit]:06x}")
    print(f"macros     {len(macros):>8}")
    print(f"picture    {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The release's floorplan and scan check, held to the derivative's outline and bands."""
import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan as release  # noqa: E402

ROW_HEIGHT = 0.270
MARGIN = 0.540
BAND = re.compile(r"^aoa band: (\w+) +(-?[\d.]+) to +(-?[\d.]+) um, cells")
REGION = re.compile(r"^aoa region: (\w+) +(-?[\d.]+) to +(-?[\d.]+) um")


def outline(floorplan_def, lefs):
    """Die of the whole-row outline, twice as wide as tall, whose core brings the synthesized
    cells and the macros nearest the target utilization."""
    sizes = release.lef_sizes(lefs)
    floorplan = release.read_def(floorplan_def)
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"] not in sizes:
            sys.exit(f"check: no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        area += width * height
    target = release.UTILIZATION / 100.0

    def error(rows):
        height = rows * ROW_HEIGHT
        return abs(area / ((2 * height - 2 * MARGIN) * (height - 2 * MARGIN)) - target)

    rows = min(range(300, 700), key=error)
    height = round(rows * ROW_HEIGHT, 3)
    return (0.0, 0.0, round(2 * height, 3), height)


def bands(log_path):
    """Unit bands and the east port strip, as the floorplan derived them."""
    found, regions = {}, {}
    try:
        text = open(log_path).read()
    except OSError as failure:
        sys.exit(f"check: cannot read the floorplan log {log_path}: {failure}")
    for line in text.splitlines():
        match = BAND.match(line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = REGION.match(line)
        if match:
            regions[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name in ("ingress", "interp", "covar", "jacobi", "seq", "egress") if name not in found]
    if missing or "east_ports" not in regions:
        sys.exit(f"check: the floorplan log {log_path} gives no band for {missing or ['east_ports']}")
    back_end = (found["jacobi"][0], found["seq"][1])
    return {"ingress": found["ingress"], "interp": found["interp"], "covar": found["covar"],
            "jacobi": back_end, "seq": back_end, "egress": found["egress"], "east edge": regions["east_ports"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bands-log", required=True, help="log of the macro placement step")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen outline; by default the one the synthesized area gives")
    arguments, rest = parser.parse_known_args()
    floorplan_def = rest[rest.index("--floorplan-def") + 1]
    lefs = []
    for word in rest[rest.index("--lef") + 1:]:
        if word.startswith("--"):
            break
        lefs.append(word)

    release.DIE = (0.0, 0.0, *arguments.die) if arguments.die else outline(floorplan_def, lefs)
    release.UNIT_BANDS = bands(arguments.bands_log)
    print(f"derivative outline {release.DIE[2]:.3f} x {release.DIE[3]:.3f} um; bands "
          + ", ".join(f"{name} {low:.2f} to {high:.2f}" for name, (low, high) in release.UNIT_BANDS.items()))
    sys.argv = [sys.argv[0]] + rest
    return release.main()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes and checks the manifest of the hand-off folder, and checks that its SDC stand alone and
that its abstract, models and netlist have the same ports."""
import argparse
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "MANIFEST"
ROW = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")

# SDC THAT STANDS ALONE
# Names in the written constraints stand in braces, where Tcl substitutes nothing, so variables
# and commands are looked for outside them. Paths and file names are looked for everywhere.
BRACED = re.compile(r"\{[^{}]*\}")
COMMANDS = {"source", "exec", "open", "cd", "file", "glob", "load", "package", "read_sdc", "read_verilog",
            "read_liberty", "read_lef", "read_def", "read_db", "read_spef", "include"}
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"\[])(?:~|\.\.?)?/[\w.-]")
FILE_NAME = re.compile(r"\.(?:sdc|tcl|lib|gz|db|spef|def|lef|odb|gds|v|sv|json|toml)(?=[\s}\"\];]|$)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git"] + list(args), capture_output=True, text=True, check=True).stdout


def write_manifest(folder, names, block):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["# Rainfall-AOA hand-off of block %s" % block, "# commit %s" % commit]
    if changed:
        lines.append("# tree dirty: %d paths differ from the commit" % len(changed))
        lines.extend("#   %s" % line for line in changed)
    else:
        lines.append("# tree clean")
    lines.append("# sha256 bytes file")
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit("FAIL: %s is missing or empty" % path)
        lines.append("%s %d %s" % (sha256(path), os.path.getsize(path), name))
    with open(os.path.join(folder, MANIFEST), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("manifest: %d files, commit %s%s" % (len(names), commit[:12], ", tree dirty" if changed else ""))
    return 0


def check_manifest(folder, names, files):
    """The folder's manifest against the files in files (the folder itself unless told)."""
    files = files or folder
    failures = []
    rows = {}
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        print("FAIL: no %s in %s" % (MANIFEST, folder))
        return 1
    commit = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("# commit "):
            commit = line.split()[2]
        if not line or line.startswith("#"):
            continue
        row = ROW.match(line)
        if not row:
            failures.append("%s line %d is not 'sha256 bytes file'" % (MANIFEST, number))
            continue
        rows[row.group(3)] = (row.group(1), int(row.group(2)))
    if commit is None:
        failures.append("the manifest names no commit")
    for name in names:
        if name not in rows:
            failures.append("%s is not in the manifest" % name)
    for name in sorted(set(os.listdir(files)) - set(rows) - {MANIFEST}):
        failures.append("%s is in the folder but not in the manifest" % name)
    for name, (digest, size) in sorted(rows.items()):
        target = os.path.join(files, name)
        if not os.path.isfile(target):
            failures.append("%s is listed but missing" % name)
            continue
        if os.path.getsize(target) != size:
            failures.append("%s has %d bytes, the manifest %d" % (name, os.path.getsize(target), size))
        if sha256(target) != digest:
            failures.append("%s has another SHA-256 than the manifest" % name)
    for failure in failures:
        print("FAIL: %s" % failure)
    print("manifest of %s: %d files, commit %s: %s" % (
        files, len(rows), (commit or "none")[:12], "FAIL, %d problems" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


def check_sdc(paths):
    failures = []
    for path in paths:
        counts = {"create_clock": 0, "set_input_delay": 0, "set_output_delay": 0}
        name = os.path.basename(path)
        for number, line in enumerate(open(path), 1):
            where = "%s line %d" % (name, number)
            if ABSOLUTE_PATH.search(line):
                failures.append("%s names a path: %s" % (where, line.strip()[:100]))
            if FILE_NAME.search(line):
                failures.append("%s names a file: %s" % (where, line.strip()[:100]))
            if line.lstrip().startswith("#"):
                continue
            bare = line
            while BRACED.search(bare):
                bare = BRACED.sub("", bare)
            words = bare.replace("[", " ").split()
            if not words:
                continue
            if words[0] in counts:
                counts[words[0]] += 1
            if COMMANDS & set(words):
                failures.append("%s runs %s" % (where, ", ".join(sorted(COMMANDS & set(words)))))
            if "$" in bare or "env(" in bare:
                failures.append("%s substitutes a variable: %s" % (where, line.strip()[:100]))
        for command, count in counts.items():
            if not count:
                failures.append("%s has no %s" % (name, command))
        print("%s: %d clocks, %d input and %d output delays" % (
            name, counts["create_clock"], counts["set_input_delay"], counts["set_output_delay"]))
    for failure in failures[:20]:
        print("FAIL: %s" % failure)
    print("constraints stand alone: %s" % ("FAIL, %d problems" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


# PORT LISTS
# Signal ports as {name: direction}, one entry a bit, from each kind of file.
def lef_ports(path, block):
    ports = {}
    inside = False
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == block
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            if use not in ("POWER", "GROUND"):
                ports[pin] = direction
            pin = None
        elif words[0] == "END" and words[1:2] == [block]:
            break
    return ports


LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def lib_ports(path, block):
    """Bits of the cell's pins and buses; a bus takes its width from its bus_type."""
    types = {}
    ports = {}
    stack = []
    current = {}
    for line in open(path):
        group = LIB_GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
            current = {}
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = LIB_ATTRIBUTE.match(line)
        if attribute and stack:
            kind, name = stack[-1]
            key, value = attribute.groups()
            if kind == "type" and key in ("bit_from", "bit_to"):
                types.setdefault(name, {})[key] = int(value)
            in_cell = len(stack) >= 3 and stack[1] == ("cell", block)
            if in_cell and len(stack) == 3 and key in ("bus_type", "direction"):
                current[key] = value
                if kind == "pin" and key == "direction":
                    ports[name] = value
                if kind == "bus" and "direction" in current and "bus_type" in current:
                    bounds = types.get(current["bus_type"])
                    if not bounds or len(bounds) != 2:
                        sys.exit("FAIL: bus %s of %s has an unknown type %s" % (name, path, current["bus_type"]))
                    low, high = sorted((bounds["bit_from"], bounds["bit_to"]))
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = current["direction"]
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return ports


def netlist_ports(path, block):
    ports = {}
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(r"\s*module\s+%s\b" % re.escape(block), line) is not None
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
        elif re.match(r"\s*endmodule\b", line):
            break
    return ports


def check_ports(block, lef, libs, netlist):
    lists = [("netlist", netlist_ports(netlist, block)), ("abstract", lef_ports(lef, block))]
    lists += [(os.path.basename(lib), lib_ports(lib, block)) for lib in libs]
    failures = []
    reference_name, reference = lists[0]
    if not reference:
        failures.append("the netlist has no module %s or no ports" % block)
    for name, ports in lists[1:]:
        if not ports:
            failures.append("%s has no ports of %s" % (name, block))
            continue
        for port in sorted(set(reference) - set(ports)):
            failures.append("%s lacks %s" % (name, port))
        for port in sorted(set(ports) - set(reference)):
            failures.append("%s has %s, which the netlist lacks" % (name, port))
        for port in sorted(set(ports) & set(reference)):
            if ports[port] != reference[port]:
                failures.append("%s gives %s as %s, the netlist as %s" % (name, port, ports[port], reference[port]))
        print("%s: %d port bits" % (name, len(ports)))
    for failure in failures[:20]:
        print("FAIL: %s" % failure)
    print("port lists of %s: %d bits in the netlist: %s" % (
        block, len(reference), "FAIL, %d problems" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", default="aoa", help="the hand-off's top")
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write FOLDER/MANIFEST of the named files")
    manifest.add_argument("folder")
    manifest.add_argument("names", nargs="+")
    check = commands.add_parser("check-manifest", help="recompute every listed file's SHA-256 and size")
    check.add_argument("folder")
    check.add_argument("names", nargs="+", help="files that must be listed")
    check.add_argument("--files", help="folder that holds the files, if not the manifest's")
    sdc = commands.add_parser("check-sdc", help="no file, path, variable or sourced script in the SDC")
    sdc.add_argument("paths", nargs="+")
    ports = commands.add_parser("check-ports", help="same signal ports in the netlist, the abstract and the models")
    ports.add_argument("--lef", required=True)
    ports.add_argument("--netlist", required=True)
    ports.add_argument("libs", nargs="+")
    args = parser.parse_args()

    if args.command == "manifest":
        return write_manifest(args.folder, args.names, args.block)
    if args.command == "check-manifest":
        return check_manifest(args.folder, args.names, args.files)
    if args.command == "check-ports":
        return check_ports(args.block, args.lef, args.libs, args.netlist)
    return check_sdc(args.paths)


if __name__ == "__main__":
    sys.exit(main())

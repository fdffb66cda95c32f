#!/usr/bin/env python3
"""Writes and checks the manifest of the hand-off folder, and checks that its SDC stand alone."""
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


def write_manifest(folder, names):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["# Rainfall-AOA hand-off of block aoa", "# commit %s" % commit]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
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
    args = parser.parse_args()

    if args.command == "manifest":
        return write_manifest(args.folder, args.names)
    if args.command == "check-manifest":
        return check_manifest(args.folder, args.names, args.files)
    return check_sdc(args.paths)


if __name__ == "__main__":
    sys.exit(main())

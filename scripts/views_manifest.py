#!/usr/bin/env python3
"""Manifest of the hand-off views of both levels: each file, what it is, its size and digest, and the commit."""
import argparse
import hashlib
import os
import subprocess
import sys

# Each level's views, by file name, with what the integrator takes each for
KINDS = [
    ("{level}.gds", "layout, GDS"),
    ("{level}.lef", "abstract, LEF (supply pins on their top layer)"),
    ("{level}_slow.lib", "timing view at SS, 0.63 V"),
    ("{level}_typical.lib", "timing view at TT, 0.70 V"),
    ("{level}_fast.lib", "timing view at FF, 0.77 V"),
    ("{level}.v", "netlist of the final layout"),
    ("{level}.spef", "parasitics of the final layout; ASAP7 has one set of extraction rules, so this file "
                     "serves every corner"),
    ("{level}_func.sdc", "constraints, functional mode"),
    ("{level}_shift.sdc", "constraints, scan shift mode"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit("views_manifest: no git commit: %s" % commit.stderr.strip())
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    state = "working tree with uncommitted changes" if dirty.stdout.strip() else "clean working tree"

    lines = ["# Hand-off views, written by scripts/views_manifest.py",
             "commit %s, %s" % (commit.stdout.strip(), state), ""]
    missing = []
    for level, folder in args.level:
        lines.append("%s, %s:" % (level, folder))
        for pattern, kind in KINDS:
            path = os.path.join(folder, pattern.format(level=level))
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            lines.append("  %-28s %12d  sha256 %s  %s" % (os.path.basename(path), os.path.getsize(path),
                                                          digest(path), kind))
        lines.append("")
    if missing:
        sys.exit("views_manifest: missing or empty: %s" % ", ".join(missing))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("views manifest: %s, commit %s, %s" % (args.out, commit.stdout.strip()[:7], state))


if __name__ == "__main__":
    main()

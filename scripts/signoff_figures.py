#!/usr/bin/env python3
"""Writes the figures of each level's last whole sign-off run as runs/signoff.csv."""
import csv
import json
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_figures.py OUT.csv REPORT.json...")
    rows = []
    for path in sys.argv[2:]:
        if not os.path.isfile(path):
            sys.exit("missing report %s" % path)
        report = json.load(open(path))
        if report.get("not_run"):
            sys.exit("%s is not a whole run: %s not run" % (path, ", ".join(report["not_run"])))
        figures = report.get("figures") or {}
        if not figures:
            sys.exit("%s holds no figures" % path)
        for name in sorted(figures):
            rows.append((report["name"], name, figures[name]))
    with open(sys.argv[1], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print("%d figures of %d runs" % (len(rows), len(sys.argv) - 2))


if __name__ == "__main__":
    main()

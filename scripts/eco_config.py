"""Write the sign-off configuration of an ECO release from a level's 1.0 configuration.

The 1.0 file stays as it is. Its copy names the ECO's patched design, databases and views, and adds the
[frozen] table, the goals and the committed views that the ECO is held to. The gates that the top's ECO
sweeps are read from the stage's report, so that the exceptions follow the database.

Release 1.2 changes the top alone, in metal on its 1.1 layout, so its configuration keeps the slice of 1.1.
Release 1.3 lays the top out anew from its patched RTL, on the 1.1 slice layout with views of 1.3's own.

Usage: eco_config.py LEVEL [--swept REPORT] --out signoff/LEVEL_r1_1.toml
       eco_config.py risnjak_agg --release r1_2 --out signoff/risnjak_agg_r1_2.toml
       eco_config.py LEVEL --release r1_3 --out signoff/LEVEL_r1_3.toml
"""
import argparse
import json
import os

ECO = "r1_1"
SOURCES = "build/eco/%s" % ECO

# The paths that move, per level
MOVES = {
    "agg_slice": [
        ('design = "designs/agg_slice.json"', 'design = "%s/designs/agg_slice.json"' % SOURCES),
        ('def = "build/agg_slice/6_final.def"', 'def = "build/agg_slice_%s/final.def"' % ECO),
        ('gds = "build/agg_slice/6_final.gds"', 'gds = "build/agg_slice_%s/final.gds"' % ECO),
    ],
    "risnjak_agg": [
        ('design = "design.json"', 'design = "%s/design.json"' % SOURCES),
        ('synth = "build/synth/risnjak_agg/synth.v"', 'synth = "build/synth/risnjak_agg_%s/synth.v"' % ECO),
        ('def = "build/risnjak_agg/final.def"', 'def = "build/risnjak_agg_%s/final.def"' % ECO),
        ('gds = "build/risnjak_agg/final.gds"', 'gds = "build/risnjak_agg_%s/final.gds"' % ECO),
        ('build/agg_slice/views/', 'build/agg_slice_%s/views/' % ECO),
        ('name = "agg_slice"\n', 'name = "agg_slice"\nreport = "build/signoff/agg_slice_%s/report.json"\n' % ECO),
    ],
}

# What the ECO may change, and its own targets: the plan's estimates with the margins given there
FROZEN = {
    "agg_slice": {
        "start": "build/agg_slice/6_final.def",
        "reason": ("spare_* are the spare groups that release 1.1 adds into free sites: their scan flip-flops "
                   "are clock sinks that the tree does not drive, since their clock pins are tied low"),
        "goals": [("cells_added", 0, 600), ("cells_removed", 0, 0), ("cells_moved", 0, 0),
                  ("nets_rerouted", 0, 800)],
    },
    "risnjak_agg": {
        "start": "build/risnjak_agg/final.def",
        "reason": ("spare_* are the spare groups that release 1.1 adds into free sites, whose scan flip-flops "
                   "are clock sinks that the tree does not drive, since their clock pins are tied low. "
                   "The other names are the gates of the 1.0 read-data cones of bits 15:0 that the copied "
                   "cones replace, listed from the ECO's report of swept gates"),
        "goals": [("cells_added", 0, 1700), ("cells_removed", 0, 200), ("cells_moved", 0, 0),
                  ("nets_rerouted", 0, 3000)],
    },
}

VIEWS = {
    "agg_slice": ["agg_slice.lef", "agg_slice_slow.lib", "agg_slice_typical.lib", "agg_slice_fast.lib"],
    "risnjak_agg": ["risnjak_agg.lef", "risnjak_agg_slow.lib", "risnjak_agg_typical.lib", "risnjak_agg_fast.lib"],
}


# Release 1.2: the top on its 1.1 layout, with the slice of 1.1
R12 = "r1_2"
R12_MOVES = [
    ('design = "design.json"', 'design = "build/eco/%s/design.json"' % R12),
    ('synth = "build/synth/risnjak_agg/synth.v"', 'synth = "build/synth/risnjak_agg_%s/synth.v"' % R12),
    ('def = "build/risnjak_agg/final.def"', 'def = "build/risnjak_agg_%s/final.def"' % R12),
    ('gds = "build/risnjak_agg/final.gds"', 'gds = "build/risnjak_agg_%s/final.gds"' % R12),
    ('build/agg_slice/views/', 'build/agg_slice_%s/views/' % ECO),
    ('# Hardened slice, one layout placed eight times\n',
     '# Hardened slice, one layout placed eight times: release 1.1\'s, which 1.2 does not change\n'),
    ('name = "agg_slice"\n', 'name = "agg_slice"\nreport = "build/signoff/agg_slice_%s/report.json"\n' % ECO),
]

# The masks that the change keeps: the plan names those it remakes and why
R12_KEPT_LAYERS = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
R12_FROZEN_REASON = ("release 1.2 is a metal-only change of the top: every cell of 1.1 stays, and only the wiring "
                     "of M1 to M6 and V1 to V5 may change")
R12_GOALS = [("cells_added", 0, 0), ("cells_removed", 0, 0), ("cells_resized", 0, 0), ("cells_moved", 0, 0),
             ("nets_rerouted", 0, 7)]

# The clock-gate check binds a checker to the kit's clock-gate cell, which the bench proper may not do, so it
# runs as a second bench, which counts in coverage and mutants. A failing second bench makes those checks end
# in error, which is no catch for a fault, so the fault is held to our own run of that bench.
R12_GATE_BENCH = ["build/eco/%s/tb/gate_check_pkg.sv", "build/eco/%s/tb/gate_check.sv",
                  "build/eco/%s/tb/risnjak_agg_tb.sv"]
R12_FAULTS = [
    [("name", "clock_gate_force_open"), ("patch", "tests/faults/clock_gate_force_open.patch"),
     ("build", "make eco-sources-r1_2"), ("command", "make check-gate-bench"),
     ("says", "clock gate passed a rising edge while the engine was idle")],
]


def toml_list(names):
    return "[%s]" % ", ".join('"%s"' % name.replace("\\", "\\\\") for name in names)


def release_r1_2(args):
    base = "signoff/risnjak_agg.toml"
    with open(base) as handle:
        text = handle.read()
    for old, new in R12_MOVES:
        if old not in text:
            raise SystemExit("eco config: %s has no %r" % (base, old))
        text = text.replace(old, new)
    lines = [
        "# Generated by scripts/eco_config.py from %s for release 1.2; make eco-configs-r1_2 writes it again" % base,
        text.rstrip("\n"),
        "",
        "# Release 1.2 is a metal-only ECO on the 1.1 layout",
        "[frozen]",
        'start = "build/risnjak_agg_%s/final.def"' % ECO,
        'keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]',
        "layers = %s" % toml_list(R12_KEPT_LAYERS),
        'reason = "%s"' % R12_FROZEN_REASON,
    ]
    for figure, low, high in R12_GOALS:
        lines += ["", "[[goal]]", 'figure = "%s"' % figure, "min = %d" % low, "max = %d" % high]
    with open("design.json") as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    lines += ["", "# The bench with the clock-gate check, on every run of the bench", "[[extra_bench]]",
              'top = "risnjak_agg_tb"', "files = %s" % toml_list([path % R12 for path in R12_GATE_BENCH]),
              'defines = ["GATE_CHECK"]', "plusargs = %s" % toml_list(plusargs)]
    for fault in R12_FAULTS:
        lines += ["", "[[fault]]"] + ['%s = "%s"' % (key, value) for key, value in fault]
    for view in VIEWS["risnjak_agg"]:
        lines += ["", "[[rebuilt]]", 'committed = "abstracts/risnjak_agg_%s/%s"' % (R12, view),
                  'built = "build/risnjak_agg_%s/views/%s"' % (R12, view)]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("eco config: wrote %s" % args.out)


# Release 1.3: a new layout of the top from synthesis, so no [frozen] table; the slice keeps its 1.1 layout, held
# to the 1.1 targets against 1.0, with views that carry scan_en's arcs
R13 = "r1_3"
R13_MOVES = {
    "agg_slice": [
        ("# Generated by scripts/eco_config.py from signoff/agg_slice.toml for release 1.1; make eco-configs writes it again\n",
         ""),
        ('design = "build/eco/%s/designs/agg_slice.json"' % ECO, 'design = "build/eco/%s/designs/agg_slice.json"' % R13),
        ('def = "build/agg_slice_%s/final.def"' % ECO, 'def = "build/agg_slice_%s/final.def"' % R13),
        ('gds = "build/agg_slice_%s/final.gds"' % ECO, 'gds = "build/agg_slice_%s/final.gds"' % R13),
        ("# Release 1.1 is an ECO on the 1.0 database\n",
         "# The layout is release 1.1's, an ECO on the 1.0 database\n"),
        ("abstracts/agg_slice_%s/" % ECO, "abstracts/agg_slice_%s/" % R13),
        ("build/agg_slice_%s/views/" % ECO, "build/agg_slice_%s/views/" % R13),
    ],
    "risnjak_agg": [
        ('design = "design.json"', 'design = "build/eco/%s/design.json"' % R13),
        ('synth = "build/synth/risnjak_agg/synth.v"', 'synth = "build/synth/risnjak_agg_%s/synth.v"' % R13),
        ('def = "build/risnjak_agg/final.def"', 'def = "build/risnjak_agg_%s/final.def"' % R13),
        ('gds = "build/risnjak_agg/final.gds"', 'gds = "build/risnjak_agg_%s/final.gds"' % R13),
        ('build/agg_slice/views/', 'build/agg_slice_%s/views/' % R13),
        ('# Hardened slice, one layout placed eight times\n',
         '# Hardened slice, one layout placed eight times: release 1.1\'s, with the views of 1.3\n'),
        ('name = "agg_slice"\n', 'name = "agg_slice"\nreport = "build/signoff/agg_slice_%s/report.json"\n' % R13),
    ],
}
R13_FAULTS = [
    [("name", "clock_gate_force_open"), ("patch", "tests/faults/clock_gate_force_open.patch"),
     ("build", "make eco-sources-r1_3"), ("command", "make check-gate-bench-r1_3"),
     ("says", "clock gate passed a rising edge while the engine was idle")],
]


def release_r1_3(args):
    base = "signoff/agg_slice_%s.toml" % ECO if args.level == "agg_slice" else "signoff/risnjak_agg.toml"
    with open(base) as handle:
        text = handle.read()
    for old, new in R13_MOVES[args.level]:
        if old not in text:
            raise SystemExit("eco config: %s has no %r" % (base, old))
        text = text.replace(old, new)
    lines = ["# Generated by scripts/eco_config.py from %s for release 1.3; make configs-r1_3 writes it again" % base,
             text.rstrip("\n")]
    if args.level == "risnjak_agg":
        with open(os.path.join("build", "eco", R13, "design.json")) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
        lines += ["", "# The bench with the clock-gate check, on every run of the bench", "[[extra_bench]]",
                  'top = "risnjak_agg_tb"', "files = %s" % toml_list([path % R13 for path in R12_GATE_BENCH]),
                  'defines = ["GATE_CHECK"]', "plusargs = %s" % toml_list(plusargs)]
        for fault in R13_FAULTS:
            lines += ["", "[[fault]]"] + ['%s = "%s"' % (key, value) for key, value in fault]
        for view in VIEWS["risnjak_agg"]:
            lines += ["", "[[rebuilt]]", 'committed = "abstracts/risnjak_agg_%s/%s"' % (R13, view),
                      'built = "build/risnjak_agg_%s/views/%s"' % (R13, view)]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("eco config: wrote %s" % args.out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(MOVES))
    parser.add_argument("--swept", help="the ECO stage's report of swept gates")
    parser.add_argument("--release", choices=[ECO, R12, R13], default=ECO)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.release == R13:
        if args.swept:
            raise SystemExit("eco config: release 1.3 is a new layout, with no swept gates")
        release_r1_3(args)
        return
    if args.release == R12:
        if args.level != "risnjak_agg" or args.swept:
            raise SystemExit("eco config: release 1.2 changes the top alone, with no swept gates")
        release_r1_2(args)
        return

    base = "signoff/%s.toml" % args.level
    with open(base) as handle:
        text = handle.read()
    for old, new in MOVES[args.level]:
        if old not in text:
            raise SystemExit("eco config: %s has no %r" % (base, old))
        text = text.replace(old, new)

    except_names = ["spare_*"]
    if args.swept:
        with open(args.swept) as handle:
            swept = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not swept:
            raise SystemExit("eco config: %s lists no gate" % args.swept)
        except_names += swept

    frozen = FROZEN[args.level]
    lines = [
        "# Generated by scripts/eco_config.py from %s for release 1.1; make eco-configs writes it again" % base,
        text.rstrip("\n"),
        "",
        "# Release 1.1 is an ECO on the 1.0 database",
        "[frozen]",
        'start = "%s"' % frozen["start"],
        'keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]',
        "except = %s" % toml_list(except_names),
        'reason = "%s"' % frozen["reason"],
    ]
    for figure, low, high in frozen["goals"]:
        lines += ["", "[[goal]]", 'figure = "%s"' % figure, "min = %d" % low, "max = %d" % high]
    for view in VIEWS[args.level]:
        lines += ["", "[[rebuilt]]", 'committed = "abstracts/%s_%s/%s"' % (args.level, ECO, view),
                  'built = "build/%s_%s/views/%s"' % (args.level, ECO, view)]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("eco config: wrote %s" % args.out)


if __name__ == "__main__":
    main()

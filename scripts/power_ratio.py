#!/usr/bin/env python3
"""Standard-cell power of the routed slice or top under the virus and sustained workloads, and their ratio."""
import argparse
import os
import re
import shlex
import subprocess
import sys

from rtl_activity import (ActivityError, FLOP_SUFFIX, def_components, lef_pins, map_activity, read_vcd, saif_name,
                          write_saif)

BENCH_FILES = ["tb/risnjak_agg_tb.sv"]
PERIOD_NS = 0.709
SLICE_MASTER = "agg_slice"
SLICE_COUNT = 8

# Dump wrapper, its module, the dumped scope and the power script of each level
LEVELS = {
    "slice": ("tests/power/power_tb.sv", "power_tb", "power_tb.bench.dut.g_slice[0].u_slice",
              "scripts/slice_power.tcl"),
    "top": ("tests/power/power_top_tb.sv", "power_top_tb", "power_top_tb.bench.dut", "scripts/top_power.tcl"),
}


class PowerError(Exception):
    pass


def rtl_files():
    listed = ["rtl/common/agg_pkg.sv"]
    for folder in ("rtl/common", "rtl/models", "tests/models", "rtl/slice", "rtl/top"):
        if not os.path.isdir(folder):
            raise PowerError("missing folder %s" % folder)
        listed += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                         if name.endswith(".sv") and name != "agg_pkg.sv")
    return listed


def run(command, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, open(log_path).read()


def expand(template, **values):
    return [word.format(**values) for word in shlex.split(template)]


def power_groups(text):
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % name, text, re.M)
        if not match:
            raise PowerError("no %s row in the power report" % name)
        groups[name] = float(match.group(4)) * 1000.0
    return groups


def slice_shares(text, standard, macros):
    """The slices' standard-cell power against the top's own, from the SLICE lines of the power run."""
    rows = re.findall(r"^SLICE (\S+) cells (\d+) standard (\S+) macros (\S+)$", text, re.M)
    if len(rows) != SLICE_COUNT:
        raise PowerError("the power run gave %d SLICE lines, not %d" % (len(rows), SLICE_COUNT))
    slices = [float(row[2]) * 1000.0 for row in rows]
    slice_macros = sum(float(row[3]) for row in rows) * 1000.0
    # Every macro sits in a slice, so the slices' macros must make up the Macro group.
    if abs(slice_macros - macros) > 1e-3 * max(macros, 1e-9):
        raise PowerError("the slices' macros draw %.3f mW, the Macro group %.3f mW" % (slice_macros, macros))
    own = standard - sum(slices)
    if own <= 0.0:
        raise PowerError("the slices' standard cells draw %.3f mW of %.3f mW" % (sum(slices), standard))
    return ("slices %.3f mW (each %.3f to %.3f mW, %s cells), top's own cells %.3f mW"
            % (sum(slices), min(slices), max(slices), rows[0][1], own))


def write_saif_tree(path, design, duration, entries, blocks):
    """SAIF of the top's own pins, with each slice's instance pins one level down."""
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "%s")' % design,
             '(DIVIDER / )', '(TIMESCALE 1 ps)', '(DURATION %d)' % duration, '(INSTANCE %s' % design, "  (NET"]
    for _, pin, low, high, unknown, toggles in (entry for entry in entries if entry[0] is None):
        lines.append("    (%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (saif_name(pin), low, high, unknown, toggles))
    lines.append("  )")

    def instances(group, indent):
        by_instance = {}
        for entry in group:
            if entry[0] is None:
                raise PowerError("a slice port entry has no place in the flat SAIF")
            by_instance.setdefault(entry[0], []).append(entry[1:])
        for instance, pins in by_instance.items():
            lines.append("%s(INSTANCE %s" % (indent, saif_name(instance)))
            lines.append("%s  (NET" % indent)
            for pin, low, high, unknown, toggles in pins:
                lines.append("%s    (%s (T0 %d) (T1 %d) (TX %d) (TC %d))"
                             % (indent, saif_name(pin), low, high, unknown, toggles))
            lines.append("%s  )" % indent)
            lines.append("%s)" % indent)

    instances([entry for entry in entries if entry[0] is not None], "  ")
    for block, group in blocks:
        lines.append("  (INSTANCE %s" % saif_name(block))
        instances(group, "    ")
        lines.append("  )")
    lines += [")", ")", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def top_activity(activity, components, ports, slice_components, pins_of):
    """Entries of the top's own pins, and of each slice's pins from that slice's own activity."""
    entries, flops = map_activity(activity, components, ports, pins_of)
    blocks = []
    for instance, master in components:
        if master != SLICE_MASTER:
            continue
        prefix = instance + "."
        inner = {name[len(prefix):]: value for name, value in activity.items() if name.startswith(prefix)}
        if not inner:
            raise PowerError("the dump holds no activity below %s" % instance)
        # Slice ports are plain nets of the flat design, set from the pins on
        # either side, and get no entry of their own.
        group, group_flops = map_activity(inner, slice_components, [], pins_of)
        blocks.append((instance, group))
        flops += group_flops
    if len(blocks) != SLICE_COUNT:
        raise PowerError("the top DEF holds %d instances of %s, not %d" % (len(blocks), SLICE_MASTER, SLICE_COUNT))
    return entries, blocks, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default="slice",
                        help="slice: one routed slice with the activity of g_slice[0]; top: the routed top and "
                             "its eight slices, flat, each slice with its own activity")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--simulate-dump", required=True, help="the same, dumping arrays into the VCD")
    parser.add_argument("--router", required=True, help="command that runs a Tcl {script}")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--spef", required=True, help="parasitics of the level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "SLICE"), help="final netlists, for the top")
    parser.add_argument("--slice-def", help="routed DEF of the slice, for the top")
    parser.add_argument("--slice-spef", help="parasitics of the slice, for the top")
    parser.add_argument("--ratio", type=float, default=1.2, help="least virus to sustained ratio")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wrapper, dump_top, scope, power_script = LEVELS[args.level]
    design = "risnjak_agg" if args.level == "top" else "agg_slice"
    results = {}
    try:
        inputs = [args.layout, args.spef, args.sdc, wrapper, power_script] + BENCH_FILES + args.lefs + args.libs
        if args.level == "top":
            if not args.netlists or not args.slice_def or not args.slice_spef:
                raise PowerError("the top needs --netlists, --slice-def and --slice-spef")
            inputs += args.netlists + [args.slice_def, args.slice_spef]
        for path in inputs:
            if not os.path.isfile(path):
                raise PowerError("missing input %s" % path)
        os.makedirs(args.out, exist_ok=True)
        bench_list = os.path.join(args.out, "bench.f")
        dump_list = os.path.join(args.out, "dump.f")
        with open(bench_list, "w") as handle:
            handle.write("\n".join(rtl_files() + BENCH_FILES) + "\n")
        with open(dump_list, "w") as handle:
            handle.write("\n".join(rtl_files() + BENCH_FILES + [wrapper]) + "\n")
        components, ports = def_components(args.layout)
        registers = sum(1 for name, _ in components if FLOP_SUFFIX.match(name))
        if args.level == "top":
            slice_components, _ = def_components(args.slice_def)
            registers += SLICE_COUNT * sum(1 for name, _ in slice_components if FLOP_SUFFIX.match(name))
        pins = lef_pins(args.lefs)

        for test in ("sustained", "virus"):
            # Steady-state window from a plain run, which must pass
            log_path = os.path.join(args.out, "%s_bench.log" % test)
            command = expand(args.simulate, files=bench_list, top="risnjak_agg_tb")
            status, text = run(command + ["+test=%s" % test, "+period_ns=%g" % PERIOD_NS], log_path)
            if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
                raise PowerError("bench run %s did not pass, see %s" % (test, log_path))
            window = {}
            for edge in ("start", "end"):
                match = re.search(r"^FIGURE %s_window_%s_ns (\d+)$" % (test, edge), text, re.M)
                if not match:
                    raise PowerError("run %s printed no %s_window_%s_ns" % (test, test, edge))
                window[edge] = int(match.group(1))

            # Activity over the window
            vcd_path = os.path.join(args.out, "%s.vcd" % test)
            log_path = os.path.join(args.out, "%s_dump.log" % test)
            command = expand(args.simulate_dump, files=dump_list, top=dump_top)
            status, text = run(command + ["+test=%s" % test, "+period_ns=%g" % PERIOD_NS,
                                          "+dump_from_ns=%d" % window["start"], "+dump_to_ns=%d" % window["end"],
                                          "+dump_file=%s" % vcd_path], log_path)
            if status != 0 or "%s: dumped" % dump_top not in text:
                raise PowerError("dump run %s failed, see %s" % (test, log_path))
            duration, activity = read_vcd(vcd_path, scope)
            saif_path = os.path.join(args.out, "%s.saif" % test)
            if args.level == "top":
                entries, blocks, flops = top_activity(activity, components, ports, slice_components,
                                                      lambda master: pins.get(master, set()))
                write_saif_tree(saif_path, design, duration, entries, blocks)
                written = len(entries) + sum(len(group) for _, group in blocks)
            else:
                entries, flops = map_activity(activity, components, ports, lambda master: pins.get(master, set()))
                write_saif(saif_path, design, duration, entries)
                written = len(entries)
            os.remove(vcd_path)

            # Power of the routed level
            log_path = os.path.join(args.out, "%s_power.log" % test)
            environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                               POWER_DEF=args.layout, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                               POWER_SAIF=saif_path, POWER_SCOPE=design)
            if args.level == "top":
                environment.update(POWER_TOP_NETLIST=args.netlists[0], POWER_SLICE_NETLIST=args.netlists[1],
                                   POWER_SLICE_SPEF=args.slice_spef)
            command = expand(args.router, script=power_script)
            with open(log_path, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
            text = open(log_path).read()
            if status != 0 or re.search(r"^\[ERROR", text, re.M):
                raise PowerError("power run %s failed, see %s" % (test, log_path))
            annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
            if not annotated or int(annotated.group(1)) != written:
                raise PowerError("%s: %d activities written, %s annotated"
                                 % (test, written, annotated.group(1) if annotated else "none"))
            groups = power_groups(text)
            standard = groups["Total"] - groups["Macro"] - groups["Pad"]
            results[test] = standard
            print("%s: window %d to %d ns, %d pins annotated (%d of %d flops), standard cells %.3f mW "
                  "(sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW"
                  % (test, window["start"], window["end"], written, flops, registers, standard,
                     groups["Sequential"], groups["Combinational"], groups["Clock"], groups["Macro"]))
            if args.level == "top":
                print("%s: %s" % (test, slice_shares(text, standard, groups["Macro"])))
    except (OSError, PowerError, ActivityError) as error:
        print("power_ratio: FAIL: %s" % error)
        return 1

    ratio = results["virus"] / results["sustained"]
    print("power_ratio %.3f (least %.2f)" % (ratio, args.ratio))
    if ratio < args.ratio:
        print("power_ratio: FAIL: virus draws %.3f times the sustained power, below %.2f" % (ratio, args.ratio))
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

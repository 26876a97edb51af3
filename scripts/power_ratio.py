#!/usr/bin/env python3
"""Standard-cell power of the routed slice under the virus and sustained workloads, and their ratio."""
import argparse
import os
import re
import shlex
import subprocess
import sys

from rtl_activity import ActivityError, def_components, lef_pins, map_activity, read_vcd, write_saif

BENCH_FILES = ["tb/risnjak_agg_tb.sv"]
WRAPPER = "tests/power/power_tb.sv"
SLICE_SCOPE = "power_tb.bench.dut.g_slice[0].u_slice"
PERIOD_NS = 0.709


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--simulate-dump", required=True, help="the same, dumping arrays into the VCD")
    parser.add_argument("--router", required=True, help="command that runs a Tcl {script}")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--ratio", type=float, default=1.2, help="least virus to sustained ratio")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = {}
    try:
        for path in [args.layout, args.spef, args.sdc, WRAPPER] + BENCH_FILES + args.lefs + args.libs:
            if not os.path.isfile(path):
                raise PowerError("missing input %s" % path)
        os.makedirs(args.out, exist_ok=True)
        bench_list = os.path.join(args.out, "bench.f")
        dump_list = os.path.join(args.out, "dump.f")
        with open(bench_list, "w") as handle:
            handle.write("\n".join(rtl_files() + BENCH_FILES) + "\n")
        with open(dump_list, "w") as handle:
            handle.write("\n".join(rtl_files() + BENCH_FILES + [WRAPPER]) + "\n")
        components, ports = def_components(args.layout)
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

            # Slice activity over the window
            vcd_path = os.path.join(args.out, "%s.vcd" % test)
            log_path = os.path.join(args.out, "%s_dump.log" % test)
            command = expand(args.simulate_dump, files=dump_list, top="power_tb")
            status, text = run(command + ["+test=%s" % test, "+period_ns=%g" % PERIOD_NS,
                                          "+dump_from_ns=%d" % window["start"], "+dump_to_ns=%d" % window["end"],
                                          "+dump_file=%s" % vcd_path], log_path)
            if status != 0 or "power_tb: dumped" not in text:
                raise PowerError("dump run %s failed, see %s" % (test, log_path))
            duration, activity = read_vcd(vcd_path, SLICE_SCOPE)
            entries, flops = map_activity(activity, components, ports, lambda master: pins.get(master, set()))
            registers = sum(1 for name, _ in components if re.search(r"\$_[A-Z0-9_]+_$", name))
            saif_path = os.path.join(args.out, "%s.saif" % test)
            write_saif(saif_path, "agg_slice", duration, entries)
            os.remove(vcd_path)

            # Power of the routed slice
            log_path = os.path.join(args.out, "%s_power.log" % test)
            environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                               POWER_DEF=args.layout, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                               POWER_SAIF=saif_path, POWER_SCOPE="agg_slice")
            command = expand(args.router, script="scripts/slice_power.tcl")
            with open(log_path, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
            text = open(log_path).read()
            if status != 0 or re.search(r"^\[ERROR", text, re.M):
                raise PowerError("power run %s failed, see %s" % (test, log_path))
            annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
            if not annotated or int(annotated.group(1)) != len(entries):
                raise PowerError("%s: %d activities written, %s annotated"
                                 % (test, len(entries), annotated.group(1) if annotated else "none"))
            groups = power_groups(text)
            standard = groups["Total"] - groups["Macro"] - groups["Pad"]
            results[test] = standard
            print("%s: window %d to %d ns, %d pins annotated (%d of %d flops), standard cells %.3f mW "
                  "(sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW"
                  % (test, window["start"], window["end"], len(entries), flops, registers, standard,
                     groups["Sequential"], groups["Combinational"], groups["Clock"], groups["Macro"]))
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

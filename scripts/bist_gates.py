#!/usr/bin/env python3
"""Memory BIST of the top testbench, run on final netlists with the kit's cell models."""
import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys

from netlist import NetlistError, read_verilog, top_module
from scan_shift import ChainError, cell_wrappers, default_cell_folder, kit_models, masters_of

BENCH = "tb/risnjak_agg_tb.sv"
WATCH = "tests/bist/gate_watch_tb.sv"
CASE = "tests/cases/bist"
OP_WRITE = 1
WRITE_BIST_START = 1 << 14
BIST_INJECT = 0x28


class BistError(Exception):
    pass


def planned_runs(script_path):
    """BIST starts in the test's script, and how many of them have a fault injected."""
    runs = 0
    faulty = 0
    inject = False
    with open(script_path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//") or line.startswith("@"):
                continue
            op = int(line, 16)
            if (op & 0xFF) != OP_WRITE:
                continue
            flags = (op >> 8) & 0xFFFFFF
            data = (op >> 32) & 0xFFFFFFFF
            if (flags & 0xFF) == BIST_INJECT:
                inject = bool((data >> 31) & 1)
            if flags & WRITE_BIST_START:
                runs += 1
                faulty += inject
    if runs == 0:
        raise BistError("%s starts no BIST run" % script_path)
    return runs, faulty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlist of the top, then that of the slice")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("rtl/models/*.sv")), help="macro models")
    parser.add_argument("--cells", default=default_cell_folder(), help="folder of the kit's cell models")
    parser.add_argument("--period-ns", type=float, default=0.709)
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of the simulation in seconds")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    try:
        for path in args.netlists + args.models + [BENCH, WATCH, os.path.join(CASE, "script.hex")]:
            if not os.path.isfile(path):
                raise BistError("missing input %s" % path)
        runs, faulty = planned_runs(os.path.join(CASE, "script.hex"))
        modules = read_verilog(args.netlists)
        top = top_module(modules)
        if top.name != "risnjak_agg":
            raise BistError("the netlists' top module is %s, not risnjak_agg" % top.name)
        if "scan_en" not in top.direction:
            raise BistError("%s has no scan_en port" % top.name)
        blocks = sorted({cell.master for cell in top.instances if cell.master in modules})
        print("netlists: top %s, blocks %s; %d BIST runs planned, %d with a fault injected"
              % (top.name, ", ".join(blocks) or "none", runs, faulty))

        # Cell models and file list
        os.makedirs(args.out, exist_ok=True)
        kit_paths, headers = kit_models(args.cells)
        wrapper_path = os.path.join(args.out, "cell_variants.v")
        cell_wrappers(masters_of(modules, top, set()) - set(modules)
                      - {os.path.splitext(os.path.basename(m))[0] for m in args.models}, headers, wrapper_path)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            for path in kit_paths + [wrapper_path] + args.models + args.netlists + [BENCH, WATCH]:
                handle.write(os.path.abspath(path) + "\n")
    except (OSError, ValueError, NetlistError, ChainError, BistError) as error:
        print("bist_gates: FAIL: %s" % error)
        return 1

    # Simulation, with scan_en held at 0 by the bench
    command = [word.format(files=file_list, top="gate_watch_tb") for word in shlex.split(args.simulate)]
    command += ["+test=bist", "+period_ns=%g" % args.period_ns]
    log_path = os.path.join(args.out, "sim.log")
    print("simulating: %s" % " ".join(command))
    timed_out = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    text = open(log_path).read()

    cycles = [int(value) for value in re.findall(r"^FIGURE bist_cycles (\d+)$", text, re.M)]
    watch = re.search(r"^GATE WATCH samples (\d+) reads (\d+) writes (\d+) beats (\d+) unknown (\d+)$", text, re.M)
    print("BIST runs finished %d of %d, cycles %s" % (len(cycles), runs, " ".join(map(str, cycles)) or "none"))
    if watch:
        print("watched %s cycles, %s register reads, %s writes, %s result beats, %s unknown values"
              % watch.groups())

    problems = []
    if timed_out:
        problems.append("no end within %d s" % args.timeout)
    elif status != 0:
        problems.append("simulation exit %d" % status)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        problems.append("no BENCH PASS line")
    if len(cycles) != runs:
        problems.append("%d BIST runs reported, %d planned" % (len(cycles), runs))
    if not watch:
        problems.append("no GATE WATCH line")
    elif int(watch.group(5)) != 0:
        problems.append("%s unknown values at the ports" % watch.group(5))
    elif int(watch.group(2)) == 0 or int(watch.group(4)) == 0:
        problems.append("no register read or result beat was watched")
    if problems:
        print("\n".join(text.splitlines()[-15:]))
        print("bist_gates: FAIL: %s, see %s" % ("; ".join(problems), log_path))
        return 1
    print("bist_gates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a final netlist in simulation."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, read_verilog, top_module

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^\\?spare_g\d{3}_sdff_\w+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CELL_NAME = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
EXTRA_BITS = 64
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


class Tracer:
    """Follows scan paths through flops, buffers, inverters and hardened blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.index = {}
        self.walks = {}
        self.chained = set()

    def loads(self, module):
        if module.name in self.index:
            return self.index[module.name]
        loads = {}
        for cell in module.instances:
            if SCAN_FLOP.match(cell.master):
                pins = [("SI", "flop")]
            elif BUFFER.match(cell.master):
                pins = [("A", "buffer")]
            elif INVERTER.match(cell.master):
                pins = [("A", "inverter")]
            elif cell.master in self.modules:
                pins = [(port, "block") for port in cell.pins if port.startswith("scan_in")]
            else:
                continue
            for pin, kind in pins:
                block = self.modules.get(cell.master)
                names = block.bits(pin) if block else [pin]
                bits = cell.pins.get(pin, [])
                if len(bits) != len(names):
                    raise ChainError("%s %s: pin %s has %d bits connected, expected %d"
                                     % (cell.master, cell.name, pin, len(bits), len(names)))
                for name, net in zip(names, bits):
                    if net is not None:
                        loads.setdefault(net, []).append((cell, name, kind))
        for left, right in module.assigns:
            if right is not None:
                loads.setdefault(right, []).append((None, left, "assign"))
        self.index[module.name] = loads
        return loads

    def next_elements(self, module, net):
        """Chain elements reached from a net through buffers, inverters and assigns."""
        loads = self.loads(module)
        outputs = {bit for port, bit in module.port_bits()
                   if module.direction[port] == "output" and port.startswith("scan_out")}
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", None, current, inversions))
            for cell, pin, kind in loads.get(current, []):
                if kind == "assign":
                    stack.append((pin, inversions))
                elif kind in ("buffer", "inverter"):
                    output = cell.pins.get("Y", [None])[0]
                    if output is None:
                        raise ChainError("%s %s has no output" % (cell.master, cell.name))
                    stack.append((output, inversions + (kind == "inverter")))
                else:
                    found.append((kind, cell, pin, inversions))
        return found

    def walk(self, module, start):
        """Flops, inversions and end port of the chain that enters a module at start."""
        key = (module.name, start)
        if key in self.walks:
            return self.walks[key]
        flops = 0
        inversions = 0
        used = set()
        net = start
        while True:
            found = self.next_elements(module, net)
            if len(found) != 1:
                where = "%s of %s after %d flops" % (start, module.name, flops)
                if not found:
                    raise ChainError("chain from %s ends in no flop or scan output" % where)
                names = ", ".join(sorted("%s %s" % (kind, cell.name if cell else pin) for kind, cell, pin, _ in found))
                raise ChainError("chain from %s reaches %d elements: %s" % (where, len(found), names[:300]))
            kind, cell, pin, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                self.walks[key] = (flops, inversions, pin)
                return self.walks[key]
            if cell.name in used:
                raise ChainError("chain from %s of %s loops at %s" % (start, module.name, cell.name))
            used.add(cell.name)
            if kind == "flop":
                self.chained.add((module.name, cell.name))
                flops += 1
                inversions += 1
                net = cell.pins.get("QN", [None])[0]
            else:
                block = self.modules[cell.master]
                inner_flops, inner_inversions, end = self.walk(block, pin)
                flops += inner_flops
                inversions += inner_inversions
                port = end.split("[")[0]
                net = dict(zip(block.bits(port), cell.pins.get(port, [])))[end] if port in cell.pins else None
            if net is None:
                raise ChainError("chain from %s of %s stops at unconnected %s" % (start, module.name, cell.name))

    def scan_flops(self, module, path=""):
        """Functional and spare scan flops under a module, and names of functional ones off and spares on a chain."""
        functional = 0
        spare = 0
        unchained = []
        chained_spares = []
        for cell in module.instances:
            if cell.master in self.modules:
                inner = self.scan_flops(self.modules[cell.master], path + cell.name + "/")
                functional += inner[0]
                spare += inner[1]
                unchained += inner[2]
                chained_spares += inner[3]
            elif SCAN_FLOP.match(cell.master):
                on_chain = (module.name, cell.name) in self.chained
                if SPARE_FLOP.match(cell.name):
                    spare += 1
                    if on_chain:
                        chained_spares.append(path + cell.name)
                else:
                    functional += 1
                    if not on_chain:
                        unchained.append(path + cell.name)
        return functional, spare, unchained, chained_spares


def kit_models(folder):
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not paths:
        raise ChainError("no cell models in %s" % folder)
    headers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                outputs.update(name.strip() for name in declaration.group(1).split(","))
            ports = [name.strip() for name in match.group(2).split(",")]
            headers[match.group(1)] = [(name, "output" if name in outputs else "input") for name in ports]
    return paths, headers


def cell_wrappers(masters, headers, path):
    """Models of the LVT and SLVT cells as wrappers of their RVT twins, which share their function."""
    lines = ["// Threshold variants of the kit's RVT cell models", ""]
    missing = []
    for master in sorted(masters):
        if master in headers:
            continue
        match = CELL_NAME.match(master)
        twin = match.group(1) + "R" if match else None
        if twin not in headers:
            missing.append(master)
            continue
        ports = headers[twin]
        lines.append("module %s (%s);" % (master, ", ".join(name for name, _ in ports)))
        for name, direction in ports:
            lines.append("  %s %s;" % (direction, name))
        lines.append("  %s twin (%s);" % (twin, ", ".join(".%s(%s)" % (name, name) for name, _ in ports)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise ChainError("no model for cells %s" % ", ".join(missing[:10]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def bench(top, chains, clocks, path):
    # A whole chain's worth of the pattern, and some more, comes out of every chain
    cycles = 2 * max(length for _, _, length, _ in chains) + EXTRA_BITS
    half = SHIFT_PERIOD_NS // 2
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for port in top.ports:
        kind = "logic" if top.direction[port] == "input" else "wire"
        width = "[%d:%d] " % top.ranges[port] if top.ranges.get(port) else ""
        lines.append("  %s %s%s;" % (kind, width, port))
    lines += [
        "",
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(c[2]) for c in chains),
        "  localparam bit INVERT [CHAINS] = '{%s};" % ", ".join(str(c[3] % 2) for c in chains),
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  logic received [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int errors;",
        "  logic [31:0] state [CHAINS];",
        "",
        "  %s dut (%s);" % (top.name, ", ".join(".%s(%s)" % (port, port) for port in top.ports)),
        "",
        "  initial begin",
    ]
    for port in top.ports:
        if top.direction[port] == "input" and port not in clocks:
            lines.append("    %s = '0;" % port)
    for clock in clocks:
        lines.append("    %s = 1'b0;" % clock)
    lines += [
        "    scan_en = 1'b1;",
        "    errors = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h2545f491 ^ (32'(chain + 1) * 32'h9e3779b9);",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        sent[chain][cycle] = state[chain][0];",
        "      end",
    ]
    for number, (start, end, _, _) in enumerate(chains):
        lines.append("      %s = sent[%d][cycle];" % (start, number))
    lines.append("      #%d;" % half)
    for clock in clocks:
        lines.append("      %s = 1'b1;" % clock)
    lines.append("      #%d;" % half)
    for number, (start, end, _, _) in enumerate(chains):
        lines.append("      received[%d] = %s;" % (number, end))
    for clock in clocks:
        lines.append("      %s = 1'b0;" % clock)
    lines += [
        "",
        "      // The bit sent in cycle c leaves the chain on edge c + LENGTH",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          compared[chain]++;",
        "          if (received[chain] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin",
        "            mismatches[chain]++;",
        "            if (mismatches[chain] <= 5) begin",
        "              $display(\"chain %0d: edge %0d gave %b, expected %b\", chain, cycle + 1, received[chain],",
        "                       sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain]);",
        "            end",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN chain %0d length %0d compared %0d mismatches %0d\",",
        "               chain, LENGTH[chain], compared[chain], mismatches[chain]);",
        "      errors += mismatches[chain];",
        "      if (compared[chain] != CYCLES + 1 - LENGTH[chain]) begin",
        "        errors++;",
        "      end",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end else begin",
        "      $error(\"SCAN SHIFT FAIL: %0d errors\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def masters_of(modules, module, found):
    for cell in module.instances:
        if cell.master in modules:
            masters_of(modules, modules[cell.master], found)
        else:
            found.add(cell.master)
    return found


def default_cell_folder():
    candidates = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")]
    candidates += glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "**", "Verilog"), recursive=True)
    for folder in candidates:
        if glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")):
            return folder
    return candidates[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlist of the level, then those of its hardened blocks")
    parser.add_argument("--top", help="top module, if not the one that no other instantiates")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("rtl/models/*.sv")), help="macro models")
    parser.add_argument("--cells", default=default_cell_folder(), help="folder of the kit's cell models")
    parser.add_argument("--clocks", default="clk,s_axil_aclk", help="clock inputs that shift, where present")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    try:
        for path in args.netlists + args.models:
            if not os.path.isfile(path):
                raise ChainError("missing input %s" % path)
        modules = read_verilog(args.netlists)
        top = top_module(modules, args.top)
        tracer = Tracer(modules)

        # Chains, by tracing from every scan input bit
        starts = sorted((bit for port, bit in top.port_bits() if port == "scan_in"),
                        key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
        if not starts or "scan_en" not in top.direction or "scan_out" not in top.direction:
            raise ChainError("%s has no scan_in, scan_out or scan_en port" % top.name)
        if args.chains is not None and len(starts) != args.chains:
            raise ChainError("%s has %d scan inputs, expected %d chains" % (top.name, len(starts), args.chains))
        chains = []
        for start in starts:
            flops, inversions, end = tracer.walk(top, start)
            if end != start.replace("scan_in", "scan_out"):
                raise ChainError("chain from %s ends at %s" % (start, end))
            if flops == 0:
                raise ChainError("chain from %s holds no flop" % start)
            chains.append((start, end, flops, inversions))
            print("chain %s to %s: %d flops, %d inversions" % (start, end, flops, inversions))
        functional, spare, unchained, chained_spares = tracer.scan_flops(top)
        chained = sum(chain[2] for chain in chains)
        print("scan flops %d, on chains %d, spare scan flops %d" % (functional, chained, spare))
        if unchained:
            raise ChainError("%d scan flops are on no chain (%s)" % (len(unchained), ", ".join(unchained[:5])))

        # Spare flops have their scan input tied, so a spare on a chain is a wrong ECO
        if chained_spares:
            raise ChainError("%d spare scan flops are on a chain (%s)"
                             % (len(chained_spares), ", ".join(chained_spares[:5])))
        if chained != functional:
            raise ChainError("%d scan flops are on no chain" % (functional - chained))

        # Cell models and bench
        os.makedirs(args.out, exist_ok=True)
        kit_paths, headers = kit_models(args.cells)
        wrapper_path = os.path.join(args.out, "cell_variants.v")
        cell_wrappers(masters_of(modules, top, set()) - set(modules) - {top.name}
                      - {os.path.splitext(os.path.basename(m))[0] for m in args.models}, headers, wrapper_path)
        clocks = [name for name in args.clocks.split(",") if name in top.direction]
        if not clocks:
            raise ChainError("none of the clocks %s is a port of %s" % (args.clocks, top.name))
        bench_path = os.path.join(args.out, "scan_shift_tb.sv")
        cycles = bench(top, chains, clocks, bench_path)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            for path in kit_paths + [wrapper_path] + args.models + args.netlists + [bench_path]:
                handle.write(os.path.abspath(path) + "\n")
    except (OSError, NetlistError, ChainError) as error:
        print("scan_shift: FAIL: %s" % error)
        return 1

    # Simulation
    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(args.simulate)]
    log_path = os.path.join(args.out, "sim.log")
    print("shifting %d cycles: %s" % (cycles, " ".join(command)))
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    results = re.findall(r"^SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$", text, re.M)
    for chain, length, compared, mismatches in results:
        start, end = chains[int(chain)][:2]
        print("chain %s: %s flops, %s bits compared, %s mismatches" % (start, length, compared, mismatches))
    passed = (status == 0 and "SCAN SHIFT PASS" in text and len(results) == len(chains)
              and all(int(result[3]) == 0 for result in results))
    if not passed:
        print("\n".join(text.splitlines()[-15:]))
        print("scan_shift: FAIL: simulation exit %d, see %s" % (status, log_path))
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

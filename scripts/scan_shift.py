#!/usr/bin/env python3
"""Shift patterns through every scan chain of a stitched netlist, in Verilator with the kit's cells."""

import argparse
import collections
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
LONGEST = 1000
HALF_PERIOD_NS = 20

# read_liberty leaves out the clock gates, whose function is a state table
CLOCK_GATES = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

HARNESS = """#include <cstdio>
#include <memory>
#include "verilated.h"
#include "Vupa.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vupa>(context.get());
    FILE* stimulus = std::fopen(argv[1], "r");
    FILE* response = std::fopen(argv[2], "w");
    if (!stimulus || !response) return 2;

    top->test_mode = 1;
    top->scan_en = 1;
    top->rst_n = 1;
    top->hresetn = 1;
    top->clk = 0;
    top->hclk = 0;
    top->eval();

    // the tester drives the scan inputs after the falling edge and strobes the outputs
    // before the rising one
    char line[4096];
    while (std::fgets(line, sizeof line, stimulus)) {
        top->clk = 0;
        top->hclk = 0;
        top->eval();
        context->timeInc(HALF);
DRIVE
        top->eval();
STROBE
        std::fputc('\\n', response);
        top->clk = 1;
        top->hclk = 1;
        top->eval();
        context->timeInc(HALF);
    }
    top->final();
    std::fclose(response);
    return 0;
}
"""


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(text):
    """Statements of the netlist; escaped names end at white space and may hold any other character."""
    current = []
    for match in re.finditer(r"\\\S+\s|;|[^\\;]+", text):
        if match.group() == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(match.group())


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs, self.outputs, self.aliases = set(), set(), {}
        body = Path(path).read_text()
        for statement in statements(body):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule", "wire"):
                continue
            if words[0] in ("input", "output"):
                found = re.match(r"(\[\d+:\d+\]\s*)?(.*)$", words[1], re.S)
                if not found.group(1):
                    getattr(self, words[0] + "s").add(name_of(found.group(2)))
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[name_of(right)] = self.aliases.get(name_of(right), []) + [name_of(left)]
                continue
            found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if found:
                pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", found.group(3))}
                self.cells[name_of(found.group(2))] = (found.group(1), pins)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and kind.startswith("sg13g2_"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def flops(self):
        return [name for name, (kind, pins) in self.cells.items() if "SCD" in pins and "Q" in pins]

    def chains(self):
        return sorted((int(port.rsplit("_", 1)[1]) for port in self.inputs if re.fullmatch(r"scan_in_\d+", port)))

    def forward(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        flops, ports, waiting, seen = [], [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [port for port in [net] + self.aliases.get(net, []) if re.fullmatch(r"scan_out_\d+", port)]
            for cell, pin in self.loads.get(net, []):
                kind, pins = self.cells[cell]
                if pin == "SCD":
                    flops.append(cell)
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", kind):
                    waiting.append(pins["X"])
        return flops, ports

    def clock_of(self, flop):
        net = self.cells[flop][1]["CLK"]
        for _ in range(100):
            if net in self.inputs:
                return net
            if net not in self.drivers:
                return "?"
            cell, _ = self.drivers[net]
            kind, pins = self.cells[cell]
            if "GCLK" in pins:
                net = pins["CLK"]
            elif re.match(r"sg13g2_buf", kind):
                net = pins["A"]
            else:
                return f"{kind} {cell}"
        return "?"

    def trace(self, number):
        """(flops in order, what went wrong or None)."""
        order, seen, net = [], set(), f"scan_in_{number}"
        while True:
            flops, ports = self.forward(net)
            if len(flops) + len(ports) != 1:
                reached = flops[:3] + ports[:3]
                return order, f"after {len(order)} flops the chain reaches {len(flops) + len(ports)} ends ({', '.join(reached) or 'none'})"
            if ports:
                if ports[0] != f"scan_out_{number}":
                    return order, f"ends at {ports[0]}"
                return order, None
            if flops[0] in seen:
                return order, f"loops back to {flops[0]}"
            seen.add(flops[0])
            order.append(flops[0])
            net = self.cells[flops[0]][1]["Q"]


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def netlist_from(path, work):
    if path.suffix != ".odb":
        return path
    netlist = work / (path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
    return netlist


def models(netlist, work):
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"], work / "cells.log")
    text = cells.read_text()
    for gate in ("sg13g2_lgcp_1", "sg13g2_slgcp_1"):
        text = re.sub(rf"module {gate}\(.*?endmodule\n", "", text, flags=re.S)
    cells.write_text(text + CLOCK_GATES)

    # the SRAMs are empty shells, because every flop takes its scan input while the chains shift
    macros = sorted({kind for kind, _ in netlist.cells.values() if kind.startswith("RM_IHPSG13")})
    shells = work / "macros.v"
    if macros:
        reads = "; ".join(f"read_liberty -lib {SRAM_LIBERTY / (macro + '_typ_1p20V_25C.lib')}" for macro in macros)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {shells}"], work / "macros.log")
    else:
        shells.write_text("")
    return [cells, shells]


def patterns(length, chains, seed):
    """Per chain: zeros to flush it, a walking 1, an alternating pattern and random bits, each `length` long."""
    generator = random.Random(seed)
    rows = []
    for number in range(chains):
        walking = [1] + [0] * (length - 1)
        alternating = [(bit + number) % 2 for bit in range(length)]
        scattered = [generator.randrange(2) for _ in range(length)]
        rows.append([0] * length + walking + alternating + scattered)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # chains as the netlist has them
    source = netlist_from(args.netlist.resolve(), work)
    netlist = Netlist(source)
    numbers = netlist.chains()
    if not numbers:
        sys.exit(f"scan_shift: {args.netlist} has no scan_in_N ports")
    traced = {number: netlist.trace(number) for number in numbers}
    flops = netlist.flops()
    print(f"scan_shift: {source.name}, {len(netlist.cells)} cells, {len(flops)} scan flops, {len(numbers)} chains")

    # bench
    harness = HARNESS.replace("HALF", str(HALF_PERIOD_NS))
    harness = harness.replace("DRIVE", "\n".join(f"        top->scan_in_{n} = line[{k}] == '1';" for k, n in enumerate(numbers)))
    harness = harness.replace("STROBE", "\n".join(f"        std::fputc('0' + top->scan_out_{n}, response);" for n in numbers))
    (work / "bench.cpp").write_text(harness)
    run(["verilator", "--cc", "--exe", "--build", "-j", "4", "--top-module", "upa", "-Mdir", str(work / "obj"),
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-CFLAGS", "-O1", "-o", "bench", *map(str, models(netlist, work)), str(source), str(work / "bench.cpp")],
        work / "verilator.log")

    # shift
    longest = max([len(order) for order, _ in traced.values()] + [LONGEST])
    length = longest + args.margin
    rows = patterns(length, len(numbers), args.seed)
    (work / "stimulus.txt").write_text("".join("".join(str(row[cycle]) for row in rows) + "\n" for cycle in range(4 * length)))
    run([str(work / "obj" / "bench"), str(work / "stimulus.txt"), str(work / "response.txt"),
         f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], work / "bench.log")
    lines = (work / "response.txt").read_text().split()
    seen = [[int(line[k]) for line in lines] for k in range(len(numbers))]

    # what each chain gave back
    misses = 0
    for k, number in enumerate(numbers):
        order, problem = traced[number]
        sent, got = rows[k], seen[k]
        clocks = sorted({netlist.clock_of(flop) for flop in order})
        ones = [cycle - length for cycle in range(length, 4 * length) if got[cycle]]
        out = ones[0] if ones else None
        wrong = [cycle for cycle in range(length + len(order), 4 * length) if got[cycle] != sent[cycle - len(order)]]
        compared = 3 * length - len(order)
        good = problem is None and out == len(order) and not wrong and len(clocks) == 1 and len(order) <= LONGEST
        misses += not good
        print(f"chain {number}: {len(order)} flops on {'+'.join(clocks) or 'no clock'}"
              f"{', ' + problem if problem else ''}; walking 1 out after "
              f"{out if out is not None else 'no'} shifts; "
              + (f"all {compared} bits arrived unchanged" if not wrong else
                 f"{len(wrong)} of {compared} bits differ, the first at shift {wrong[0] - length}")
              + ("" if good else " MISS"))

    on_chains = sum(len(order) for order, _ in traced.values())
    if on_chains != len(flops):
        misses += 1
        print(f"scan_shift: {on_chains} of {len(flops)} scan flops are on a chain MISS")
    if misses:
        sys.exit(f"scan_shift: {misses} misses")
    print(f"scan_shift: pass, {len(numbers)} chains, {on_chains} flops, {4 * length} shifts at {2 * HALF_PERIOD_NS} ns")


if __name__ == "__main__":
    main()

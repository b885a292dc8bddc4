import argparse
import collections
import re
import sys

import odb

# cells that pass the clock on
PASS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")
GATE = re.compile(r"^sg13g2_s?lgcp_")

# parts of the tree by instance name, first match wins
PARTS = [
    ("trunk", re.compile(r"^clk_(root|trunk_\d+|junction|spine_(north|south)_\d+|rib_\d+_\d+|tap_\w+)_buf$")),
    ("hclk leaf", re.compile(r"^hclk_leaf_\d+_buf$")),
    ("pad", re.compile(r"(^|/)clk_pad\d*$")),
    ("SRAM buffer", re.compile(r"^clk_sram_\d+_buf$")),
    ("builder", re.compile(r"(^|/)clkbuf_")),
    ("dummy load", re.compile(r"(^|/)clkload\d+$")),
]
ORDER = ["trunk", "builder", "hclk leaf", "dummy load", "gate copy", "pad", "SRAM buffer", "other",
         "register", "SRAM", "other load"]
TREE = {"trunk", "builder", "hclk leaf", "dummy load", "gate copy", "pad", "SRAM buffer", "other"}


def name_of(inst):
    return inst.getName().replace("\\", "")


def walk(block, port):
    """Instances on the clock network below a port, as name -> (part, master)."""
    found = {}
    seen = set()
    nets = [block.findBTerm(port).getNet()]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            name = name_of(inst)
            if master.isBlock():
                found[name] = ("SRAM", master.getName())
                continue
            if not PASS.match(master.getName()):
                kind = "register" if term.getMTerm().getName() == "CLK" else "other load"
                found[name] = (kind, master.getName())
                continue
            part = "other"
            if GATE.match(master.getName()):
                part = "gate copy"
            for label, pattern in PARTS:
                if pattern.search(name):
                    part = label
                    break
            found[name] = (part, master.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return found


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"clock_power: unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:6])
    return power


def liberty_clock_energy(path, cells, slew):
    """Energy of one rise and one fall at each cell's CLK pin, in pJ, averaged over its states."""
    text = open(path).read()
    energy = {}
    for cell in cells:
        start = re.search(r'\n\s*cell \("?%s"?\)' % re.escape(cell), text)
        if not start:
            continue
        end = re.search(r"\n\s*cell \(", text[start.end():])
        body = text[start.end():start.end() + end.start()] if end else text[start.end():]
        pin = re.search(r'\n\s*pin \("?CLK"?\)', body)
        if not pin:
            continue
        following = re.search(r'\n\s*pin \(', body[pin.end():])
        pin_body = body[pin.end():pin.end() + following.start()] if following else body[pin.end():]
        totals = collections.defaultdict(list)
        for match in re.finditer(r"(rise_power|fall_power) \(\w+\) \{(.*?)\}", pin_body, re.S):
            kind, group = match.groups()
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                            re.search(r"values \((.*?)\)", group, re.S).group(1))]
            index = re.search(r'index_1 \("(.*?)"\)', group)
            if index is None:
                totals[kind].append(values[0])
                continue
            points = [float(value) for value in index.group(1).split(",")]
            position = min(max(slew, points[0]), points[-1])
            for low in range(len(points) - 1):
                if points[low] <= position <= points[low + 1]:
                    share = (position - points[low]) / (points[low + 1] - points[low])
                    totals[kind].append(values[low] + share * (values[low + 1] - values[low]))
                    break
        if totals["rise_power"] and totals["fall_power"]:
            energy[cell] = (sum(totals["rise_power"]) / len(totals["rise_power"])
                            + sum(totals["fall_power"]) / len(totals["fall_power"]))
    return energy


def read_clock_rates(path, names):
    """Transitions per second at each register's CLK pin, from the activity file."""
    wanted = {name.replace("/", ".") + ".CLK": name for name in names}
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line)
            if not match:
                continue
            key = match.group(1).replace("\\", "")
            if key in wanted:
                rates[wanted[key]] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser(description="clock tree power by part")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table (tsv)")
    parser.add_argument("--activity", help="activity file the power was computed with")
    parser.add_argument("--liberty", help="standard-cell Liberty of the power corner")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew for the Liberty lookup (ns)")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    power = read_power(args.power)
    design = sum(entry[4] for entry in power.values())

    rows = collections.OrderedDict()
    missing = []
    registers = {}
    for clock in ("clk", "hclk"):
        for name, (part, master) in walk(block, clock).items():
            if name not in power:
                missing.append(name)
                continue
            key = (clock, part)
            row = rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            row[0] += 1
            for index in range(4):
                row[index + 1] += power[name][index + 1]
            if part == "register":
                registers[name] = (clock, master)
    if missing:
        print(f"clock_power: {len(missing)} instances of the clock network have no power row, "
              f"first {missing[:5]}")
        sys.exit(1)

    print(f"design {design * 1e3:.2f} mW over {len(power)} instances")
    print(f"{'clock':6} {'part':11} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    tree = 0.0
    for clock in ("clk", "hclk"):
        for part in ORDER:
            if (clock, part) not in rows:
                continue
            count, internal, switching, leakage, total = rows[(clock, part)]
            print(f"{clock:6} {part:11} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                  f"{leakage * 1e3:8.4f} {total * 1e3:9.3f}")
            if part in TREE:
                tree += total
    print(f"tree cells of both clocks {tree * 1e3:.2f} mW, {100 * tree / design:.1f}% of the design")

    # The table holds one internal figure for each register, its clock pin and its data
    # together, so the clock pin's share comes from Liberty and the pin's own toggle rate.
    if args.activity and args.liberty:
        energy = liberty_clock_energy(args.liberty, {master for clock, master in registers.values()},
                                      args.slew)
        rates = read_clock_rates(args.activity, registers)
        shares = collections.defaultdict(float)
        whole = collections.defaultdict(float)
        unknown = [name for name, (clock, master) in registers.items()
                   if master not in energy or name not in rates]
        for name, (clock, master) in registers.items():
            whole[clock] += power[name][1]
            if master in energy and name in rates:
                shares[clock] += energy[master] * 1e-12 * rates[name] / 2
        for clock in ("clk", "hclk"):
            print(f"{clock:6} register internal {whole[clock] * 1e3:.3f} mW, of which CLK pins "
                  f"{shares[clock] * 1e3:.3f} mW by Liberty at {args.slew} ns")
        if unknown:
            print(f"clock_power: {len(unknown)} registers without a CLK energy or rate, "
                  f"first {unknown[:5]}")
            sys.exit(1)


if __name__ == "__main__":
    main()

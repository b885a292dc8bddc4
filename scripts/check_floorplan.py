import argparse
import collections
import fnmatch
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_ADDED = 8.0
ASPECT = 1.6
HALO = 10.0
CHANNEL = 40.0
TOP_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
MACRO_OBSTRUCTIONS = {"Metal1", "Metal2", "Metal3", "Metal4"}
SCAN_LENGTH = 1000
SCAN_BALANCE = 2
SYNCHRONIZER_FIRST = re.compile(r"/stage1(\$.*)?$")

# ports by side, as the settings must name them
SIDES = {
    "WEST": {"smp_*", "stb_*", "rst_n", "clk"},
    "SOUTH": {"ahb_*", "hclk", "hresetn", "irq"},
    "NORTH": {"test_mode", "scan_en", "scan_in_*", "scan_out_*"},
    "EAST": set(),
}
NEAR_NORTH = {"smp_*", "stb_*", "rst_n"}
MIDDLE = {"clk"}

# north to south, with the edge that holds the pins
COLUMN = [
    ("u_frontend u_window_ram", "south"),
    ("u_fft u_stage1 u_delay_ram", "south"),
    ("u_fft u_stage2 u_delay_ram", "north"),
    ("u_fft u_stage3 u_delay_ram", "south"),
    ("u_fft u_stage4 u_delay_ram", "north"),
    ("u_minislot_acc u_bank0", "south"),
    ("u_minislot_acc u_bank1", "north"),
    ("u_modem_acc u_table_ram", "south"),
]

misses = []


def report(name, good, detail):
    print(f"{'ok  ' if good else 'MISS'} {name}: {detail}")
    if not good:
        misses.append(name)


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def check_settings(settings):
    report("setting utilization", settings.get("UPA_UTILIZATION") == f"{UTILIZATION:g}",
           f"UPA_UTILIZATION = {settings.get('UPA_UTILIZATION')}, target {UTILIZATION:g}")
    report("setting aspect", settings.get("UPA_ASPECT") == f"{ASPECT:g}",
           f"UPA_ASPECT = {settings.get('UPA_ASPECT')}, target {ASPECT:g}")
    report("setting halo", settings.get("MACRO_PLACE_HALO", "").split() == [f"{HALO:g}"] * 2,
           f"MACRO_PLACE_HALO = {settings.get('MACRO_PLACE_HALO')}, target {HALO:g} {HALO:g}")
    report("setting routing layers", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER}")
    for side, patterns in SIDES.items():
        named = set(settings.get(f"UPA_PINS_{side}", "").split())
        report(f"setting {side.lower()} pins", named == patterns,
               f"UPA_PINS_{side} = {' '.join(sorted(named)) or '(none)'}")
    for key, patterns in (("UPA_PINS_NEAR_NORTH", NEAR_NORTH), ("UPA_PINS_MIDDLE", MIDDLE)):
        named = set(settings.get(key, "").split())
        report(f"setting {key.lower()[9:].replace('_', ' ')} pins", named == patterns,
               f"{key} = {' '.join(sorted(named))}")


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def check_database(block, tech):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = block.getInsts()
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]

    used = sum(area(inst.getBBox()) for inst in macros + cells)
    utilization = 100.0 * used / area(core)
    report("utilization", UTILIZATION - 1.0 <= utilization <= UTILIZATION + UTILIZATION_ADDED,
           f"{utilization:.1f}% of the core, target {UTILIZATION:g}% at the floorplan"
           f" and at most {UTILIZATION_ADDED:g} points added by placement")
    aspect = core.dy() / core.dx()
    report("aspect", abs(aspect - ASPECT) < 0.01,
           f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, height to width {aspect:.3f}")

    # macros: one column flush east, in pipeline order, pins toward a channel
    def order_of(inst):
        for index, (path, edge) in enumerate(COLUMN):
            if re.match("^" + r"(?:\W+\w+)*\W+".join(path.split() + ["u_macro"]) + "$", inst.getName()):
                return index
        return None

    found = {order_of(inst): inst for inst in macros}
    report("macros", sorted(k for k in found if k is not None) == list(range(len(COLUMN)))
           and len(macros) == len(COLUMN), f"{len(macros)} macros, {len(COLUMN)} in the column")
    column = sorted(macros, key=lambda inst: -inst.getBBox().yMax())
    names = [order_of(inst) for inst in column]
    report("macro order", names == list(range(len(COLUMN))),
           "north to south " + ", ".join(COLUMN[k][0].split()[-1] if k is not None else "?"
                                          for k in names))
    site = block.getRows()[0].getSite().getWidth()
    east = [core.xMax() - inst.getBBox().xMax() for inst in macros]
    report("macro column", all(0 <= gap < site for gap in east),
           f"east edges {max(east) / dbu:.2f} um or less inside the core edge")

    halo = int(HALO * dbu)
    for index, inst in enumerate(column):
        box = inst.getBBox()
        orient = inst.getOrient()
        wanted = COLUMN[names[index]][1] if names[index] is not None else None
        edge = {"R0": "south", "MX": "north"}.get(orient)
        if edge == "south":
            limit = column[index + 1].getBBox().yMax() if index + 1 < len(column) else core.yMin()
            room = box.yMin() - limit
        elif edge == "north":
            limit = column[index - 1].getBBox().yMin() if index > 0 else core.yMax()
            room = limit - box.yMax()
        else:
            room = 0
        obstructed = {shape.getTechLayer().getName() for shape in inst.getMaster().getObstructions()
                      if shape.getTechLayer() is not None}
        report(f"macro {inst.getName()}",
               edge is not None and edge == wanted and room >= CHANNEL * dbu
               and MACRO_OBSTRUCTIONS <= obstructed,
               f"{'N' if orient == 'R0' else 'FS' if orient == 'MX' else orient}, pins {edge},"
               f" {room / dbu:.1f} um of channel in front,"
               f" blocks {', '.join(sorted(obstructed & MACRO_OBSTRUCTIONS))}")

    # keep-outs: no row and no legal cell within a halo of a macro
    def near(box, other):
        return (box.xMin() < other.xMax() + halo and other.xMin() < box.xMax() + halo
                and box.yMin() < other.yMax() + halo and other.yMin() < box.yMax() + halo)

    rows = [row for row in block.getRows() if any(near(row.getBBox(), m.getBBox()) for m in macros)]
    report("keep-out rows", not rows, f"{len(rows)} rows within {HALO:g} um of a macro")
    legal = all(inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")
                and (inst.getLocation()[0] - core.xMin()) % site == 0 for inst in cells)
    if legal:
        inside = [inst for inst in cells if any(near(inst.getBBox(), m.getBBox()) for m in macros)]
        report("keep-out cells", not inside, f"{len(inside)} cells within {HALO:g} um of a macro")
    else:
        print("note keep-out cells: cells are not legalized yet, rows checked only")

    # pins by side of the die
    def side_of(bterm):
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            return "WEST"
        if box.xMax() >= die.xMax():
            return "EAST"
        if box.yMin() <= die.yMin():
            return "SOUTH"
        if box.yMax() >= die.yMax():
            return "NORTH"
        return None

    wrong = []
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
            continue
        placed += 1
        wanted = [side for side, patterns in SIDES.items()
                  if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        side = side_of(bterm)
        if wanted != [side]:
            wrong.append(f"{name} on {side}, wanted {'/'.join(wanted) or 'none'}")
            continue
        y = (bterm.getBBox().yMin() + bterm.getBBox().yMax()) / 2 - die.yMin()
        if any(fnmatch.fnmatchcase(name, p) for p in NEAR_NORTH) and y < 0.75 * die.dy():
            wrong.append(f"{name} at {y / dbu:.0f} um, below the north quarter")
        if any(fnmatch.fnmatchcase(name, p) for p in MIDDLE) and abs(y - die.dy() / 2) > 20 * dbu:
            wrong.append(f"{name} at {y / dbu:.0f} um, off the middle")
    report("pin sides", not wrong, f"{placed} signal pins placed" + "".join(f"; {w}" for w in wrong[:8]))

    # layers: signals up to Metal5, supplies on the grid's layers only
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    report("signal layers", not high, f"no signal pin above {TOP_LAYER}" if not high
           else f"signal pins on {', '.join(sorted(high))}")
    supply = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply.add(box.getTechLayer().getName())
    report("supply layers", supply <= SUPPLY_LAYERS and "TopMetal1" in supply,
           f"grid on {', '.join(sorted(supply))}")

    # scan: every flop has its scan twin
    scan = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_df")]
    report("scan flops", scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")
    check_chains(block, scan)


def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def source_port(net):
    """The input port behind a net, through buffers and clock gates."""
    for _ in range(100):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_ends(net):
    """Scan flops and scan outputs that a net reaches through buffers."""
    flops, ports, waiting, seen = [], [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if re.fullmatch(r"scan_out_\d+", bterm.getName())]
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SCD":
                flops.append(inst)
            elif pin == "A" and is_buffer(inst):
                waiting.append(inst.findITerm("X").getNet())
    return flops, ports


def check_chains(block, scan):
    # scan chains, from scan_in_N through the flops to scan_out_N
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in_\d+", bterm.getName())),
                    key=lambda bterm: int(bterm.getName().rsplit("_", 1)[1]))
    if not inputs:
        report("scan chains", False, "no scan_in_N port")
        return
    chains, on_chain = [], set()
    for bterm in inputs:
        number = bterm.getName().rsplit("_", 1)[1]
        order, problem, net = [], None, bterm.getNet()
        while problem is None:
            flops, ports = scan_ends(net)
            if len(flops) + len(ports) != 1:
                problem = f"reaches {len(flops) + len(ports)} scan inputs or outputs after {len(order)} flops"
            elif ports:
                problem = "" if ports[0] == f"scan_out_{number}" else f"ends at {ports[0]}"
            elif flops[0].getName() in on_chain:
                problem = f"meets {flops[0].getName()} a second time"
            else:
                order.append(flops[0])
                on_chain.add(flops[0].getName())
                net = flops[0].findITerm("Q").getNet()
        clocks = sorted({source_port(flop.findITerm("CLK").getNet()) or "?" for flop in order})
        chains.append((number, order, clocks))
        last = order[-1].getName() if order else "no flop"
        if not problem and SYNCHRONIZER_FIRST.search(last):
            problem = "ends on a synchronizer's first stage"
        good = not problem and 0 < len(order) <= SCAN_LENGTH and len(clocks) == 1
        places = [flop.getLocation() for flop in order]
        wire = sum(abs(x - u) + abs(y - v) for (x, y), (u, v) in zip(places, places[1:])) / block.getDbUnitsPerMicron()
        report(f"scan chain {number}", good,
               f"{len(order)} flops on {'+'.join(clocks) or 'no clock'}, {wire:.0f} um from flop to flop, last {last}"
               + (f", {problem}" if problem else ""))

    # every flop on a chain, the fewest chains for each clock, and the chains of a clock balanced
    loose = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    report("scan coverage", not loose, f"{len(on_chain)} of {len(scan)} scan flops on a chain"
           + "".join(f"; {name}" for name in loose[:3]))
    lengths = collections.defaultdict(list)
    for _, order, clocks in chains:
        lengths["+".join(clocks)].append(len(order))
    for clock, counts in sorted(lengths.items()):
        fewest = -(-sum(counts) // SCAN_LENGTH)
        report(f"scan chains on {clock}", len(counts) == fewest and max(counts) - min(counts) <= SCAN_BALANCE,
               f"{len(counts)} of {min(counts)} to {max(counts)} flops, {fewest} needed for at most {SCAN_LENGTH}"
               f" a chain, lengths at most {SCAN_BALANCE} apart")

    # scan enables from scan_en
    enables = [inst for inst in block.getInsts() if inst.findITerm("SCE") is not None]
    astray = [inst.getName() for inst in enables if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    report("scan enables", not astray, f"{len(enables) - len(astray)} of {len(enables)} from scan_en"
           + "".join(f"; {name}" for name in astray[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    check_settings(read_config(args.config))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    check_database(db.getChip().getBlock(), db.getTech())

    if misses:
        print(f"check_floorplan: {len(misses)} missed: {', '.join(misses)}")
        sys.exit(1)
    print("check_floorplan: pass")


main()

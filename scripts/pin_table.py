"""Outline, pins and supply straps of a routed database as reStructuredText; in OpenROAD's Python."""

import collections
import re
import sys

import odb

SUPPLY_LAYER = "TopMetal1"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python pin_table.py X.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / units, die.dy() / units
    print(f"Outline {width:.2f} x {height:.2f} um, origin at ({die.xMin() / units:.2f}, "
          f"{die.yMin() / units:.2f}).")
    print()

    # signal pins, buses folded
    groups = collections.defaultdict(list)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.xMin() == die.xMin():
                    side, along = "west", box.yMin() + box.yMax()
                elif box.xMax() == die.xMax():
                    side, along = "east", box.yMin() + box.yMax()
                elif box.yMin() == die.yMin():
                    side, along = "south", box.xMin() + box.xMax()
                elif box.yMax() == die.yMax():
                    side, along = "north", box.xMin() + box.xMax()
                else:
                    sys.exit(f"pin-table: {term.getName()} is not on the outline")
                found = re.fullmatch(r"(.+)\[(\d+)\]", term.getName())
                base, index = (found.group(1), int(found.group(2))) if found else (term.getName(), None)
                groups[(side, box.getTechLayer().getName(), base)].append(
                    (index, along / 2 / units, term.getIoType().lower()))

    print(".. list-table:: Signal pins")
    print("   :header-rows: 1")
    print()
    print_row(["edge", "layer", "port", "direction", "pins", "position along the edge (um)"])
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (side, layer, base), pins in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1],
                                                                                  min(p[1] for p in item[1]))):
        indices = sorted(index for index, _, _ in pins if index is not None)
        name = f"``{base}[{indices[-1]}:{indices[0]}]``" if indices else f"``{base}``"
        places = [place for _, place, _ in pins]
        span = f"{min(places):.2f}" if len(places) == 1 else f"{min(places):.2f} to {max(places):.2f}"
        directions = sorted({direction for _, _, direction in pins})
        print_row([side, layer, name, ", ".join(directions), str(len(pins)), span])
    print()
    print("Positions are pin centres, measured along the edge from the south-west corner.")
    print()

    # supply straps
    print(".. list-table:: Supply pins")
    print("   :header-rows: 1")
    print()
    print_row(["net", "layer", "shapes", "width (um)", "centres x (um)", "pitch (um)", "y (um)"])
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"pin-table: no net {name}")
        by_width = collections.defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                    by_width[round(box.getDX() / units, 3)].append(box)
        for strap_width, boxes in sorted(by_width.items()):
            centres = sorted((box.xMin() + box.xMax()) / 2 / units for box in boxes)
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            pitch = ", ".join(f"{step:.2f}" for step in steps) if len(boxes) > 2 else ""
            ys = f"{min(box.yMin() for box in boxes) / units:.2f} to {max(box.yMax() for box in boxes) / units:.2f}"
            print_row([name, SUPPLY_LAYER, str(len(boxes)), f"{strap_width:.2f}",
                       f"{centres[0]:.2f} to {centres[-1]:.2f}" if len(boxes) > 1 else f"{centres[0]:.2f}",
                       pitch, ys])


def print_row(values):
    first, *rest = values
    print(f"   * - {first}")
    for value in rest:
        print(f"     - {value}".rstrip())


main()

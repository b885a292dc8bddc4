"""The block's LEF abstract against its routed database; in OpenROAD's Python."""

import argparse
import collections
import re
import sys

import odb

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
GRID = 0.0005


def read_lef(path):
    macro = {"pins": {}, "obs": collections.defaultdict(list), "size": None, "class": None}
    pin = None
    section = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and section is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"][layer].append(box)
                else:
                    raise SystemExit(f"check-lef: {path}:{number}: RECT outside a pin or OBS")
            elif key in ("POLYGON", "VIA", "PATH"):
                raise SystemExit(f"check-lef: {path}:{number}: {key} is not read by this check")
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def microns(block, box):
    units = block.getDbUnitsPerMicron()
    return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def same(first, second):
    return all(abs(a - b) <= GRID for a, b in zip(first, second))


def side(box, outline):
    x0, y0, x1, y1 = box
    if abs(x0 - outline[0]) <= GRID:
        return "west"
    if abs(x1 - outline[2]) <= GRID:
        return "east"
    if abs(y0 - outline[1]) <= GRID:
        return "south"
    if abs(y1 - outline[3]) <= GRID:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    outline = microns(block, block.getDieArea())
    lef = read_lef(arguments.lef)
    failures = []

    def check(good, text):
        print(("ok   " if good else "FAIL ") + text)
        if not good:
            failures.append(text)

    # outline
    check(lef.get("name") == block.getName(), f"macro {lef.get('name')}, block {block.getName()}")
    check(lef["class"] == "BLOCK", f"class {lef['class']}")
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    check(lef["size"] is not None and same(lef["size"], (width, height)),
          f"size {lef['size']} against the die {width:.3f} x {height:.3f} um")
    check(same(lef.get("origin", (0.0, 0.0)), (0.0, 0.0)) and same(outline[:2], (0.0, 0.0)), "origin at 0 0")

    # signal pins
    signals = {}
    supplies = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            supplies[term.getName()] = term
        else:
            signals[term.getName()] = term
    check(signals.keys() <= lef["pins"].keys(),
          f"{len(signals)} signal ports of the database in the LEF"
          + (f", missing {sorted(signals.keys() - lef['pins'].keys())[:5]}" if not signals.keys() <= lef["pins"].keys() else ""))
    extra = lef["pins"].keys() - signals.keys() - supplies.keys()
    check(not extra, f"no LEF pin outside the database{', found ' + str(sorted(extra)[:5]) if extra else ''}")
    count = collections.Counter()
    wrong = []
    for name, term in sorted(signals.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}[term.getIoType()]
        boxes = [(bpin_box.getTechLayer().getName(), microns(block, bpin_box))
                 for bpin in term.getBPins() for bpin_box in bpin.getBoxes()]
        if pin["direction"] != direction or pin["use"] != "SIGNAL":
            wrong.append(f"{name} {pin['direction']} {pin['use']}, database {direction}")
            continue
        if len(pin["shapes"]) != len(boxes) or not all(
                layer == layer_db and same(box, box_db)
                for (layer, box), (layer_db, box_db) in zip(sorted(pin["shapes"]), sorted(boxes))):
            wrong.append(f"{name} shapes {pin['shapes']}, database {boxes}")
            continue
        for layer, box in pin["shapes"]:
            edge = side(box, outline)
            if edge is None or layer != SIDE_LAYERS[edge]:
                wrong.append(f"{name} {layer} {box} on edge {edge}")
            else:
                count[(edge, layer)] += 1
    check(not wrong, "signal pins match the database, on the outline and on their edge's layer"
          + (": " + "; ".join(wrong[:5]) if wrong else ""))
    print("     pins by edge: " + ", ".join(f"{edge} {layer} {number}" for (edge, layer), number in sorted(count.items())))

    # supply pins against the straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        net = block.findNet(name)
        if pin is None or net is None:
            check(False, f"{name} pin in the LEF and net in the database")
            continue
        straps = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                    straps.append(microns(block, box))
        layers = {layer for layer, _ in pin["shapes"]}
        shapes = sorted(box for _, box in pin["shapes"])
        check(pin["use"] == use and layers == {SUPPLY_LAYER},
              f"{name} USE {pin['use']} on {sorted(layers)}")
        matched = len(shapes) == len(straps) and all(same(a, b) for a, b in zip(shapes, sorted(straps)))
        check(matched and len(shapes) > 0,
              f"{name} pin has the {len(straps)} {SUPPLY_LAYER} shapes of its net, LEF {len(shapes)}")
        widths = collections.defaultdict(list)
        for box in shapes:
            widths[round(box[2] - box[0], 3)].append((box[0] + box[2]) / 2)
        for width, centres in sorted(widths.items()):
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            print(f"     {name}: {len(centres)} shapes {width} um wide, from x {min(centres):.2f} to "
                  f"{max(centres):.2f} um, steps {steps} um")

    # obstructions
    check(sorted(lef["obs"]) == sorted(OBSTRUCTED), f"obstructed layers {sorted(lef['obs'])}")
    for layer in OBSTRUCTED:
        covered = any(box[0] <= outline[0] + GRID and box[1] <= outline[1] + GRID
                      and box[2] >= outline[2] - GRID and box[3] >= outline[3] - GRID
                      for box in lef["obs"].get(layer, []))
        check(covered, f"{layer} obstructed over the whole outline")

    # top layers
    on_chip_layer = [name for name, pin in lef["pins"].items() if any(layer == CHIP_LAYER for layer, _ in pin["shapes"])]
    check(not on_chip_layer and CHIP_LAYER not in lef["obs"], f"nothing on {CHIP_LAYER} in the LEF")
    on_supply_layer = [name for name, pin in lef["pins"].items()
                       if name not in supplies and any(layer == SUPPLY_LAYER for layer, _ in pin["shapes"])]
    check(not on_supply_layer and SUPPLY_LAYER not in lef["obs"], f"only supply pins on {SUPPLY_LAYER} in the LEF")
    stray = collections.Counter()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer == CHIP_LAYER or (layer == SUPPLY_LAYER and net.getName() not in supplies):
                    stray[(net.getName(), layer)] += 1
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in (CHIP_LAYER, SUPPLY_LAYER):
                    stray[(net.getName(), layer.getName())] += 1
    check(not stray, f"the database has no {CHIP_LAYER} shape and no signal on {SUPPLY_LAYER}"
          + (f": {dict(list(stray.items())[:5])}" if stray else ""))

    if failures:
        print(f"check-lef: FAIL, {len(failures)} of the checks above")
        sys.exit(1)
    print("check-lef: pass")


main()

#!/usr/bin/env python3
"""Liberty view of the block from the model of write_timing_model, with the measured difference to
flat timing and a guard added to each arc."""

import argparse
import copy
import re
import sys
from pathlib import Path

from compare_views import group_of, read_slacks

# guard by port group (ns), taken off the chip's slack on top of the measured difference
GUARDS = {
    "samples": 0.005,
    "strobes": 0.005,
    "AHB-Lite inputs": 0.005,
    "AHB-Lite outputs": 0.005,
    "irq": 0.005,
    "scan inputs": 0.005,
    "scan outputs": 0.005,
    "test_mode, scan_en": 0.005,
    "rst_n": 0.005,
    "hresetn": 0.005,
}
SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGES = {"rising_edge", "falling_edge"}
SLEW_TEMPLATE = "constraint_slew"


class Group:
    def __init__(self, head, indent):
        self.head = head
        self.indent = indent
        self.items = []

    def kind(self):
        return self.head.split("(")[0].strip()

    def name(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;", item)
                if match:
                    return match.group(1)
        return None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def write(self, lines):
        lines.append(f"{self.indent}{self.head} {{")
        for item in self.items:
            if isinstance(item, Group):
                item.write(lines)
            else:
                lines.append(item)
        lines.append(f"{self.indent}}}")


def parse(path):
    stack = [Group("root", "")]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        opening = re.match(r"^(\s*)(\w+\s*\([^)]*\))\s*\{\s*$", line)
        if opening:
            group = Group(opening.group(2), opening.group(1))
            stack[-1].items.append(group)
            stack.append(group)
        elif re.match(r"^\s*\}\s*$", line):
            if len(stack) == 1:
                sys.exit(f"views-guard: {path}:{number}: unbalanced brace")
            stack.pop()
        elif "{" in line or "}" in line:
            sys.exit(f"views-guard: {path}:{number}: line not understood: {line.strip()}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"views-guard: {path}: {len(stack) - 1} groups left open")
    return stack[0]


def shift_values(group, amount, limit=None):
    # values("a,b,c") of a table, moved by amount and, for the early copy, kept at or below limit
    for index, item in enumerate(group.items):
        if isinstance(item, str) and "values" in item:
            match = re.match(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$', item)
            if not match:
                sys.exit(f"views-guard: values not understood: {item.strip()}")
            numbers = [float(value) + amount for value in match.group(2).split(",")]
            if limit is not None:
                numbers = [min(value, bound) for value, bound in zip(numbers, limit)]
            group.items[index] = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)
            return numbers
    sys.exit(f"views-guard: no values in {group.head}")


def read_slews(path):
    """Input slews under the constraints' driver, by port and by transition and side."""
    if not path.exists():
        sys.exit(f"views-guard: no {path}")
    slews = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "rise_max", "fall_max", "rise_min", "fall_min"]:
        sys.exit(f"views-guard: {path} does not start with the expected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            values = []
        if len(fields) != 5 or len(values) != 4:
            sys.exit(f"views-guard: {path}:{number}: line not understood")
        slews[fields[0]] = dict(zip(["rise_max", "fall_max", "rise_min", "fall_min"], values))
    return slews


def slew_table(group, slew, low, high):
    # a scalar constraint made a table on the constrained pin's slew: the scalar plus low at no
    # slew and plus high at the driver's
    if not group.head.startswith(f"{group.kind()}(scalar)"):
        sys.exit(f"views-guard: {group.head} is not a scalar")
    base = table(group)
    if len(base) != 1:
        sys.exit(f"views-guard: {group.head} holds {len(base)} values")
    indent = next(item for item in group.items if isinstance(item, str) and "values" in item)
    indent = indent[:len(indent) - len(indent.lstrip())]
    group.head = f"{group.kind()}({SLEW_TEMPLATE})"
    group.items = [f'{indent}index_1("0.00000, {slew:.5f}");',
                   f'{indent}values("{base[0] + low:.5f}, {base[0] + high:.5f}");']


def table(group):
    for item in group.items:
        if isinstance(item, str) and "values" in item:
            return [float(value) for value in re.search(r'"([^"]*)"', item).group(1).split(",")]
    sys.exit(f"views-guard: no values in {group.head}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", type=Path, help="model of write_timing_model")
    parser.add_argument("output", type=Path)
    parser.add_argument("early", type=Path, help="the same model with the early paths' clock-to-output")
    parser.add_argument("--flat", type=Path, nargs=2, required=True, help="flat timing, ideal and sdc drive")
    parser.add_argument("--model", type=Path, nargs=2, required=True, help="the raw model, ideal and sdc drive")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of the comparison, for the derates")
    parser.add_argument("--slews", type=Path, required=True, help="input slews of the raw model under the driver")
    arguments = parser.parse_args()

    text = arguments.sdc.read_text()
    derates = {}
    for way in ("early", "late"):
        match = re.search(rf"set_timing_derate\s+-{way}\s+([0-9.]+)", text)
        if not match:
            sys.exit(f"views-guard: no -{way} derate in {arguments.sdc}")
        derates[way] = float(match.group(1))

    # measured difference, model less flat slack, the larger of the two drives, and each drive's
    difference = {}
    by_drive = ({}, {})
    directions = {}
    for drive, (flat_path, model_path) in enumerate(zip(arguments.flat, arguments.model)):
        flat, flat_ports = read_slacks(flat_path)
        model, model_ports = read_slacks(model_path)
        directions.update(flat_ports)
        for key, slack in flat.items():
            if key in model:
                value = model[key] - slack
            else:
                value = None
            by_drive[drive][key] = value
            if key not in difference or difference[key] is None or (value is not None and value > difference[key]):
                difference[key] = value
    slews = read_slews(arguments.slews)

    root = parse(arguments.raw)
    libraries = root.groups("library")
    cells = libraries[0].groups("cell") if libraries else []
    if len(cells) != 1:
        sys.exit(f"views-guard: no single cell in {arguments.raw}")
    pins = {}

    def collect(group):
        for child in group.groups():
            if child.kind() == "pin":
                pins[child.name()] = child
            if child.kind() in ("pin", "bus"):
                collect(child)

    collect(cells[0])

    # copies of the raw arcs, taken before any change: the early arcs of the outputs, and the
    # other edge's constraint for a bound on an edge that the model leaves out (the assertion of
    # a reset), which then takes that edge's difference
    early_arcs = {}
    for port, pin in pins.items():
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") in EDGES:
                early_arcs.setdefault(port, []).append((timing, copy.deepcopy(timing)))
    for (port, side, transition, clock), value in sorted(difference.items()):
        if value is not None or clock != "bound" or port not in pins:
            continue
        other = "fall" if transition == "rise" else "rise"
        if difference.get((port, side, other, clock)) is None:
            sys.exit(f"views-guard: {port} {side} {transition} to {clock} cannot be compared")
        kinds = SETUP if side == "max" else HOLD
        for timing in pins[port].groups("timing"):
            if timing.attribute("timing_type") in kinds and not timing.groups(f"{transition}_constraint"):
                source = timing.groups(f"{other}_constraint")
                if not source:
                    sys.exit(f"views-guard: {port} has an arc without constraints")
                added = copy.deepcopy(source[0])
                added.head = added.head.replace(other, transition, 1)
                timing.items.append(added)
        difference[(port, side, transition, clock)] = difference[(port, side, other, clock)]

    # the template of the constraints on the constrained pin's slew, after the library's own
    templates = [item for item in libraries[0].groups("lu_table_template")]
    if not templates:
        sys.exit(f"views-guard: no lu_table_template in {arguments.raw}")
    template = Group(f"lu_table_template({SLEW_TEMPLATE})", templates[-1].indent)
    inner = templates[-1].indent + "  "
    template.items = [f"{inner}variable_1 : constrained_pin_transition;", f'{inner}index_1("0.00000, 1.00000");']
    libraries[0].items.insert(libraries[0].items.index(templates[-1]) + 1, template)

    applied = []
    early_shifts = {}
    for (port, side, transition, clock), value in sorted(difference.items()):
        if port not in pins:
            sys.exit(f"views-guard: port {port} of flat timing has no pin in {arguments.raw}")
        pin = pins[port]
        direction = directions[port]
        guard = GUARDS[group_of(port, direction)]
        if value is None:
            sys.exit(f"views-guard: {port} {side} {transition} with {clock} cannot be compared")
        if direction == "input":
            kinds = SETUP if side == "max" else HOLD
            arcs = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") in kinds
                    and (clock == "bound" or timing.attribute("related_pin") == clock)]
            if not arcs:
                sys.exit(f"views-guard: {port} has no {side} arc to {clock} in {arguments.raw}")
            # The port's slew is 0 with no driver and slews[...] with the constraints' one. Where
            # the driver adds to the difference, the constraint becomes a table on that slew with
            # each drive's own difference, since one value would leave the other drive as
            # pessimistic as the two drives part.
            ideal = by_drive[0].get((port, side, transition, clock))
            driven = by_drive[1].get((port, side, transition, clock))
            slew = slews.get(port, {}).get(f"{transition}_{side}")
            for timing in arcs:
                for constraint in timing.groups(f"{transition}_constraint"):
                    if ideal is None or driven is None or slew is None or slew < 0.002 or driven <= ideal:
                        shift_values(constraint, value + guard)
                    else:
                        slew_table(constraint, slew, ideal + guard, driven + guard)
        else:
            arcs = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") in EDGES
                    and (clock == "bound" or timing.attribute("related_pin") == clock)]
            if not arcs:
                sys.exit(f"views-guard: {port} has no arc from {clock} in {arguments.raw}")
            if side == "max":
                for timing in arcs:
                    for delay in timing.groups(f"cell_{transition}"):
                        shift_values(delay, (value + guard) / derates["late"])
            else:
                early_shifts[(port, clock, transition)] = (value + guard) / derates["early"]
        applied.append((port, side, transition, clock))

    # earliest clock-to-output, in a library of its own that the chip reads with -min
    # write_timing_model writes the late paths alone, and OpenSTA keeps only the first of two
    # arcs between the same pins, so the early delays cannot share the file.
    for port, arcs in early_arcs.items():
        for late, early in arcs:
            clock = late.attribute("related_pin")
            for transition in ("rise", "fall"):
                amount = early_shifts.get((port, clock, transition))
                if amount is None:
                    sys.exit(f"views-guard: {port} earliest {transition} from {clock} cannot be compared")
                for delay, bound in zip(early.groups(f"cell_{transition}"), late.groups(f"cell_{transition}")):
                    shift_values(delay, -amount, limit=table(bound))

    header = [
        "/* Written by scripts/views_guard.py from the model of write_timing_model. Each arc carries",
        "   the difference between the model and flat timing of the routed block, measured by",
        "   scripts/compare_views.tcl with the chip's derates (-early %.2f, -late %.2f) and the ports" % (derates["early"], derates["late"]),
        "   driven by no cell and as in the constraints, the larger of the two, plus a guard. An input",
        "   constraint that the driver makes larger is a table on the pin's slew instead, with each",
        "   drive's own difference.",
        "   Guard by port group (ns):",
    ] + [f"     {name:<20} {value:.3f}" for name, value in GUARDS.items()]
    write(root, arguments.output, header + [
        f"   The earliest clock-to-output is in {arguments.early.name}, read with read_liberty -min. */"])
    name = libraries[0].name()
    libraries[0].head = libraries[0].head.replace(name, f"{name}_early", 1)
    for port, arcs in early_arcs.items():
        pin = pins[port]
        for late, early in arcs:
            pin.items[pin.items.index(late)] = early
    write(root, arguments.early, header + [
        f"   This file holds the earliest clock-to-output, for read_liberty -min beside {arguments.output.name}. */"])
    print(f"views-guard: wrote {arguments.output} and {arguments.early}, {len(applied)} arcs from flat timing")


def write(root, path, header):
    lines = list(header)
    for item in root.items:
        if isinstance(item, Group):
            item.write(lines)
        else:
            lines.append(item)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

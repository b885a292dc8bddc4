#!/usr/bin/env python3
"""Cells and area by unit of the synthesized netlist, as a reStructuredText table."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = PDK / "sg13g2_sram" / "lib"

PIPELINE = ["u_frontend", "u_fft", "u_rotator", "u_subcarrier", "u_minislot_acc", "u_modem_acc",
            "u_tracker", "u_regs", "u_cdc", "u_ahb"]

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\($")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as stream:
        for line in stream:
            found = CELL.match(line)
            if found:
                name = found.group(1)
                continue
            found = AREA.match(line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = collections.defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in ("module", "wire", "input", "output"):
                modules[current].append((found.group(1), found.group(2)))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist, 1_2_yosys.v")
    parser.add_argument("--top", default="upa")
    parser.add_argument("--expand", nargs="*", default=["u_fft"],
                        help="units whose parts get rows of their own")
    parser.add_argument("--order", nargs="*", default=PIPELINE, help="units in the order of the table")
    parser.add_argument("--smallest", type=int, default=100, help="fewest cells of a part with a row")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_size: no module {arguments.top} in {arguments.netlist}")
    areas = liberty_areas(CELL_LIBERTY)
    used = {cell for instances in modules.values() for cell, _ in instances}
    for cell in sorted(used):
        if cell.startswith("RM_IHPSG13_") and cell not in areas:
            areas.update(liberty_areas(SRAM_LIBERTY / f"{cell}_slow_1p08V_125C.lib"))

    totals = {}

    def size(module):
        if module not in totals:
            cells = macros = 0
            area = macro_area = 0.0
            for cell, _ in modules[module]:
                if cell in modules:
                    inner = size(cell)
                    cells += inner[0]
                    area += inner[1]
                    macros += inner[2]
                    macro_area += inner[3]
                elif cell in areas:
                    if cell.startswith("RM_IHPSG13_"):
                        macros += 1
                        macro_area += areas[cell]
                    else:
                        cells += 1
                        area += areas[cell]
                else:
                    sys.exit(f"unit_size: {cell} in {module} is neither a module nor a Liberty cell")
            totals[module] = (cells, area, macros, macro_area)
        return totals[module]

    units = modules[arguments.top]
    units.sort(key=lambda unit: arguments.order.index(unit[1]) if unit[1] in arguments.order else len(arguments.order))
    rows = []
    for cell, name in units:
        rows.append((f"``{name}``", size(cell) if cell in modules else leaf(cell, areas), True))
        if cell in modules and name in arguments.expand:
            # clock gates and other small parts go in with the unit's own cells
            inner = sorted(((child, size(kind)) for kind, child in modules[cell]
                            if kind in modules and size(kind)[0] >= arguments.smallest), key=stage_order)
            rows.extend((f"``{name}/{child}``", figures, False) for child, figures in inner)
            own = [size(kind) if kind in modules else leaf(kind, areas) for kind, _ in modules[cell]
                   if kind not in modules or size(kind)[0] < arguments.smallest]
            rows.append((f"``{name}``, other cells", tuple(map(sum, zip(*own))) if own else (0, 0.0, 0, 0.0), False))
    total = size(arguments.top)
    parts = sum(figures[0] for _, figures, unit in rows if unit)
    if parts != total[0]:
        sys.exit(f"unit_size: the units add up to {parts} cells, the top to {total[0]}")

    print(".. list-table:: Cells and area by unit")
    print("   :header-rows: 1")
    print()
    print_row(("unit", "cells", "cell area (um2)", "SRAMs", "SRAM area (um2)"))
    for label, (cells, area, macros, macro_area), _ in rows + [("total", total, True)]:
        print_row((label, f"{cells:,}", f"{area:,.0f}", str(macros) if macros else "",
                   f"{macro_area:,.0f}" if macros else ""))


def leaf(cell, areas):
    if cell not in areas:
        sys.exit(f"unit_size: {cell} is neither a module nor a Liberty cell")
    if cell.startswith("RM_IHPSG13_"):
        return (0, 0.0, 1, areas[cell])
    return (1, areas[cell], 0, 0.0)


def stage_order(row):
    numbers = re.findall(r"\d+", row[0].rsplit("/", 1)[-1])
    return (re.sub(r"\d+", "", row[0]), int(numbers[0]) if numbers else -1)


def print_row(values):
    first, *rest = values
    print(f"   * - {first}")
    for value in rest:
        print(f"     - {value}".rstrip())


if __name__ == "__main__":
    main()

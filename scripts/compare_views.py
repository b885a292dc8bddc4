#!/usr/bin/env python3
"""Liberty views of the block against flat timing of the routed block, arc by arc, with the
bounds of the hand-off, as reStructuredText."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("samples", "input", ["smp_i[*]", "smp_q[*]", "smp_valid"]),
    ("strobes", "input", ["stb_*"]),
    ("AHB-Lite inputs", "input", ["ahb_*"]),
    ("AHB-Lite outputs", "output", ["ahb_*"]),
    ("irq", "output", ["irq"]),
    ("scan inputs", "input", ["scan_in_*"]),
    ("scan outputs", "output", ["scan_out_*"]),
    ("test_mode, scan_en", "input", ["test_mode", "scan_en"]),
    ("rst_n", "input", ["rst_n"]),
    ("hresetn", "input", ["hresetn"]),
]
FIGURES = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock-to-output, latest",
    ("output", "min"): "clock-to-output, earliest",
}
CORNERS = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}
MODES = ["func", "shift"]
DRIVES = {"ideal": "no driver", "sdc": "sg13g2_buf_4"}
COLUMNS = ["port", "direction", "side", "transition", "clock", "slack", "arrival", "required", "bounded"]

# model less flat slack (ns): above the first the model is optimistic, below the second pessimistic
OPTIMISTIC = 0.010
PESSIMISTIC = -0.100


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*"))
                                                for pattern in patterns):
            return name
    sys.exit(f"compare-views: port {port} is in no group")


def read_slacks(path):
    """Worst slack by (port, side, transition, clock), and the direction of every port."""
    if not path.exists():
        sys.exit(f"compare-views: no {path}")
    slacks = {}
    ports = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != COLUMNS:
            sys.exit(f"compare-views: {path} does not start with the expected header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS) or row[1] not in ("input", "output"):
                sys.exit(f"compare-views: {path}:{number}: line not understood")
            port, direction, side, transition, clock, slack = row[:6]
            ports[port] = direction
            if side == "-":
                continue
            try:
                slacks[(port, side, transition, clock)] = float(slack)
            except ValueError:
                sys.exit(f"compare-views: {path}:{number}: slack {slack} is no number")
            if side not in ("max", "min") or transition not in ("rise", "fall"):
                sys.exit(f"compare-views: {path}:{number}: line not understood")
    if not ports:
        sys.exit(f"compare-views: no port in {path}")
    return slacks, ports


def print_row(values):
    first, *rest = values
    print(f"   * - {first}")
    for value in rest:
        print(f"     - {value}".rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of make views; the TSV files are in its compare/")
    parser.add_argument("--model", default="model", help="model, or raw for the models of write_timing_model")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--report", action="store_true", help="write the table and exit 0 whatever the bounds")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            for drive in DRIVES:
                name = f"{corner}_{mode}_{drive}"
                flat, flat_ports = read_slacks(arguments.views / "compare" / f"flat_{name}.tsv")
                model, model_ports = read_slacks(arguments.views / "compare" / f"{arguments.model}_{name}.tsv")
                for port in sorted(flat_ports.keys() ^ model_ports.keys()):
                    failures.append(f"{name}: port {port} is only on one side")
                found = {}
                for key in sorted(flat.keys() | model.keys()):
                    port, side, transition, clock = key
                    if key not in model or key not in flat:
                        where = "flat timing" if key in flat else "the model"
                        failures.append(f"{name}: {port} {side} {transition} with {clock} is only in {where}")
                        continue
                    difference = model[key] - flat[key]
                    direction = flat_ports[port]
                    group = (group_of(port, direction), FIGURES[(direction, side)])
                    entry = found.setdefault(group, {"count": 0, "high": None, "low": None})
                    entry["count"] += 1
                    if entry["high"] is None or difference > entry["high"][0]:
                        entry["high"] = (difference, f"{port} {transition} {clock}")
                    if entry["low"] is None or difference < entry["low"][0]:
                        entry["low"] = (difference, f"{port} {transition} {clock}")
                    if difference > OPTIMISTIC:
                        failures.append(f"{name}: {port} {side} {transition} with {clock}: model slack "
                                        f"{model[key]:.4f}, flat {flat[key]:.4f}, optimistic by {difference:.4f} ns")
                    elif difference < PESSIMISTIC:
                        failures.append(f"{name}: {port} {side} {transition} with {clock}: model slack "
                                        f"{model[key]:.4f}, flat {flat[key]:.4f}, pessimistic by {-difference:.4f} ns")
                for group_name, direction, _ in GROUPS:
                    figures = [figure for (group, figure) in found if group == group_name]
                    for figure in [value for value in FIGURES.values() if value in figures]:
                        entry = found[(group_name, figure)]
                        rows.append([CORNERS[corner], mode, DRIVES[drive], group_name, figure, entry["count"],
                                     f"{entry['high'][0]:+.3f}", entry["high"][1],
                                     f"{entry['low'][0]:+.3f}", entry["low"][1]])
                    if not figures:
                        rows.append([CORNERS[corner], mode, DRIVES[drive], group_name, "no arc, no path",
                                     0, "", "", "", ""])

    label = "write_timing_model" if arguments.model == "raw" else "hand-off"
    print(f".. list-table:: Model less flat slack, {label} views (generated by scripts/compare_views.py)")
    print("   :header-rows: 1")
    print()
    print_row(["corner", "mode", "port drive", "ports", "figure", "arcs", "largest (ns)", "at",
               "smallest (ns)", "at"])
    for row in rows:
        print_row(row)
    print()
    if failures:
        for failure in failures:
            print(f"compare-views: {failure}", file=sys.stderr)
        print(f"compare-views: {len(failures)} arcs outside {OPTIMISTIC:+.3f} to {PESSIMISTIC:+.3f} ns "
              "or without a counterpart", file=sys.stderr)
        if not arguments.report:
            sys.exit(1)
    else:
        print(f"compare-views: every arc within {OPTIMISTIC:+.3f} to {PESSIMISTIC:+.3f} ns", file=sys.stderr)


if __name__ == "__main__":
    main()

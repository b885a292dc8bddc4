#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LATENCY_LIMIT = 2112
RUNS = ["workload", "irregular"]
PERIOD_NS = "8.695"

SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]

FIGURE_LINE = re.compile(r"^FIGURE latency_samples (\d+)\s*$")
RANGE_LINE = re.compile(r"^LATENCY smallest (\d+) largest (\d+)\s*$")
RANGE_FAIL = re.compile(r"latency from (\d+) to (\d+) slots")


def build(rtl, bench, out):
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [rtl / "upa_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "upa_pkg.sv")
    sources += [sram / name for name in SRAM_MODELS]
    sources += [Path("tests/models/sg13g2_slgcp_1.v"), bench / "upa_tb_ahb_master.sv", bench / "upa_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-DFUNCTIONAL", "-j", "8", "--top-module", "upa_tb", "--Mdir", str(out / "obj"),
               "-o", "upa_tb"] + [str(p) for p in sources]
    print(f"check_latency: building upa_tb from {rtl} and {bench} with Verilator")
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("\n".join((out / "build.log").read_text().splitlines()[-20:]))
        return None
    return out / "obj" / "upa_tb"


def case_records(name):
    records = set()
    for line in Path(f"tests/cases/{name}.txt").read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            records.add(words[0])
    return records


def check_run(binary, name, out):
    problems = []
    command = [str(binary), f"+test={name}", f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = timeout.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        status = "timeout"
    (out / f"run_{name}.log").write_text(text)

    # Verilator's own report lines start with "- " and come after the bench's last line
    lines = [line.strip() for line in text.splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""
    if status != 0:
        problems.append(f"exit status {status}")
    if last != "BENCH PASS":
        problems.append(f"last line is '{last}', not BENCH PASS")
    for line in bench_lines:
        if line.startswith("BENCH FAIL"):
            problems.append(line)

    records = case_records(name)
    if not records & {"latency", "figures"}:
        problems.append("case has no latency or figures record, so the bench never reads LATENCY")

    largest = None
    figures = [int(m.group(1)) for m in map(FIGURE_LINE.match, lines) if m]
    if "figures" in records and not figures:
        problems.append("line 'FIGURE latency_samples N' missing")
    for value in figures:
        largest = value if largest is None else max(largest, value)

    ranges = [(int(m.group(1)), int(m.group(2))) for m in map(RANGE_LINE.match, lines) if m]
    ranges += [(int(m.group(1)), int(m.group(2))) for m in (RANGE_FAIL.search(line) for line in lines) if m]
    ranges = sorted(set(ranges))
    for smallest, value in ranges:
        if smallest != value:
            problems.append(f"smallest latency {smallest} differs from largest {value}")
        largest = value if largest is None else max(largest, value)

    if largest is not None and largest > LATENCY_LIMIT:
        problems.append(f"latency {largest} slots exceeds {LATENCY_LIMIT}")
    if largest == 0:
        problems.append("latency 0, no symbol measured")

    problems = list(dict.fromkeys(problems))
    shown = "not printed" if largest is None else f"{largest} slots"
    smallest_shown = "not printed" if not ranges else ", ".join(f"{s} to {v}" for s, v in ranges)
    print(f"check_latency: {name}: last line '{last}', largest latency {shown}, "
          f"smallest to largest {smallest_shown}")
    for problem in problems:
        print(f"check_latency: {name}: FAIL {problem}")
    return problems, largest, bool(ranges)


def main():
    parser = argparse.ArgumentParser(description="Build upa_tb with Verilator and check the symbol latency "
                                                 f"of the {' and '.join(RUNS)} runs against {LATENCY_LIMIT} slots.")
    parser.add_argument("--rtl", default="rtl", help="RTL directory (default rtl)")
    parser.add_argument("--tb", default="tb", help="testbench directory (default tb)")
    parser.add_argument("--out", default="build/checks/latency", help="build directory")
    args = parser.parse_args()
    os.chdir(ROOT)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = build(Path(args.rtl), Path(args.tb), out)
    if binary is None:
        print(f"check_latency: FAIL, build error (see {out / 'build.log'})")
        return 1

    failed = False
    values = []
    ranged = True
    for name in RUNS:
        problems, largest, printed = check_run(binary, name, out)
        failed |= bool(problems)
        ranged &= printed
        if largest is not None:
            values.append(largest)

    if not ranged:
        print("check_latency: note, the bench prints no smallest latency, so smallest equal to largest "
              "rests on its own LATENCY check in the runs that pass")
    if failed:
        print(f"check_latency: FAIL (logs in {out})")
        return 1
    print(f"check_latency: PASS, largest latency {max(values)} of at most {LATENCY_LIMIT} slots, "
          f"runs {', '.join(RUNS)} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

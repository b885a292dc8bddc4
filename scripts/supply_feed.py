import argparse
import csv
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# the sign-off counts the drop against the typical corner's 1.2 V
VOLTS = 1.2
LIMIT_PCT = 3.0
BLOCK_PITCH = 50.4


def fail(message):
    print(f"supply_feed: {message}", file=sys.stderr)
    sys.exit(1)


def cases():
    # groups of cases that share one OpenROAD session: label, cut model, chip strap width, cases
    runs = [("full", "ideal", 2.2, ["full"])]

    # across, at odd eighths of the pitch
    # From 1,600 um on a net may have a single chip strap over the block. The edge cases put a
    # strap 7 um short of a full pitch, so the one before it falls just below the block and the
    # bottom of the block is fed from one side only, for VDD and then for VSS.
    pitches = (50, 100, 200, 400, 800, 1600, 2000, 2400)
    for pitch in pitches:
        specs = [f"across {pitch} {pitch * eighths / 8:g}" for eighths in (1, 3, 5, 7)]
        edges = [f"across {pitch} {pitch - 7:g}", f"across {pitch} {pitch / 2 - 7:g}"] if pitch in (1600, 2000) else []
        runs.append((f"across {pitch} ideal", "ideal", 2.2, specs + edges))
        runs.append((f"across {pitch} kit", "kit", 2.2, [f"across {pitch} {pitch * 3 / 8:g}"] + edges))

    for pitch in (400, 1600):
        runs.append((f"across {pitch} wide", "ideal", 10.0, [f"across {pitch} {pitch * 3 / 8:g}"]))

    # parallel, on the block's own strap positions: VDD at 70.56, VSS 25.2 um to its left
    for count in (1, 2, 4, 8):
        pitch = BLOCK_PITCH * count
        runs.append((f"parallel {pitch:g}", "ideal", 2.2, [f"parallel {pitch:g} 70.56 -25.2"]))
    return runs


def run(job, args, logs):
    label, via, width, specs = job
    results = {}
    for net in ("VDD", "VSS"):
        stem = f"{label.replace(' ', '_')}_{net}"
        out = os.path.join(args.out, stem)
        env = dict(os.environ, FEED_ODB=args.odb, FEED_POWER=args.power, FEED_LEF=args.lef,
                   FEED_NET=net, FEED_VOLTS=str(VOLTS), FEED_OUT=out, FEED_WIDTH=str(width),
                   FEED_VIA=via, FEED_CASES=" ".join("{" + spec + "}" for spec in specs))
        log = os.path.join(logs, stem + ".log")
        start = time.time()
        with open(log, "w") as stream:
            code = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                    os.path.join(HERE, "supply_feed.tcl")],
                                   env=env, stdout=stream, stderr=subprocess.STDOUT)
        if code != 0:
            raise RuntimeError(f"{stem}: openroad exited with {code}, see {log}")
        with open(os.path.join(out, net + ".tsv")) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if len(rows) != len(specs):
            raise RuntimeError(f"{stem}: {len(rows)} results for {len(specs)} cases, see {log}")
        for row in rows:
            row["via"] = via
        results[net] = rows
        print(f"{stem}: {len(rows)} cases in {time.time() - start:.0f} s", flush=True)
    return results


def summarize(rows):
    # worst over the offsets for each pitch and setting
    worst = {}
    for row in rows:
        key = (row["orientation"], float(row["pitch_um"]), float(row["width_um"]), row["via"], row["net"])
        if key not in worst or float(row["worst_mv"]) > float(worst[key]["worst_mv"]):
            worst[key] = row
    lines = []
    passing = []
    for key in sorted(worst, key=lambda item: (item[0], item[3], item[2], item[1], item[4])):
        row = worst[key]
        offsets = sorted({r["offset_um"] for r in rows
                          if (r["orientation"], float(r["pitch_um"]), float(r["width_um"]), r["via"], r["net"]) == key})
        verdict = "within" if float(row["worst_pct"]) <= LIMIT_PCT else "over"
        lines.append(f"{key[0]:9} pitch {key[1]:7g} width {key[2]:4g} via {key[3]:5} {key[4]}: "
                     f"{float(row['worst_mv']):8.3f} mV {float(row['worst_pct']):7.4f} % {verdict} "
                     f"at {row['instance']} ({row['x_um']}, {row['y_um']}), offsets {' '.join(offsets)}")
    # largest pitch up to which every pitch keeps the limit on both nets
    for pitch in sorted({key[1] for key in worst if key[0] == "across" and key[2] == 2.2 and key[3] == "ideal"}):
        nets = [worst[key] for key in worst if key[:4] == ("across", pitch, 2.2, "ideal")]
        if len(nets) != 2 or any(float(row["worst_pct"]) > LIMIT_PCT for row in nets):
            break
        passing.append(pitch)
    lines.append(f"largest across pitch within {LIMIT_PCT:g} % on both nets (2.2 um straps, ideal cuts): "
                 + (f"{max(passing):g} um" if passing else "none"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                                                      "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run only the groups whose label starts with this")
    args = parser.parse_args()
    for path in (args.odb, args.power, args.lef):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)

    jobs = [job for job in cases() if not args.only or job[0].startswith(args.only)]
    if not jobs:
        fail(f"no group matches {args.only}")
    start = time.time()
    rows = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, job, args, logs) for job in jobs]
        errors = []
        for future in futures:
            try:
                for net_rows in future.result().values():
                    rows.extend(net_rows)
            except (RuntimeError, OSError) as error:
                errors.append(str(error))
    if errors:
        fail("; ".join(errors))

    columns = ["net", "orientation", "pitch_um", "offset_um", "shift_um", "width_um", "via", "feeds",
               "cuts", "worst_mv", "worst_pct", "instance", "x_um", "y_um", "seconds"]
    with open(os.path.join(args.out, "drop.tsv"), "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in columns) + "\n")

    lines = summarize(rows)
    lines.append(f"elapsed {time.time() - start:.0f} s")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
CONSTRAINTS = ("setup", "hold", "recovery", "removal", "min_pulse_width", "minimum_period", "skew", "nochange")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


def fail(message):
    print(f"library-revision: {message}", file=sys.stderr)
    sys.exit(1)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r} at token {position}, found {token!r}")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        return tokens[position]

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(take())
                take(";")
                group.attributes[name] = unquote(" ".join(words))
                continue
            take("(")
            args = []
            while peek() != ")":
                word = take()
                if word != ",":
                    args.append(unquote(word))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.complex[name].append(args)

    name = take()
    take("(")
    args = [unquote(take())]
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    take("}")
    if position != len(tokens):
        fail(f"{path}: {len(tokens) - position} tokens after the library group")
    return library


def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'^&*+|]|\s+", text)
    if "".join(tokens) != text:
        fail(f"cannot read the function {text!r}")
    tokens = [token if not token.isspace() else " " for token in tokens]
    position = 0

    def peek():
        while position < len(tokens) and tokens[position] == " " and not joins():
            skip()
        return tokens[position] if position < len(tokens) else None

    def skip():
        nonlocal position
        position += 1

    def joins():
        # a space between two operands is an AND
        before = tokens[position - 1] if position else None
        after = next((token for token in tokens[position:] if token != " "), None)
        return before not in (None, "(", "!", "^", "&", "*", "+", "|") and after not in (None, ")", "'", "^", "&", "*", "+", "|")

    def operand():
        token = peek()
        if token == "!":
            skip()
            return ("not", operand())
        if token == "(":
            skip()
            node = disjunction()
            if peek() != ")":
                fail(f"unbalanced function {text!r}")
            skip()
        elif token is None or token in ")'^&*+| ":
            fail(f"cannot read the function {text!r}")
        else:
            skip()
            node = ("const", token == "1") if token in "01" else ("var", token)
        while peek() == "'":
            skip()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            skip()
            node = ("xor", node, operand())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*", " "):
            skip()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            skip()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if peek() is not None:
        fail(f"cannot read the function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    first, second = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def equivalent(first, second):
    trees = [expression(first), expression(second)]
    names = sorted(variables(trees[0]) | variables(trees[1]))
    for number in range(1 << len(names)):
        values = {name: bool(number >> bit & 1) for bit, name in enumerate(names)}
        if evaluate(trees[0], values) != evaluate(trees[1], values):
            return False
    return True


LOGIC = ("function", "three_state", "next_state", "clocked_on", "clear", "preset", "enable", "data_in", "state_function")


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def table(group):
    values = numbers(group.complex["values"][0]) if "values" in group.complex else []
    axes = tuple(tuple(numbers(group.complex[index][0])) if index in group.complex else ()
                 for index in ("index_1", "index_2", "index_3"))
    return axes, values


def arc_kind(timing_type, table_name):
    if table_name in ("rise_constraint", "fall_constraint"):
        for kind in CONSTRAINTS:
            if timing_type.startswith(kind):
                return kind
        return "constraint"
    if table_name in ("cell_rise", "cell_fall"):
        return "delay"
    if table_name in ("rise_transition", "fall_transition"):
        return "transition"
    return None


# cell data by kind, each item a key and either a number, a list of numbers or a text
def cell_data(cell):
    data = collections.defaultdict(dict)
    data["area"]["area"] = float(cell.attributes.get("area", "nan"))
    if "cell_leakage_power" in cell.attributes:
        data["leakage"]["cell"] = float(cell.attributes["cell_leakage_power"])
    groups = list(cell.groups)
    for test in (group for group in cell.groups if group.kind == "test_cell"):
        for group in test.groups:
            if group.kind in ("ff", "latch"):
                twin = Group("test_cell " + group.kind, group.args)
                twin.attributes = group.attributes
                groups.append(twin)
    for group in groups:
        if group.kind == "leakage_power":
            data["leakage"][group.attributes.get("when", "")] = float(group.attributes["value"])
        elif group.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "test_cell ff", "test_cell latch"):
            for name, value in group.attributes.items():
                data["function"][f"{group.kind} {name}"] = value
        elif group.kind in ("pin", "bus"):
            pin = group.name()
            for name in ("direction", "function", "three_state", "clock", "nextstate_type"):
                if name in group.attributes:
                    data["function"][f"{pin} {name}"] = group.attributes[name]
            for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if name in group.attributes:
                    data["pin capacitance"][f"{pin} {name}"] = float(group.attributes[name])
            # the timer takes a range's lower bound for early paths and its upper bound for late ones
            for name in ("rise_capacitance_range", "fall_capacitance_range"):
                for bound, value in zip(("lower", "upper"), group.complex.get(name, [[]])[0]):
                    data[f"capacitance range {bound}"][f"{pin} {name}"] = float(value)
            for name in ("max_capacitance", "max_transition", "min_capacitance"):
                if name in group.attributes:
                    data["limits"][f"{pin} {name}"] = float(group.attributes[name])
            seen = collections.Counter()
            for power in group.groups:
                if power.kind != "internal_power":
                    continue
                key = (pin, power.attributes.get("related_pin", ""), power.attributes.get("when", ""))
                seen[key] += 1
                for lookup in power.groups:
                    label = " ".join(part for part in key if part) + f" #{seen[key]} {lookup.kind}"
                    data["internal power"][label] = table(lookup)
            for timing in group.groups:
                if timing.kind != "timing":
                    continue
                key = (pin, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
                seen[key] += 1
                for lookup in timing.groups:
                    kind = arc_kind(key[2], lookup.kind)
                    if kind is None:
                        continue
                    label = " ".join(part for part in key if part) + f" #{seen[key]} {lookup.kind}"
                    data[kind][label] = table(lookup)
    return data


def compare(old, new):
    # worst absolute and worst relative difference, each with its old and new value, and the
    # mean relative change over all entries
    found = {"entries": 0, "differ": 0, "abs": (0.0, None, None, ""), "rel": (0.0, None, None, ""),
             "sum_rel": 0.0, "rel_entries": 0, "axes": 0, "text": 0, "notation": 0, "missing": 0}
    for key in sorted(set(old) | set(new)):
        if key not in old or key not in new:
            found["missing"] += 1
            continue
        before, after = old[key], new[key]
        if isinstance(before, str) or isinstance(after, str):
            found["entries"] += 1
            if before != after:
                found["differ"] += 1
                if key.split()[-1] in LOGIC and equivalent(before, after):
                    found["notation"] += 1
                else:
                    found["text"] += 1
            continue
        if isinstance(before, tuple):
            (axes_before, before), (axes_after, after) = before, after
            if axes_before != axes_after or len(before) != len(after):
                found["axes"] += 1
                continue
        else:
            before, after = [before], [after]
        for first, second in zip(before, after):
            found["entries"] += 1
            difference = second - first
            if difference != 0:
                found["differ"] += 1
            if abs(difference) > abs(found["abs"][0]):
                found["abs"] = (difference, first, second, key)
            if first != 0:
                relative = difference / abs(first)
                found["sum_rel"] += relative
                found["rel_entries"] += 1
                if abs(relative) > abs(found["rel"][0]):
                    found["rel"] = (relative, first, second, key)
    return found


def instances(netlist, cells):
    counts = collections.Counter()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
            if match and match.group(1) in cells:
                counts[match.group(1)] += 1
    if not counts:
        fail(f"{netlist}: no instance of a library cell")
    return counts


def cells(options):

    libraries = [parse(path) for path in (options.old, options.new)]
    revisions = [library.attributes.get("revision", "?").replace("$Revision:", "").strip(" $") for library in libraries]
    cells = [{group.name(): group for group in library.groups if group.kind == "cell"} for library in libraries]
    if not cells[0] or not cells[1]:
        fail("a library without cells")
    used = instances(options.netlist, set(cells[0]) | set(cells[1]))

    rows = []
    for name in sorted(set(cells[0]) | set(cells[1])):
        if name not in cells[0] or name not in cells[1]:
            rows.append([name, "presence only in " + ("old" if name in cells[0] else "new")] + [""] * 15 + [str(used[name])])
            continue
        old, new = cell_data(cells[0][name]), cell_data(cells[1][name])
        for kind in sorted(set(old) | set(new)):
            found = compare(old.get(kind, {}), new.get(kind, {}))
            if not (found["differ"] or found["axes"] or found["missing"]):
                continue
            mean = found["sum_rel"] / found["rel_entries"] if found["rel_entries"] else 0.0
            rows.append([name, kind, str(found["entries"]), str(found["differ"]),
                         f"{found['abs'][0]:.6g}", f"{found['abs'][1]}", f"{found['abs'][2]}",
                         f"{found['rel'][0]:.5f}", f"{found['rel'][1]}", f"{found['rel'][2]}",
                         f"{mean:.6f}", str(found["axes"]), str(found["missing"]), str(found["text"]),
                         str(found["notation"]), found["abs"][3], found["rel"][3], str(used[name])])

    header = ["cell", "kind", "entries", "differ", "max_abs", "abs_old", "abs_new", "max_rel", "rel_old", "rel_new",
              "mean_rel", "axes_differ", "missing", "text_differs", "same_logic", "abs_item", "rel_item", "instances"]
    with open(options.table, "w") as stream:
        print("\t".join(header), file=stream)
        for row in rows:
            print("\t".join(row), file=stream)

    library_keys = set(libraries[0].attributes) | set(libraries[1].attributes)
    changed = sorted(key for key in library_keys
                     if libraries[0].attributes.get(key) != libraries[1].attributes.get(key))
    print(f"{libraries[0].name()}: revision {revisions[0]} against {revisions[1]}, "
          f"{len(cells[0])} and {len(cells[1])} cells")
    print(f"library attributes that differ: {', '.join(changed) or 'none'}")
    print(f"netlist: {len(used)} library cells, {sum(used.values())} instances")

    # by kind, over all cells and over the cells in use
    kinds = collections.defaultdict(list)
    for row in rows:
        kinds[row[1]].append(row)
    for kind, group in sorted(kinds.items()):
        in_use = [row for row in group if int(row[-1])]
        print(f"{kind}: {len(group)} cells differ, {len(in_use)} of them in the netlist "
              f"({sum(int(row[-1]) for row in in_use)} instances)")
        if kind.startswith("presence"):
            print(f"  {', '.join(row[0] for row in group)}")
            continue
        if kind == "function":
            logic = [row[0] for row in group if int(row[13]) or int(row[12])]
            print(f"  {sum(int(row[14]) for row in group)} expressions written differently with the same logic; "
                  f"other logic or missing: {', '.join(logic) or 'none'}")
            continue
        for label, rank in (("all", group), ("in use", in_use)):
            if not rank:
                continue
            worst_abs = max(rank, key=lambda row: abs(float(row[4])))
            worst_rel = max(rank, key=lambda row: abs(float(row[7])))
            print(f"  {label}: largest absolute {float(worst_abs[4]):+.6g} on {worst_abs[0]} {worst_abs[15]} "
                  f"({worst_abs[5]} to {worst_abs[6]}), largest relative {float(worst_rel[7]):+.2%} on {worst_rel[0]} "
                  f"{worst_rel[16]} ({worst_rel[8]} to {worst_rel[9]})")
        structural = sum(int(row[11]) + int(row[12]) + int(row[13]) for row in group)
        if structural:
            print(f"  {structural} items with other axes, missing on one side or of other text")
    for row in rows:
        if not row[1].startswith("presence") and row[1] != "function" and int(row[-1]):
            print(f"  {row[0]} ({row[-1]} instances) {row[1]}: {row[3]} of {row[2]} entries differ, "
                  f"largest {float(row[4]):+.6g} at {row[15]}, largest relative {float(row[7]):+.2%} at {row[16]}, "
                  f"mean {float(row[10]):+.3%}")

def read_table(path):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream]
    except OSError as error:
        fail(str(error))
    if len(lines) < 2:
        fail(f"{path}: no rows")
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def instances_of(path, cell):
    return {row["pin"].rsplit("/", 1)[0] for row in path if row["cell"].split("/")[-1] == cell}


def slack(options):
    # figures of both revisions, the sign-off's own beside the first
    signoff = {}
    if options.signoff:
        with open(options.signoff) as stream:
            signoff = json.load(stream)["figures"]
    used = {}
    for path in options.cells:
        for row in read_table(path):
            if row["kind"] not in ("internal power", "leakage", "area", "function") and int(row["instances"] or 0):
                used.setdefault(path, {}).setdefault(row["cell"], []).append(row["kind"])
    print("\t".join(["mode", "corner", "side", "signoff", options.names[0], options.names[1], "change",
                     "endpoints", "worse_1ps", "better_1ps", "largest_loss", "negative"]))
    worst = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            runs = []
            for name in options.names:
                directory = f"{options.build}/{name}/{mode}/{corner}"
                summary = read_table(f"{directory}/summary.tsv")[0]
                ends = {}
                for row in read_table(f"{directory}/endpoints.tsv"):
                    key = (row["side"], row["role"], row["endpoint"])
                    ends[key] = min(float(row["slack"]), ends.get(key, float("inf")))
                runs.append((summary, ends, read_table(f"{directory}/paths.tsv")))
            (first, first_ends, _), (second, second_ends, paths) = runs
            if set(first_ends) != set(second_ends):
                fail(f"{mode} {corner}: the revisions time different endpoints")
            for side, column in (("max", "setup_slack_ns"), ("min", "hold_slack_ns")):
                figure = f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{first['corner']}_ns"
                changes = [second_ends[key] - first_ends[key] for key in first_ends if key[0] == side]
                print("\t".join([mode, first["corner"], "setup" if side == "max" else "hold",
                                 f"{signoff[figure]:.6f}" if figure in signoff else "-",
                                 first[column], second[column],
                                 f"{float(second[column]) - float(first[column]):+.6f}", str(len(changes)),
                                 str(sum(change < -0.001 for change in changes)),
                                 str(sum(change > 0.001 for change in changes)), f"{min(changes):+.6f}",
                                 str(sum(second_ends[key] < 0 for key in second_ends if key[0] == side))]))
                path = [row for row in paths if row["side"] == side]
                cells_used = next((table for name, table in used.items() if first["corner"] in name), {})
                differing = sorted({row["cell"].split("/")[-1] for row in path} & set(cells_used))
                start, end = path[0]["startpoint"], path[0]["endpoint"]
                before = first_ends.get((side, next(key[1] for key in second_ends if key[0] == side and key[2] == end), end))
                worst.append(f"{mode} {first['corner']} {'setup' if side == 'max' else 'hold'}: {path[0]['slack']} ns "
                             f"({options.names[0]} {before:.6f}), {start} to {end}; "
                             + ("; ".join(f"{cell} x{len(instances_of(path, cell))} ({', '.join(cells_used[cell])})"
                                          for cell in differing) or "no differing cell"))
    print()
    for line in worst:
        print(line)


def read_paths(path):
    # report_checks -format full_clock_expanded -fields {slew cap fanout}: one dict per path
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(str(error))
    paths = []
    path = None
    columns = None
    for line in lines:
        if line.startswith("Startpoint: "):
            path = {"start": line.split()[1], "points": [], "section": "launch"}
            paths.append(path)
            columns = None
            continue
        if path is None:
            continue
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
            path["check"] = ""
        elif "end" in path and not path["check"] and line.lstrip().startswith("("):
            path["check"] = line.strip()
        elif line.startswith("Path Group: "):
            path["group"] = line.split()[2]
        elif line.lstrip().startswith("Fanout") and "Description" in line:
            columns = [(match.group(), match.end()) for match in re.finditer(r"\S+", line)][:-1]
        elif columns and re.search(r"\S", line) and not line.lstrip().startswith("---"):
            tokens = [(match.group(), match.end()) for match in re.finditer(r"\S+", line)]
            values = {}
            index = 0
            while index < len(tokens) and re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", tokens[index][0]):
                text, end = tokens[index]
                name = min(columns, key=lambda column: abs(column[1] - end))[0]
                values[name.lower()] = float(text)
                index += 1
            rest = [text for text, _ in tokens[index:]]
            if rest and rest[0] in ("^", "v"):
                rest = rest[1:]
            description = " ".join(rest)
            if description.startswith("slack"):
                path["slack"] = values["time"]
                path = None
                continue
            if description == "data arrival time" and path["section"] == "launch":
                path["arrival"] = values["time"]
                path["section"] = "capture"
                continue
            point = {"what": description, "section": path["section"], **values}
            if path["section"] == "capture" and description == "data required time":
                path["required"] = values["time"]
                path["section"] = "done"
            if path["section"] != "done":
                path["points"].append(point)
    for path in paths:
        if "slack" not in path or "arrival" not in path or "required" not in path:
            fail(f"{path}: a path of {path.get('start')} has no slack, arrival or required time")
    return paths


def path_parts(path):
    # launch clock to the start register's clock pin, data path, capture clock, adjustments
    launch = [point for point in path["points"] if point["section"] == "launch"]
    capture = [point for point in path["points"] if point["section"] == "capture"]
    start_index = next((index for index, point in enumerate(launch)
                        if point["what"].split(" ")[0].startswith(path["start"] + "/")), None)
    if start_index is not None:
        launch_clock = launch[start_index]["time"]
    else:
        start_index = next((index for index, point in enumerate(launch)
                            if point["what"].split(" ")[0] == path["start"]), None)
        if start_index is None:
            fail(f"no start point {path['start']} in its path")
        launch_clock = launch[start_index - 1]["time"] if start_index else 0.0
    pins = {}
    for index, point in enumerate(launch[start_index:], start_index):
        pin = point["what"].split(" ")[0]
        pins[pin] = point
    pin_points = [point for point in capture if "(" in point["what"]
                  and not point["what"].startswith(("clock ", "library ", "data "))]
    named = {point["what"]: point.get("delay", 0.0) for point in capture}
    return {"launch_clock": launch_clock, "data": path["arrival"] - launch_clock,
            "capture_clock": pin_points[-1]["time"] if pin_points else 0.0,
            "crpr": named.get("clock reconvergence pessimism", 0.0),
            "library": sum(value for name, value in named.items() if name.startswith("library")),
            "pins": pins}


def paths(options):
    # the hundred worst paths of each mode, corner and side under the second revision against
    # the same endpoints under the first: what part of the path lost the slack, and which
    # drivers carry the loss on many paths
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for side, report in (("setup", "setup_100.rpt"), ("hold", "hold_100.rpt")):
                first = {(path["end"], path["check"], path["group"]): path for path in read_paths(f"{options.build}/{options.names[0]}/{mode}/{corner}/{report}")}
                second = sorted(read_paths(f"{options.build}/{options.names[1]}/{mode}/{corner}/{report}"),
                                key=lambda path: path["slack"])[:options.count]
                if not second:
                    fail(f"{mode} {corner} {side}: no paths")
                matched = [(first[path["end"], path["check"], path["group"]], path) for path in second
                           if (path["end"], path["check"], path["group"]) in first]
                print(f"{mode} {corner} {side}: {len(second)} worst paths with {options.names[1]}, "
                      f"slack {second[0]['slack']:+.4f} to {second[-1]['slack']:+.4f} ns, "
                      f"{len(matched)} among the {options.names[0]} report's worst")
                if not matched:
                    continue
                totals = {key: 0.0 for key in ("slack", "launch_clock", "data", "capture_clock", "crpr", "library")}
                drivers = {}
                same = 0
                for old, new in matched:
                    old_parts, new_parts = path_parts(old), path_parts(new)
                    totals["slack"] += new["slack"] - old["slack"]
                    for key in ("launch_clock", "data", "capture_clock", "crpr", "library"):
                        totals[key] += new_parts[key] - old_parts[key]
                    if old["start"] != new["start"]:
                        continue
                    same += 1
                    for pin, point in new_parts["pins"].items():
                        if pin not in old_parts["pins"] or "fanout" not in point:
                            continue
                        entry = drivers.setdefault(pin, {"paths": 0, "change": 0.0, "fanout": point["fanout"],
                                                         "cap_old": old_parts["pins"][pin].get("cap", 0.0),
                                                         "cap_new": point.get("cap", 0.0),
                                                         "cell": point["what"].split(" ")[-1].strip("()")})
                        entry["paths"] += 1
                        # a loss is a longer delay on a setup path and a shorter one on a hold path
                        change = point.get("delay", 0.0) - old_parts["pins"][pin].get("delay", 0.0)
                        entry["change"] = max(entry["change"], change if side == "setup" else -change)
                count = len(matched)
                print("  mean change (ns): slack {slack:+.4f}, launch clock {launch_clock:+.4f}, data path {data:+.4f}, "
                      "capture clock {capture_clock:+.4f}, reconvergence {crpr:+.4f}, library {library:+.4f}".format(
                          **{key: value / count for key, value in totals.items()}))
                print(f"  drivers on the {same} paths with the same startpoint, by paths carried and delay lost:")
                ranked = sorted(drivers.items(), key=lambda item: -item[1]["paths"] * item[1]["change"])
                for pin, entry in ranked[:options.drivers]:
                    print(f"    {pin} ({entry['cell']}): {entry['paths']} paths, fanout {entry['fanout']:.0f}, "
                          f"load {entry['cap_old'] * 1000:.1f} to {entry['cap_new'] * 1000:.1f} fF, "
                          f"delay lost {entry['change'] * 1000:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_cells = commands.add_parser("cells")
    compare_cells.add_argument("--old", required=True)
    compare_cells.add_argument("--new", required=True)
    compare_cells.add_argument("--netlist", required=True)
    compare_cells.add_argument("--table", required=True)
    compare_slack = commands.add_parser("slack")
    compare_slack.add_argument("--build", required=True)
    compare_slack.add_argument("--names", nargs=2, default=["flow", "kit"])
    compare_slack.add_argument("--cells", nargs="+", default=[])
    compare_slack.add_argument("--signoff")
    compare_paths = commands.add_parser("paths")
    compare_paths.add_argument("--build", required=True)
    compare_paths.add_argument("--names", nargs=2, default=["flow", "kit"])
    compare_paths.add_argument("--count", type=int, default=100)
    compare_paths.add_argument("--drivers", type=int, default=12)
    options = parser.parse_args()
    {"cells": cells, "slack": slack, "paths": paths}[options.command](options)

if __name__ == "__main__":
    main()

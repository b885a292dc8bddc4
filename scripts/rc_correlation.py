import argparse
import csv
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
TECH_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
# the sign-off's slow and fast extractions scale the kit's nominal rules by these
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}


def fail(message):
    print(f"rc_correlation: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Estimated against extracted parasitics on a routed database")
parser.add_argument("--results", default="", help="results folder of a routed flow run")
parser.add_argument("--odb", help="routed database (default: RESULTS/6_1_fill.odb)")
parser.add_argument("--guides", help="guides, if the database holds no global routes (default: RESULTS/route.guide)")
parser.add_argument("--flow-spef", help="the flow's extraction (default: RESULTS/6_final.spef)")
parser.add_argument("--signoff-spef", required=True, help="slow-corner extraction made as flow/eco_extract.tcl makes it")
parser.add_argument("--rc", action="append", metavar="LABEL=FILE", help="layer RC file to compare (default: the platform's)")
parser.add_argument("--paths", type=int, default=200, help="worst setup paths")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--write", help="layer RC file to write from the fit")
arguments = parser.parse_args()

odb_path = arguments.odb or os.path.join(arguments.results, "6_1_fill.odb")
guides = arguments.guides or os.path.join(arguments.results, "route.guide")
flow_spef = arguments.flow_spef or os.path.join(arguments.results, "6_final.spef")
signoff_spef = arguments.signoff_spef
rc_files = [pair.split("=", 1) for pair in arguments.rc or ["platform=" + os.path.join(PLATFORM, "setRC.tcl")]]
path_count = arguments.paths
out = arguments.out
write_rc = arguments.write
os.makedirs(out, exist_ok=True)
for path in [odb_path, flow_spef, signoff_spef] + [file for _, file in rc_files]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def captured(command):
    tcl("utl::redirectStringBegin")
    tcl(command)
    return tcl("utl::redirectStringEnd")


def number(text, pattern):
    found = re.search(pattern, text)
    if not found:
        fail(f"no match for '{pattern}' in: {text.strip()[:200]}")
    return float(found.group(1))


# slow corner, macros by their own views
tech.readLiberty(os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
design.readDb(odb_path)
block = design.getBlock()
macros = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()})
for macro in macros:
    tech.readLiberty(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{macro}_slow_1p08V_125C.lib"))
dbu = block.getDbUnitsPerMicron()

if tcl("grt::have_routes") != "1":
    tcl(f"read_guides {{{guides}}}")
if tcl("grt::have_routes") != "1":
    fail("no global routes in the database or the guides")

# functional mode, with the tree built
tcl("set ::env(SIGNOFF_MODE) func")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {{{os.path.join(ROOT, 'constraints', 'upa.sdc')}}}")
tcl("set_propagated_clock [all_clocks]")

tcl(r"""
proc rc_select {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set lines {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $end startpoint]]
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
    set begin 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_full_name [lindex $pins $index]] eq $start} {
        set begin $index
      }
    }
    set endpoint [get_full_name [lindex $pins end]]
    lappend lines "end [get_property $end slack] $endpoint"
    for {set index $begin} {$index < [llength $pins] - 1} {incr index} {
      set from [lindex $pins $index]
      set to [lindex $pins [expr {$index + 1}]]
      set from_net [get_nets -quiet -of_objects $from]
      set to_net [get_nets -quiet -of_objects $to]
      if {$from_net ne "" && $to_net ne "" && [get_full_name $from_net] eq [get_full_name $to_net]} {
        lappend lines "arc [get_full_name $from] [get_full_name $to] [get_full_name $from_net]"
      }
    }
  }
  return [join $lines \n]
}

proc rc_collect {arcs endpoints} {
  set lines {}
  foreach {from to} $arcs {
    set values {}
    foreach name [list $from $to] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
        lappend values [get_property $pin $property]
      }
    }
    lappend lines "arc $from $to $values"
  }
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    lappend lines "end $name [get_property $pin slack_max]"
  }
  return [join $lines \n]
}
""")


def summary():
    wns = number(captured("report_wns -digits 4"), r"wns max (\S+)")
    tns = number(captured("report_tns -digits 4"), r"tns max (\S+)")
    return wns, tns


def collect(arcs, endpoints):
    flat = " ".join("{%s} {%s}" % pair for pair in arcs)
    names = " ".join("{%s}" % name for name in endpoints)
    arc_values = {}
    slacks = {}
    for line in tcl(f"rc_collect {{{flat}}} {{{names}}}").splitlines():
        fields = line.split()
        if fields[0] == "arc":
            values = [float(value) if value not in ("", "INF") else None for value in fields[3:]]
            if len(values) != 8 or None in values:
                fail(f"no timing at {fields[1]} -> {fields[2]}")
            delay = max(values[4] - values[0], values[5] - values[1])
            slew = max(values[6], values[7])
            arc_values[(fields[1], fields[2])] = (delay, slew)
        else:
            slacks[fields[1]] = float(fields[2])
    return arc_values, slacks


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    # total capacitance (ground and coupling, as STA grounds it) in pF and resistance in ohm per net
    c_scale = 1.0
    r_scale = 1.0
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = [float(fields[2]) * c_scale, 0.0]
                nets[plain(names.get(fields[1], fields[1]))] = current
                section = None
            elif current is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = None
                elif line.startswith("*"):
                    section = None
                elif section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        current[1] += float(fields[3]) * r_scale
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and not nets:
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return nets


def global_lengths(nets):
    # per-layer length (um) and via count of each net, from the global router's own report
    listing = os.path.join(out, "wire_length_global.csv")
    chunk = 2000
    rows = {}
    for start in range(0, len(nets), chunk):
        names = " ".join("{%s}" % name for name in nets[start:start + chunk])
        if os.path.exists(listing):
            os.remove(listing)
        captured(f"report_wire_length -net [get_nets {{{names}}}] -global_route -verbose -file {listing}")
        with open(listing) as stream:
            header = stream.readline().split()
            for line in stream:
                fields = line.split()
                if len(fields) != len(header):
                    continue
                row = dict(zip(header, fields))
                rows[plain(row["net"])] = row
    return rows


def routed_geometry(nets):
    # centre-line length per layer and vias per cut layer from the detailed routes
    geometry = {}
    for net in nets:
        if net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS + ["TopMetal1", "TopMetal2"], 0.0)
        vias = dict.fromkeys(CUTS + ["TopVia1", "TopVia2"], 0)
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        path = odb.dbWirePath()
        while iterator.getNextPath(path):
            shape = odb.dbWirePathShape()
            while iterator.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layer = via.getBottomLayer().getUpperLayer() if via else None
                    if layer is not None and layer.getName() in vias:
                        vias[layer.getName()] += 1
                else:
                    layer = shape.layer.getName()
                    if layer in lengths:
                        width = min(box.getDX(), box.getDY())
                        lengths[layer] += max(max(box.getDX(), box.getDY()) - width, 0) / dbu
        geometry[plain(net.getName())] = (lengths, vias)
    return geometry


def cut_resistances(lef):
    values = {}
    layer = None
    kind = None
    with open(lef) as stream:
        for line in stream:
            found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if found:
                layer, kind = found.group(1), None
                continue
            found = re.match(r"\s*TYPE\s+(\S+)\s*;", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", line)
            if found and kind == "CUT" and layer:
                values[layer] = float(found.group(1))
    return values


# path selection under the sign-off-style extraction
tcl(f"read_spef {{{signoff_spef}}}")
reference = summary()
arcs = []
seen = set()
endpoints = []
for line in tcl(f"rc_select {path_count}").splitlines():
    fields = line.split()
    if fields[0] == "end":
        endpoints.append(fields[2])
    elif (fields[1], fields[2]) not in seen:
        seen.add((fields[1], fields[2]))
        arcs.append((fields[1], fields[2], fields[3]))
if len(endpoints) < path_count:
    fail(f"{len(endpoints)} paths found, {path_count} asked for")
arc_pairs = [(a, b) for a, b, _ in arcs]
path_nets = sorted({plain(net) for _, _, net in arcs})
print(f"rc_correlation: {len(endpoints)} paths, {len(arcs)} wire arcs on {len(path_nets)} nets")

sources = {}
sources["sign-off extraction"] = (reference, *collect(arc_pairs, endpoints))
tcl(f"read_spef {{{flow_spef}}}")
sources["flow extraction"] = (summary(), *collect(arc_pairs, endpoints))

# Steiner length of every net: the placement estimate at 1 fF and 1 ohm per micron
tcl("set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3")
tcl("set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3")
steiner_spef = os.path.join(out, "steiner.spef")
tcl(f"estimate_parasitics -placement -spef_file {steiner_spef}")
estimate_spefs = {}
for label, file in rc_files:
    tcl(f"source {{{file}}}")
    for kind, option in (("placement", "-placement"), ("global route", "-global_routing")):
        spef = os.path.join(out, f"{label}_{option[1:]}.spef")
        tcl(f"estimate_parasitics {option} -spef_file {spef}")
        sources[f"{kind}, {label}"] = (summary(), *collect(arc_pairs, endpoints))
        estimate_spefs[f"{kind}, {label}"] = spef

# parasitics of every net
all_nets = {}
for label, spef in [("sign-off extraction", signoff_spef), ("flow extraction", flow_spef)] + list(estimate_spefs.items()):
    all_nets[label] = read_spef(spef)
steiner = {name: value[0] / 1e-3 for name, value in read_spef(steiner_spef).items()}
for label, nets in all_nets.items():
    missing = [name for name in path_nets if name not in nets]
    if missing:
        fail(f"{len(missing)} path nets missing from {label}, e.g. {missing[0]}")

clock_nets = {plain(net.getName()) for net in block.getNets() if net.getSigType() == "CLOCK"}
geometry = routed_geometry([net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")])
global_rows = global_lengths(sorted({net for _, _, net in arcs}))
missing = [name for name in path_nets if name not in geometry or name not in global_rows]
if missing:
    fail(f"{len(missing)} path nets without detailed or global routes, e.g. {missing[0]}")

# per-layer fit of the flow's (nominal) extraction over every routed signal and clock net
cuts = cut_resistances(TECH_LEF)
for cut in CUTS + ["TopVia1", "TopVia2"]:
    if cut not in cuts:
        fail(f"no cut resistance for {cut} in {TECH_LEF}")
nominal = all_nets["flow extraction"]


def fit(names):
    rows = []
    caps = []
    resistances = []
    for name in names:
        lengths, vias = geometry[plain(name)] if plain(name) in geometry else (None, None)
        if lengths is None or plain(name) not in nominal or sum(lengths.values()) <= 0:
            continue
        rows.append([lengths[layer] for layer in LAYERS])
        capacitance, resistance = nominal[plain(name)]
        caps.append(capacitance)
        resistances.append(resistance - sum(cuts[cut] * count for cut, count in vias.items()))
    matrix = numpy.array(rows)
    c_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
    c_error = matrix @ c_fit - numpy.array(caps)
    total_length = matrix.sum(axis=0)
    return {
        "nets": len(rows),
        "c": dict(zip(LAYERS, c_fit * 1e3)),  # fF/um
        "r": dict(zip(LAYERS, r_fit)),  # ohm/um
        "length": dict(zip(LAYERS, total_length)),
        "c_rms": float(numpy.sqrt(numpy.mean(c_error ** 2)) * 1e3),
        "c_total": float(numpy.sum(caps) * 1e3),
        "c_total_fit": float(numpy.sum(matrix @ c_fit) * 1e3),
        "c_per_um": float(numpy.sum(caps) * 1e3 / total_length.sum()),
        "r_per_um": float(numpy.sum(resistances) / total_length.sum()),
    }


signal_fit = fit([name for name in geometry if name not in clock_nets])
clock_fit = fit([name for name in geometry if name in clock_nets])
path_fit = fit(path_nets)

# detours: routed length against Steiner and global route length, over every signal net
routed_total = sum(sum(geometry[name][0].values()) for name in geometry if name not in clock_nets and name in steiner)
steiner_total = sum(steiner[name] for name in geometry if name not in clock_nets and name in steiner)
clock_routed = sum(sum(geometry[name][0].values()) for name in geometry if name in clock_nets and name in steiner)
clock_steiner = sum(steiner[name] for name in geometry if name in clock_nets and name in steiner)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


report = []
rows = []
for label, ((wns, tns), arc_values, slacks) in sources.items():
    nets = all_nets[label]
    capacitance = sum(nets[name][0] for name in path_nets) * 1e3
    resistance = sum(nets[name][1] for name in path_nets) / 1e3
    delay = sum(value[0] for value in arc_values.values())
    slew = max(value[1] for value in arc_values.values())
    worst = min(slacks.values())
    total = sum(min(slack, 0) for slack in slacks.values())
    rows.append([label, f"{capacitance:.0f}", f"{resistance:.1f}", f"{delay:.2f}", f"{slew:.2f}", f"{worst:.3f}", f"{total:.2f}", f"{wns:.3f}", f"{tns:.2f}"])
report.append(table(f"Path nets ({len(path_nets)} nets, {len(arcs)} wire arcs on the {len(endpoints)} worst paths)",
                    ["parasitics", "C fF", "R kohm", "wire delay ns", "worst slew ns", "path WNS", "path TNS", "design WNS", "design TNS"], rows))

reference_nets = all_nets["sign-off extraction"]
rows = []
for label in all_nets:
    ratios = [all_nets[label][name][0] / reference_nets[name][0] for name in path_nets if reference_nets[name][0] > 0]
    r_ratios = [all_nets[label][name][1] / reference_nets[name][1] for name in path_nets if reference_nets[name][1] > 0]
    ratios.sort()
    r_ratios.sort()
    arc_values = sources[label][1]
    reference_arcs = sources["sign-off extraction"][1]
    delay_error = [arc_values[pair][0] - reference_arcs[pair][0] for pair in arc_pairs]
    slack_error = [sources[label][2][name] - sources["sign-off extraction"][2][name] for name in endpoints]
    rows.append([label, f"{numpy.median(ratios):.2f}", f"{ratios[len(ratios) // 10]:.2f}", f"{numpy.median(r_ratios):.2f}",
                 f"{numpy.mean(delay_error) * 1e3:+.1f}", f"{numpy.mean(slack_error):+.3f}",
                 f"{max(slack_error):+.3f}"])
report.append(table("Against the sign-off-style extraction, net by net and path by path",
                    ["parasitics", "C ratio median", "C ratio 10%", "R ratio median", "wire delay error ps (mean)",
                     "slack error ns (mean)", "slack error ns (max)"], rows))

rows = []
global_total = {layer: sum(float(global_rows[name][f"{layer}_wl"]) for name in path_nets) for layer in LAYERS}
routed_path = {layer: sum(geometry[name][0][layer] for name in path_nets) for layer in LAYERS}
platform_values = {}
with open(rc_files[0][1]) as stream:
    for line in stream:
        found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            platform_values[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)) * 1e3)
for layer in LAYERS:
    estimate = platform_values.get(layer, (float("nan"), float("nan")))
    rows.append([layer, f"{global_total[layer]:.0f}", f"{routed_path[layer]:.0f}", f"{signal_fit['length'][layer]:.0f}",
                 f"{signal_fit['c'][layer]:.4f}", f"{estimate[1]:.4f}", f"{signal_fit['r'][layer]:.3f}", f"{estimate[0]:.3f}"])
report.append(table(f"Per layer: path net lengths, and the fit over {signal_fit['nets']} routed signal nets of the flow's extraction (nominal)",
                    ["layer", "path GR um", "path routed um", "all routed um", "fit C fF/um", f"{rc_files[0][0]} C fF/um",
                     "fit R ohm/um", f"{rc_files[0][0]} R ohm/um"], rows))

path_vias = {cut: sum(geometry[name][1][cut] for name in path_nets) for cut in CUTS + ["TopVia1", "TopVia2"]}
path_global_vias = sum(int(global_rows[name]["#vias"]) for name in path_nets)
path_steiner = sum(steiner[name] for name in path_nets)
report.append("\n".join([
    "Lengths and vias",
    "",
    f"path nets: Steiner {path_steiner:.0f} um, global route {sum(global_total.values()):.0f} um, routed {sum(routed_path.values()):.0f} um",
    f"path nets: global route vias {path_global_vias}, routed vias {sum(path_vias.values())} ({', '.join(f'{cut} {count}' for cut, count in path_vias.items())})",
    f"all signal nets: routed {routed_total:.0f} um against Steiner {steiner_total:.0f} um (ratio {routed_total / steiner_total:.3f})",
    f"clock nets: routed {clock_routed:.0f} um against Steiner {clock_steiner:.0f} um (ratio {clock_routed / max(clock_steiner, 1):.3f})",
    f"signal fit: {signal_fit['nets']} nets, C {signal_fit['c_total']:.0f} fF extracted, {signal_fit['c_total_fit']:.0f} fF fitted, rms {signal_fit['c_rms']:.2f} fF a net; "
    f"mean {signal_fit['c_per_um']:.4f} fF/um and {signal_fit['r_per_um']:.3f} ohm/um of routed length",
    f"clock fit: {clock_fit['nets']} nets, mean {clock_fit['c_per_um']:.4f} fF/um and {clock_fit['r_per_um']:.3f} ohm/um of routed length; "
    + ", ".join(f"{layer} {clock_fit['length'][layer]:.0f} um" for layer in LAYERS),
    f"path fit: {path_fit['nets']} nets, " + ", ".join(f"{layer} {path_fit['c'][layer]:.4f} fF/um" for layer in LAYERS),
    f"cut resistances (ohm): " + ", ".join(f"{cut} {cuts[cut]}" for cut in CUTS + ["TopVia1", "TopVia2"]),
    "",
]))

text = "\n".join(report)
print(text)
with open(os.path.join(out, "rc_correlation.txt"), "w") as stream:
    stream.write(text)
with open(os.path.join(out, "path_nets.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    labels = list(all_nets)
    writer.writerow(["net"] + [f"{quantity} {label}" for label in labels for quantity in ("C fF", "R ohm")]
                    + ["Steiner um", "global um", "global vias", "routed um", "routed vias"])
    for name in path_nets:
        values = [f"{all_nets[label][name][index] * scale:.3f}" for label in labels for index, scale in ((0, 1e3), (1, 1))]
        writer.writerow([name] + values + [f"{steiner[name]:.1f}", global_rows[name]["total_wl"], global_rows[name]["#vias"],
                                           f"{sum(geometry[name][0].values()):.1f}", sum(geometry[name][1].values())])
with open(os.path.join(out, "path_slacks.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    labels = list(sources)
    writer.writerow(["endpoint"] + labels)
    for name in endpoints:
        writer.writerow([name] + [f"{sources[label][2][name]:.4f}" for label in labels])

with open(os.path.join(out, "path_arcs.csv"), "w", newline="") as stream:
    writer = csv.writer(stream)
    labels = list(sources)
    writer.writerow(["driver", "load", "net"] + [f"{quantity} {label}" for label in labels for quantity in ("delay ns", "slew ns")])
    for driver, load, net in arcs:
        writer.writerow([driver, load, net] + [f"{value:.4f}" for label in labels for value in sources[label][1][(driver, load)]])

if write_rc:
    # Placement estimates have no vias, and their resistance spread over the length would make
    # long nets far too resistive, so only the wire's own resistance is counted.
    def per_steiner(names):
        chosen = [name for name in names if name in steiner and name in nominal]
        length = sum(steiner[name] for name in chosen)
        vias = sum(cuts[cut] * count for name in chosen for cut, count in geometry[name][1].items())
        return ((sum(nominal[name][1] for name in chosen) - vias) / length * 1e-3,
                sum(nominal[name][0] for name in chosen) / length)
    signal_rc = per_steiner([name for name in geometry if name not in clock_nets])
    clock_rc = per_steiner([name for name in geometry if name in clock_nets])
    values = dict((layer, (signal_fit["r"][layer] * 1e-3, signal_fit["c"][layer] * 1e-3)) for layer in LAYERS)
    values["Metal1"] = values["Metal2"]
    lines = [
        f"# Generated by scripts/rc_correlation.py from the extraction of {os.path.basename(odb_path)}, the kit's",
        "# OpenRCX rules with the technology LEF's cut resistances. Per micron, nominal, in kohm and pF.",
        f"# Layers: least-squares fit of {signal_fit['nets']} routed signal nets' resistance (less their vias) and",
        "# capacitance on their routed length per layer. Metal1 carries no routed wire, and every pin is",
        "# left by a Via1 onto Metal2, so the estimate's pin wires on Metal1 take Metal2's values.",
        "set upa_layer_rc {",
    ]
    lines += [f"  {layer} {{{values[layer][0]:.4e} {values[layer][1]:.4e}}}" for layer in LAYERS]
    lines += ["}", "", "# cuts, from the technology LEF", "set upa_via_resistance {"]
    lines += [f"  {cut} {cuts[cut] * 1e-3:.4e}" for cut in CUTS + ["TopVia1", "TopVia2"]]
    lines += [
        "}",
        "",
        "# Placement: extracted capacitance and wire resistance (vias left out) over Steiner length, of",
        f"# every signal net ({signal_fit['nets']}) and every clock net ({clock_fit['nets']}), so routed detours count on average",
        f"# (routed over Steiner length {routed_total / steiner_total:.3f} for signal nets, "
        f"{clock_routed / clock_steiner:.3f} for clock nets).",
        f"set upa_signal_rc {{{signal_rc[0]:.4e} {signal_rc[1]:.4e}}}",
        f"set upa_clock_rc {{{clock_rc[0]:.4e} {clock_rc[1]:.4e}}}",
        "",
        f"# The sign-off takes {CORNER_SCALES['slow']} times the nominal capacitance at the slow corner and "
        f"{CORNER_SCALES['fast']} times at the",
        "# fast one. A session without these corners is timed at the slow corner.",
        "set upa_scales {}",
        "foreach {corner scale} {" + " ".join(f"{corner} {scale}" for corner, scale in CORNER_SCALES.items()) + "} {",
        "  if {$corner in [sta::scenes]} {",
        "    lappend upa_scales $scale [list -corner $corner]",
        "  }",
        "}",
        "if {![llength $upa_scales]} {",
        f"  set upa_scales {{{CORNER_SCALES['slow']} {{}}}}",
        "}",
        "",
        "foreach {scale corner} $upa_scales {",
        "  dict for {layer rc} $upa_layer_rc {",
        "    set_layer_rc {*}$corner -layer $layer -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $scale}]",
        "  }",
        "  dict for {via resistance} $upa_via_resistance {",
        "    set_layer_rc {*}$corner -via $via -resistance $resistance",
        "  }",
        "  set_wire_rc {*}$corner -signal -resistance [lindex $upa_signal_rc 0] -capacitance [expr {[lindex $upa_signal_rc 1] * $scale}]",
        "  set_wire_rc {*}$corner -clock -resistance [lindex $upa_clock_rc 0] -capacitance [expr {[lindex $upa_clock_rc 1] * $scale}]",
        "}",
    ]
    with open(write_rc, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"rc_correlation: wrote {write_rc}")
print("rc_correlation: done")

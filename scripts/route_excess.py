"""Table of global against detailed route length"""

import argparse
import collections
import os
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PARTS = ["short", "detour", "layer", "beyond"]
PART_NAMES = {
    "short": "(a) short nets, gcell quantization",
    "detour": "(b) longer global route",
    "layer": "(c) other layer than detailed",
    "beyond": "(d) estimate beyond the route",
}


def fail(message):
    print(f"Route excess: FAIL {message}")
    sys.exit(1)


def read_lengths(path, tool):
    lengths = {}
    with open(path) as channel:
        columns = channel.readline().split()[1:]
        for line in channel:
            fields = line.split()
            if len(fields) != len(columns) + 1 or fields[0] != f"{tool}:":
                continue
            entry = dict(zip(columns, fields[1:]))
            lengths[entry["net"]] = {layer: float(entry[f"{layer}_wl"]) for layer in LAYERS}
    return lengths


def read_segments(path, unit):
    lengths = collections.defaultdict(lambda: dict.fromkeys(LAYERS, 0.0))
    net = None
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields or fields[0] in "()":
                continue
            if len(fields) == 1:
                net = fields[0]
                lengths[net]
                continue
            x1, y1, layer1, x2, y2, layer2 = fields
            if layer1 == layer2 and layer1 in LAYERS:
                lengths[net][layer1] += (abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))) / unit
    return lengths


def read_spef_totals(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1])] = float(fields[2])
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work_dir")
    parser.add_argument("--run", required=True, help="name of the run that made the databases")
    parser.add_argument("--extracted", required=True, help="SPEF of the detailed route at the slow corner")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    work = args.work_dir

    for name in ["detailed.txt", "reported.txt", "segments.txt", "nets.txt", "path_nets.txt",
                 "gcell.txt", "layer_c.txt", "estimate_slow.spef"] + \
                [f"estimate_without_{layer}_slow.spef" for layer in LAYERS]:
        if not os.path.exists(os.path.join(work, name)):
            fail(f"no {name} in {work}")

    # Read the measurements
    with open(os.path.join(work, "gcell.txt")) as channel:
        gcell, unit = (int(value) for value in channel.read().split())
    capacitance = {}
    with open(os.path.join(work, "layer_c.txt")) as channel:
        for line in channel:
            layer, value = line.split()
            capacitance[layer] = float(value)
    detailed = read_lengths(os.path.join(work, "detailed.txt"), "drt")
    reported = read_lengths(os.path.join(work, "reported.txt"), "grt")
    segments = read_segments(os.path.join(work, "segments.txt"), unit)
    kinds = {}
    spans = {}
    with open(os.path.join(work, "nets.txt")) as channel:
        for line in channel:
            fields = line.split()
            xs = [int(value) for value in fields[2::2]]
            ys = [int(value) for value in fields[3::2]]
            kinds[fields[0]] = fields[1]
            spans[fields[0]] = (max(xs) - min(xs) + max(ys) - min(ys)) / unit
    path_nets = {"data": [], "clock": []}
    with open(os.path.join(work, "path_nets.txt")) as channel:
        for line in channel:
            kind, name = line.split()
            path_nets[kind].append(name)

    # Get the estimate's length by layer from the change without the layer's capacitance
    if not os.path.exists(args.extracted):
        fail(f"no {args.extracted}")
    extracted = read_spef_totals(args.extracted)
    full = read_spef_totals(os.path.join(work, "estimate_slow.spef"))
    estimate = {name: {} for name in full}
    for layer in LAYERS:
        without = read_spef_totals(os.path.join(work, f"estimate_without_{layer}_slow.spef"))
        for name, total in full.items():
            estimate[name][layer] = (total - without.get(name, total)) * 1000.0 / capacitance[layer]

    # Split each net's excess of the estimate over the detailed route by layer
    short_span = 2 * gcell / unit
    zero = dict.fromkeys(LAYERS, 0.0)

    def split(name):
        d = detailed.get(name, zero)
        g = segments.get(name, zero)
        e = estimate[name]
        parts = {part: dict.fromkeys(LAYERS, 0.0) for part in PARTS}
        if spans[name] <= short_span:
            for layer in LAYERS:
                parts["short"][layer] = e[layer] - d[layer]
            return parts
        d_total = sum(d.values())
        g_total = sum(g.values())
        for layer in LAYERS:
            parts["beyond"][layer] = e[layer] - g[layer]
            if d_total > 0:
                parts["detour"][layer] = d[layer] * (g_total / d_total - 1.0)
                parts["layer"][layer] = g[layer] - d[layer] * g_total / d_total
            else:
                parts["detour"][layer] = g[layer]
        return parts

    def summarize(names):
        names = [name for name in names if name in estimate and name in kinds]
        totals = {key: dict.fromkeys(LAYERS, 0.0) for key in ["detailed", "reported", "segments", "estimate"] + PARTS}
        for name in names:
            for layer in LAYERS:
                totals["detailed"][layer] += detailed.get(name, zero)[layer]
                totals["reported"][layer] += reported.get(name, zero)[layer]
                totals["segments"][layer] += segments.get(name, zero)[layer]
                totals["estimate"][layer] += estimate[name][layer]
            for part, by_layer in split(name).items():
                for layer in LAYERS:
                    totals[part][layer] += by_layer[layer]
        totals["extracted"] = sum(extracted.get(name, 0.0) for name in names) * 1000.0
        return len(names), totals

    def total(by_layer):
        return sum(by_layer.values())

    def farads(by_layer):
        return sum(by_layer[layer] * capacitance[layer] for layer in LAYERS)

    def ratio(top, bottom):
        return f"{top / bottom:.2f}" if bottom else "n/a"

    def layer_table(totals):
        rows = [["Layer", "Detailed (um)", "Reported (um)", "Segments (um)", "Estimate (um)",
                 "Estimate / detailed", "Excess (um)"] + [f"({chr(97 + i)}) (um)" for i in range(len(PARTS))]]
        for layer in LAYERS + ["Total"]:
            pick = (lambda key: total(totals[key])) if layer == "Total" else (lambda key: totals[key][layer])
            excess = pick("estimate") - pick("detailed")
            rows.append([layer, f"{pick('detailed'):,.0f}", f"{pick('reported'):,.0f}", f"{pick('segments'):,.0f}",
                         f"{pick('estimate'):,.0f}", ratio(pick("estimate"), pick("detailed")), f"{excess:+,.0f}"]
                        + [f"{pick(part):+,.0f}" for part in PARTS])
        return rows

    def part_table(totals):
        excess = total(totals["estimate"]) - total(totals["detailed"])
        excess_c = farads(totals["estimate"]) - farads(totals["detailed"])
        rows = [["Part", "Length (um)", "Share of the excess", "On M6 and M7 (um)", "Capacitance (fF)"]]
        for part in PARTS:
            length = total(totals[part])
            upper = totals[part]["M6"] + totals[part]["M7"]
            share = f"{100.0 * length / excess:+.0f}%" if excess else "n/a"
            rows.append([PART_NAMES[part], f"{length:+,.0f}", share, f"{upper:+,.0f}", f"{farads(totals[part]):+,.1f}"])
        rows.append(["Total", f"{excess:+,.0f}", "100%", f"{sum(totals[p]['M6'] + totals[p]['M7'] for p in PARTS):+,.0f}",
                     f"{excess_c:+,.1f}"])
        below = farads(totals["detailed"]) - totals["extracted"]
        rows.append(["Extraction below the layer values", "", "", "", f"{below:+,.1f}"])
        return rows

    def grid(rows):
        widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
        line = " ".join("=" * width for width in widths)
        out = [line, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)), line]
        out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows[1:]]
        out.append(line)
        return "\n".join(out)

    groups = [
        ("data", "Nets of the worst setup paths", path_nets["data"]),
        ("clock", "Launch clock nets of these paths", path_nets["clock"]),
        ("signal", "All signal nets", [name for name, kind in kinds.items() if kind == "SIGNAL"]),
    ]
    summaries = {key: summarize(names) for key, _, names in groups}

    # Print the figures that judge a change
    for key, title, _ in groups:
        count, totals = summaries[key]
        layer_ratios = " ".join(f"{layer} {ratio(totals['segments'][layer], totals['detailed'][layer])}/"
                                f"{ratio(totals['estimate'][layer], totals['detailed'][layer])}" for layer in LAYERS)
        print(f"Route excess: {key} nets ({count}): segments / detailed {ratio(total(totals['segments']), total(totals['detailed']))}, "
              f"estimate / detailed {ratio(total(totals['estimate']), total(totals['detailed']))}, "
              f"capacitance estimate {farads(totals['estimate']):,.1f}, detailed {farads(totals['detailed']):,.1f}, "
              f"extracted {totals['extracted']:,.1f} fF; by layer segments/estimate over detailed {layer_ratios}")

    # Top nets by excess
    count, totals = summaries["data"]
    ranked = sorted((name for name in path_nets["data"] if name in estimate and name in kinds),
                    key=lambda name: total(estimate[name]) - total(detailed.get(name, zero)), reverse=True)
    top_rows = [["Net", "Pin span (um)", "Detailed (um)", "Segments (um)", "Estimate (um)", "M6 and M7, detailed / estimate (um)"]
                + [f"({chr(97 + i)}) (um)" for i in range(len(PARTS))]]
    for name in ranked[:args.top]:
        parts = split(name)
        d = detailed.get(name, zero)
        e = estimate[name]
        top_rows.append([f"``{name}``", f"{spans[name]:.2f}", f"{total(d):.2f}", f"{total(segments.get(name, zero)):.2f}",
                         f"{total(e):.2f}", f"{d['M6'] + d['M7']:.2f} / {e['M6'] + e['M7']:.2f}"]
                        + [f"{total(parts[part]):+.2f}" for part in PARTS])

    if not args.output:
        return
    text = [
        "Global against detailed route length",
        "====================================",
        "",
        f".. This file is generated by ``make route-excess`` (``scripts/route_excess.tcl`` and ``scripts/route_excess.py``). Do not edit it.",
        "",
        f"The figures are from {args.run}. Each net's wire is measured four ways, by layer: the detailed route "
        f"(6_final.odb), the global route as the router reports it per net, the global route's own segments, "
        f"and the wire that the estimate at global route times. The estimate's length on a layer is the change "
        f"of the net's estimated capacitance when that layer's capacitance is set to 0, over the layer's value. "
        f"The gcell is {gcell / unit:.2f} um.",
        "",
        "The excess of the estimate over the detailed route is split net by net into four parts:",
        "",
        f"* (a) the whole excess of a net whose pins span at most two gcells ({short_span:.2f} um), where the "
        "global route can only place wire in whole gcells,",
        "* (b) the length by which the global route's segments exceed the detailed route in total, spread over "
        "the layers as the detailed route uses them,",
        "* (c) the segments' length on each layer less the detailed route's share there, which adds up to 0 "
        "over the layers and is positive where the global route promotes wire,",
        "* (d) the estimate's wire beyond the segments, which the estimate adds for pin access and for "
        "the vias and turns of the route.",
        "",
        "The reported length adds one gcell per segment, and is not part of any estimate. The capacitance of "
        "a part is its length times the layer values. The last row of each split is the detailed route's length "
        "times the layer values less the extracted capacitance of the same nets, which no change of length removes.",
        "",
    ]
    for key, title, _ in groups:
        count, totals = summaries[key]
        text += [title, "-" * len(title), "", f"{count} nets.", "", grid(layer_table(totals)), "", grid(part_table(totals)), ""]
    title = f"The {args.top} path nets with the largest excess"
    text += [title, "-" * len(title), "", grid(top_rows), ""]
    with open(args.output, "w") as channel:
        channel.write("\n".join(text))
    print(f"Route excess: table written to {args.output}")


if __name__ == "__main__":
    main()

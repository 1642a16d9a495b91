"""Path delay error by stage and cause"""

import argparse
import collections
import os
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TAGS = ["estimate", "extracted", "extracted_slew", "extracted_slew_no_r", "estimate_slew_no_r"]
CAUSES = ["length", "coupling", "resistance", "slew"]
FANOUT_CLASSES = [(1, 1, "1"), (2, 2, "2"), (3, 4, "3 to 4"), (5, 8, "5 to 8"), (9, 10**6, "9 and more")]

PIN_ROW = re.compile(r"^\s*([-0-9. ]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_ROW = re.compile(r"^\s+(\S+) \(net\)\s*$")
CLOCK_ROW = re.compile(r"^\s+-?[0-9.]+\s+-?[0-9.]+\s+clock \S.*$")
ARRIVAL_ROW = re.compile(r"^\s+(-?[0-9.]+)\s+data arrival time\s*$")
AFTER_ARRIVAL = re.compile(r"(setup|hold) time|required time|slack")


def fail(message):
    print(f"Path error: FAIL {message}")
    sys.exit(1)


def spef_name(names, key):
    return names.get(key, key).replace("\\", "")


def subset(args):
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    names = {}
    found = set()
    with open(args.spef) as source, open(args.full, "w") as full, open(args.no_r, "w") as no_r:
        section = "header"
        keep = False
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{args.spef}: net line '{line.strip()}' does not parse")
                section = "net"
                keep = spef_name(names, fields[1]) in wanted
                if keep:
                    found.add(spef_name(names, fields[1]))
            if section == "header":
                full.write(line)
                no_r.write(line)
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                continue
            if not keep:
                continue
            full.write(line)
            if section == "res" and line.strip() and not line.startswith("*"):
                fields = line.split()
                fields[-1] = "1e-6"
                no_r.write(" ".join(fields) + "\n")
            else:
                no_r.write(line)
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "net"
                keep = False
    missing = sorted(wanted - found)
    if missing:
        fail(f"{args.spef} holds no net {missing[0]} ({len(missing)} missing)")
    print(f"Path error: {len(found)} nets of {os.path.basename(args.spef)} cut out")


def read_report(path):
    """Pin rows as (kind, pin, edge, slew, delay, time, cell), net rows as ("net", name)"""
    if not os.path.exists(path):
        fail(f"no report {path}")
    rows = []
    section = False
    arrival = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("-----"):
                section = True
                continue
            if not section:
                continue
            match = ARRIVAL_ROW.match(line)
            if match:
                arrival = float(match.group(1))
                break
            if AFTER_ARRIVAL.search(line):
                break
            if not line.strip() or CLOCK_ROW.match(line):
                continue
            match = NET_ROW.match(line)
            if match:
                rows.append(("net", match.group(1)))
                continue
            match = PIN_ROW.match(line)
            try:
                values = [float(value) for value in match.group(1).split()] if match else []
            except ValueError:
                values = []
            if len(values) == 4:
                rows.append(("out", match.group(3), match.group(2), values[1], values[2], values[3], match.group(4)))
            elif len(values) == 3:
                rows.append(("in", match.group(3), match.group(2), values[0], values[1], values[2], match.group(4)))
            else:
                fail(f"{path} line {number} does not parse: {line.strip()}")
    if not section:
        fail(f"{path} holds no path section")
    if arrival is None:
        fail(f"{path} holds no data arrival time")
    if not rows or rows[-1][0] == "net" or abs(rows[-1][5] - arrival) > 0.01:
        fail(f"{path} ends at no pin of its data arrival time")
    return rows


def read_spef_totals(path):
    names = {}
    totals = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[spef_name(names, fields[1])] = float(fields[2]) * 1000.0
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return totals


def read_detailed(path, layer_c):
    capacitance = {}
    pins = {}
    with open(path) as channel:
        columns = channel.readline().split()[1:]
        for line in channel:
            fields = line.split()
            if len(fields) != len(columns) + 1 or fields[0] != "drt:":
                continue
            entry = dict(zip(columns, fields[1:]))
            capacitance[entry["net"]] = sum(float(entry[f"{layer}_wl"]) * layer_c[layer] for layer in LAYERS)
            pins[entry["net"]] = int(entry["#pins"])
    return capacitance, pins


def combine(first, second):
    return {key: first[key] + second[key] for key in set(first) | set(second)}


def grid(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    line = " ".join("=" * width for width in widths)
    out = [line, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), line]
    out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    out.append(line)
    return "\n".join(out)


def split(args):
    work = args.work_dir
    for name in ["paths.txt", "nets.txt", "layer_c.txt", "detailed.txt", "estimate_nets.spef", "extracted_nets.spef"]:
        if not os.path.exists(os.path.join(work, name)):
            fail(f"no {name} in {work}")

    # Read the measurements
    layer_c = {}
    for line in open(os.path.join(work, "layer_c.txt")):
        layer, value = line.split()
        layer_c[layer] = float(value)
    for layer in LAYERS:
        if layer not in layer_c:
            fail(f"no capacitance for {layer} in layer_c.txt")
    paths = []
    for line in open(os.path.join(work, "paths.txt")):
        fields = line.split()
        if len(fields) != 3:
            fail(f"paths.txt line '{line.strip()}' does not parse")
        paths.append(fields)
    if not paths:
        fail("paths.txt lists no path")
    c_estimate = read_spef_totals(os.path.join(work, "estimate_nets.spef"))
    c_extracted = read_spef_totals(os.path.join(work, "extracted_nets.spef"))
    c_detailed, pins = read_detailed(os.path.join(work, "detailed.txt"), layer_c)

    # Split each stage, a driving pin with its net and the load pin after it
    rows_out = []
    totals = {part: collections.Counter() for part in ["clock", "data"]}
    nets_by_part = {"clock": set(), "data": set()}
    for index, start, end in paths:
        reports = {tag: read_report(os.path.join(work, f"{tag}_{index}.rpt")) for tag in TAGS}
        base = reports["estimate"]
        keys = [row[:3] for row in base]
        for tag in TAGS[1:]:
            if [row[:3] for row in reports[tag]] != keys:
                fail(f"path {index} takes other pins with {tag} parasitics")
        if base[-1][1] != end:
            fail(f"path {index} ends at {base[-1][1]}, not {end}")
        starts = [i for i, row in enumerate(base) if row[0] != "net" and row[1] == start]
        if not starts:
            fail(f"path {index} does not pass its startpoint {start}")
        launch = starts[-1]

        def delay(tag, row):
            return reports[tag][row][4] if row is not None else 0.0

        parts = {part: collections.Counter() for part in ["clock", "data"]}
        for i, row in enumerate(base):
            if row[0] != "out":
                continue
            net = base[i + 1][1] if i + 1 < len(base) and base[i + 1][0] == "net" else None
            load = i + 2 if net and i + 2 < len(base) and base[i + 2][0] == "in" else None
            part = "clock" if i < launch else "data"
            stage = {tag: delay(tag, i) + delay(tag, load) for tag in TAGS}
            capacitance = stage["estimate_slew_no_r"] - stage["extracted_slew_no_r"]
            by_load = stage["estimate"] - stage["extracted_slew"]
            excess = c_estimate.get(net, 0.0) - c_extracted.get(net, 0.0)
            if net and net not in c_detailed:
                fail(f"no detailed length of net {net}")
            if net and (net not in c_estimate or net not in c_extracted):
                fail(f"no capacitance of net {net} in the SPEF cut out")
            if net and abs(excess) > 0.05:
                length = capacitance * (c_estimate[net] - c_detailed[net]) / excess
            else:
                length = capacitance / 2
            counter = parts[part]
            counter["cell"] += delay("estimate", i) - delay("extracted", i)
            counter["wire"] += delay("estimate", load) - delay("extracted", load)
            counter["length"] += length
            counter["coupling"] += capacitance - length
            counter["resistance"] += by_load - capacitance
            counter["slew"] += stage["extracted_slew"] - stage["extracted"]
            if net:
                nets_by_part[part].add(net)
        error = base[-1][5] - reports["extracted"][-1][5]
        for part in parts:
            totals[part].update(parts[part])
        rows_out.append((index, end, base[-1][5], reports["extracted"][-1][5], error, parts))

    # Check that the parts add up to each path's error
    for index, end, estimate, extracted, error, parts in rows_out:
        cells = sum(parts[part]["cell"] + parts[part]["wire"] for part in parts)
        causes = sum(parts[part][cause] for part in parts for cause in CAUSES)
        if abs(cells - error) > 0.1 or abs(causes - error) > 0.1:
            fail(f"the parts of path {index} add up to {cells:.1f} and {causes:.1f} ps, not its error {error:.1f} ps")

    # Per net capacitance and the estimate's extra per pin
    for part in ["clock", "data"]:
        names = nets_by_part[part]
        print(f"Path error: {part} nets ({len(names)}): estimate {sum(c_estimate[n] for n in names):.1f} fF, "
              f"detailed length x layer values {sum(c_detailed[n] for n in names):.1f} fF, "
              f"extracted {sum(c_extracted[n] for n in names):.1f} fF")
    for part in ["data", "clock"]:
        total = totals[part]
        print(f"Path error: {part} {total['cell'] + total['wire']:.1f} ps = " +
              ", ".join(f"{cause} {total[cause]:+.1f}" for cause in CAUSES))

    if not args.output:
        return

    def ps(value):
        return f"{value:+.1f}"

    path_rows = [["Path", "Endpoint", "Estimate (ps)", "Extracted (ps)", "Error (ps)", "Launch clock (ps)",
                  "Data path (ps)", "Length (ps)", "Coupling (ps)", "Resistance (ps)", "Slew (ps)"]]
    for index, end, estimate, extracted, error, parts in rows_out:
        both = combine(parts["clock"], parts["data"])
        path_rows.append([index, f"``{end}``", f"{estimate:.1f}", f"{extracted:.1f}", ps(error),
                          ps(parts["clock"]["cell"] + parts["clock"]["wire"]),
                          ps(parts["data"]["cell"] + parts["data"]["wire"])] + [ps(both[cause]) for cause in CAUSES])

    total_rows = [["Part", "Error (ps)", "Cell (ps)", "Wire (ps)", "Length (ps)", "Coupling (ps)", "Resistance (ps)", "Slew (ps)"]]
    for title, counter in [("Data path", totals["data"]), ("Launch clock", totals["clock"]),
                           ("Both", combine(totals["data"], totals["clock"]))]:
        total_rows.append([title, ps(counter["cell"] + counter["wire"]), ps(counter["cell"]), ps(counter["wire"])]
                          + [ps(counter[cause]) for cause in CAUSES])

    net_rows = [["Nets", "Count", "Estimate (fF)", "Detailed length x layer values (fF)", "Extracted (fF)"]]
    for title, part in [("Data path", "data"), ("Launch clock", "clock")]:
        names = nets_by_part[part]
        net_rows.append([title, str(len(names)), f"{sum(c_estimate[n] for n in names):.1f}",
                         f"{sum(c_detailed[n] for n in names):.1f}", f"{sum(c_extracted[n] for n in names):.1f}"])

    pin_rows = [["Fanout", "Nets", "Pins", "Estimate less detailed (fF)", "Per pin (fF)"]]
    for low, high, title in FANOUT_CLASSES:
        names = [n for n in nets_by_part["data"] if low <= pins[n] - 1 <= high]
        if not names:
            continue
        count = sum(pins[n] for n in names)
        extra = sum(c_estimate[n] - c_detailed[n] for n in names)
        pin_rows.append([title, str(len(names)), str(count), f"{extra:+.1f}", f"{extra / count:+.3f}"])
        print(f"Path error: data nets of fanout {title}: {extra / count:+.3f} fF per pin over {count} pins")
    names = nets_by_part["data"]
    count = sum(pins[n] for n in names)
    extra = sum(c_estimate[n] - c_detailed[n] for n in names)
    pin_rows.append(["All", str(len(names)), str(count), f"{extra:+.1f}", f"{extra / count:+.3f}"])

    path_rows = [[str(cell) for cell in row] for row in path_rows]
    text = [
        "Path delay error at global route",
        "================================",
        "",
        ".. This file is generated by ``make path-error`` (``scripts/path_error.tcl`` and ``scripts/path_error.py``). "
        "Do not edit it.",
        "",
        f"The figures are from {args.run}. Of the {args.path_count} worst setup paths at global route, the "
        f"{len(paths)} with the largest error are timed again through the same pins. The error is the endpoint's "
        "arrival at global route less its extracted arrival, launch clock included, and is positive where the "
        "estimate is late. The error of each stage, a cell with the net it drives, is split "
        "into four causes:",
        "",
        "* length, the capacitance that the estimate's wire adds over the detailed route at the layer values,",
        "* coupling, the capacitance by which extraction falls below the detailed route at the layer values,",
        "* resistance, the rest of the stage's error at equal input slews,",
        "* slew, the stage's extracted delay at the estimate's input slews less that at its own.",
        "",
        "The capacitance part is the stage's delay with the estimate less that with extraction, both at the estimate's "
        "slews and with the path nets' resistance set to 0. It is shared between length and coupling in proportion to "
        "each net's capacitance figures. A net on several paths counts once per path.",
        "",
        "Paths",
        "-----",
        "",
        grid(path_rows),
        "",
        "Totals",
        "------",
        "",
        grid(total_rows),
        "",
        "Net capacitance",
        "---------------",
        "",
        "Each net of the paths counts once.",
        "",
        grid(net_rows),
        "",
        "The estimate's capacitance over the detailed route's, per pin of the data path nets, by fanout:",
        "",
        grid(pin_rows),
        "",
    ]
    with open(args.output, "w") as channel:
        channel.write("\n".join(text))
    print(f"Path error: table written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("subset", help="cut the path nets out of a SPEF")
    cut.add_argument("spef")
    cut.add_argument("nets")
    cut.add_argument("full")
    cut.add_argument("no_r")
    table = commands.add_parser("split", help="split the error of each path")
    table.add_argument("work_dir")
    table.add_argument("--run", required=True, help="name of the run that made the databases")
    table.add_argument("--path-count", type=int, default=100)
    table.add_argument("-o", "--output")
    args = parser.parse_args()
    if args.command == "subset":
        subset(args)
    else:
        split(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Setup paths of two layouts, split into clock, cell and wire delay."""

import argparse
import re
import statistics
import sys

PIN_LINE = re.compile(r"^\s*(\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(data (?:arrival|required) time|slack.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def plain(name):
    return name.replace("\\", "")


def read_paths(path):
    """Each path of a full_clock_expanded report, with its parts in ps."""
    with open(path) as channel:
        blocks = channel.read().split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line for line in lines if line.startswith("Endpoint: ")).split()[1]
        arrival_end = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        arrival, required = lines[:arrival_end], lines[arrival_end + 1:]

        # Launch: the clock path up to the start register, then its data path.
        # A pin with a fanout drives a net, so its delay is the cell's; the
        # delay of a pin without one is the wire's.
        path = {"start": start, "end": end, "cell": 0.0, "wire": 0.0, "other": 0.0, "stages": 0, "drivers": []}
        launch_pin = None
        for line in arrival:
            pin = PIN_LINE.match(line)
            if launch_pin is None:
                if pin and (pin.group(5).rsplit("/", 1)[0] == start or pin.group(5) == start):
                    launch_pin = pin.group(5)
                    path["launch"] = float(pin.group(3))
                    if pin.group(1):
                        path["drivers"].append(plain(pin.group(5)))
                continue
            if pin:
                delay = float(pin.group(2))
                if pin.group(1):
                    path["cell"] += delay
                    path["stages"] += 1
                    path["drivers"].append(plain(pin.group(5)))
                else:
                    path["wire"] += delay
                path["end_pin"] = pin.group(5)
                continue
            value = VALUE_LINE.match(line)
            if value and not value.group(3).startswith("clock"):
                path["other"] += float(value.group(1))
        if launch_pin is None:
            path["launch"] = 0.0
        path["arrival"] = float(TIME_LINE.match(lines[arrival_end]).group(1))

        # Capture: the clock edge, the clock path to the end register, and the check
        edge = None
        path["capture"] = 0.0
        path["check"] = 0.0
        for line in required:
            pin = PIN_LINE.match(line)
            value = VALUE_LINE.match(line)
            timed = TIME_LINE.match(line)
            if timed and timed.group(2) == "data required time":
                path["required"] = float(timed.group(1))
                break
            if value and value.group(3).startswith("clock ") and value.group(3).endswith("edge)"):
                edge = float(value.group(2))
                continue
            if pin and edge is not None and pin.group(5).rsplit("/", 1)[0] == end:
                path["capture"] = float(pin.group(3)) - edge
            elif value and not pin and edge is not None and not value.group(3).startswith("clock source"):
                if value.group(3).startswith("clock network") or value.group(3).startswith("clock ") and "latency" in value.group(3):
                    continue
                path["check"] += float(value.group(1))
        path["period"] = edge or 0.0
        slack = next(TIME_LINE.match(line) for line in lines if TIME_LINE.match(line) and "slack" in line)
        path["slack"] = float(slack.group(1))
        paths.append(path)
    return paths


def read_layout(path, drivers, places):
    """Routed length by layer in um of the net of each wanted driver pin, the
    length of every layer, and the place of each wanted instance."""
    lengths = {}
    nets = {}
    totals = {}
    locations = {}
    section = None
    current = None
    routing = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                placed = PLACED.match(line)
                if placed and plain(placed.group(1)) in places:
                    locations[plain(placed.group(1))] = (int(placed.group(3)) / 1000, int(placed.group(4)) / 1000)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    current = None
                    routing = False
                if "+ ROUTED" in line:
                    routing = True
                if not routing:
                    for instance, pin in CONNECTION.findall(line):
                        key = plain(pin) if instance == "PIN" else plain(instance) + "/" + pin
                        if key in drivers:
                            nets[key] = name
                            current = lengths.setdefault(name, {})
                segment = SEGMENT.search(line)
                if segment:
                    layer = segment.group(1)
                    x, y = int(segment.group(2)), int(segment.group(3))
                    x2 = x if segment.group(4) == "*" else int(segment.group(4))
                    y2 = y if segment.group(5) == "*" else int(segment.group(5))
                    length = (abs(x2 - x) + abs(y2 - y)) / 1000
                    totals[layer] = totals.get(layer, 0.0) + length
                    if current is not None:
                        current[layer] = current.get(layer, 0.0) + length
    return {driver: lengths[net] for driver, net in nets.items()}, totals, locations


def add_wires(paths, lengths, locations):
    for path in paths:
        layers = {}
        for driver in path["drivers"]:
            for layer, length in lengths.get(driver, {}).items():
                layers[layer] = layers.get(layer, 0.0) + length
        path["length"] = sum(layers.values())
        path["upper"] = layers.get("M6", 0.0) + layers.get("M7", 0.0)
        start = locations.get(path["start"])
        end = locations.get(path["end"])
        path["span"] = abs(start[0] - end[0]) + abs(start[1] - end[1]) if start and end else float("nan")


def row(cells, widths):
    return "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths)))


FIGURES = ["slack", "launch", "capture", "cell", "wire", "check", "stages", "length", "upper", "span"]


def summary(label, paths):
    values = []
    for figure in FIGURES:
        numbers = [path[figure] for path in paths if path[figure] == path[figure]]
        values.append(f"{statistics.mean(numbers):.1f}" if numbers else "-")
    return [label, len(paths)] + values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", nargs=3, metavar=("NAME", "DEF", "REPORT"), required=True)
    parser.add_argument("--second", nargs=3, metavar=("NAME", "DEF", "REPORT"), required=True,
                        help="the second layout, and its report of the first one's endpoints")
    parser.add_argument("--second-own", metavar="REPORT", help="the second layout's own worst paths")
    parser.add_argument("--worst", type=int, default=10, help="paths listed one by one")
    parser.add_argument("--endpoints", metavar="FILE", help="write the first layout's endpoint pins here and stop")
    options = parser.parse_args()

    first_name, first_def, first_report = options.first
    second_name, second_def, second_report = options.second
    first = read_paths(first_report)
    if options.endpoints:
        with open(options.endpoints, "w") as channel:
            channel.write("\n".join(path["end_pin"] for path in first) + "\n")
        print(f"Setup paths: {len(first)} endpoints of {first_name} in {options.endpoints}")
        return 0

    second = {path["end"]: path for path in read_paths(second_report)}
    second_own = read_paths(options.second_own) if options.second_own else []
    layouts = [(first_name, first_def, first), (second_name, second_def, list(second.values()) + second_own)]
    totals = {}
    for name, def_path, paths in layouts:
        wanted = {driver for path in paths for driver in path["drivers"]}
        places = {path[key] for path in paths for key in ("start", "end")}
        lengths, totals[name], locations = read_layout(def_path, wanted, places)
        add_wires(paths, lengths, locations)
        print(f"Setup paths: {len(paths)} paths, {len(lengths)} of their {len(wanted)} nets found in {def_path}")

    print()
    print("Routed length by layer (um)")
    widths = [8, 12, 12]
    print(row(["layer", first_name, second_name], widths))
    for layer in sorted(set(totals[first_name]) | set(totals[second_name]), key=lambda name: int(name[1:])):
        print(row([layer, f"{totals[first_name].get(layer, 0):,.0f}", f"{totals[second_name].get(layer, 0):,.0f}"], widths))

    print()
    print("Mean over the paths (ps, um); check is uncertainty, setup time and pessimism removal")
    widths = [26, 5] + [8] * len(FIGURES)
    print(row(["paths", "count"] + FIGURES, widths))
    shared = [path for path in first if path["end"] in second]
    print(row(summary(f"{first_name} worst", first), widths))
    print(row(summary(f"{first_name} shared", shared), widths))
    print(row(summary(f"{second_name} same endpoints", [second[path["end"]] for path in shared]), widths))
    if second_own:
        print(row(summary(f"{second_name} worst", second_own), widths))
        own_ends = {path["end"] for path in second_own}
        common = sum(1 for path in first if path["end"] in own_ends)
        print(f"{common} of the {len(first)} worst endpoints of {first_name} are among the {len(second_own)} worst of {second_name}")

    print()
    print(f"The {options.worst} worst endpoints of {first_name} against the same endpoints of {second_name} "
          "(change = first minus second)")
    widths = [70, 8, 8, 8, 8, 8, 8, 8]
    print(row(["endpoint", "slack", "change", "skew", "cell", "wire", "length", "M6+M7"], widths))
    for path in first[:options.worst]:
        other = second.get(path["end"])
        if other is None:
            print(row([path["end"], f"{path['slack']:.1f}", "-", "-", "-", "-", "-", "-"], widths))
            continue
        skew = (path["capture"] - path["launch"]) - (other["capture"] - other["launch"])
        print(row([path["end"], f"{path['slack']:.1f}", f"{path['slack'] - other['slack']:+.1f}", f"{skew:+.1f}",
                   f"{path['cell'] - other['cell']:+.1f}", f"{path['wire'] - other['wire']:+.1f}",
                   f"{path['length'] - other['length']:+.1f}", f"{path['upper'] - other['upper']:+.1f}"], widths))
    return 0


if __name__ == "__main__":
    sys.exit(main())

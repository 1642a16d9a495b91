"""Failing endpoints grouped by unit and path kind, each group's worst split into cells, wire and clock"""

import argparse
import collections
import csv
import os
import re
import sys


def fail(message):
    print(f"Deficit: FAIL {message}")
    sys.exit(1)


ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*\S)\s*$")
PIN = re.compile(r"^[\^v] (\S+) \(")


def pin_time(lines, instance):
    """Time at the first pin of an instance in a section"""
    for _, time, text in lines:
        match = PIN.match(text)
        if match and match.group(1).startswith(instance + "/"):
            return time
    return None


def before(lines, label):
    """Time of the line ahead of the first one that starts with label"""
    for index, (_, _, text) in enumerate(lines):
        if re.sub(r"^[\^v] ", "", text).startswith(label) and index > 0:
            return lines[index - 1][1]
    return None


def read_paths(path):
    """Clock figures of each reported path, by its start and end names"""
    if not os.path.exists(path):
        fail(f"no report {path}")
    paths = {}
    current = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "section": "arrival", "arrival": [], "required": []}
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
                continue
            words = line.split()
            if line.rstrip().endswith("data arrival time") and current["section"] == "arrival":
                current["section"] = "required"
                continue
            if line.rstrip().endswith("data required time") and current["section"] == "required":
                current["section"] = "done"
                continue
            if current["section"] in ("arrival", "required"):
                match = ROW.match(line)
                if match:
                    current[current["section"]].append((float(match.group(1)), float(match.group(2)), match.group(3)))
                continue
            if len(words) >= 2 and words[1] == "slack":
                try:
                    value = float(words[0])
                except ValueError:
                    fail(f"{path} line {number} does not parse: {line.strip()}")
                arrival, required = current["arrival"], current["required"]
                if not arrival or not required:
                    fail(f"{path} line {number}: a path without its arrival or required section")
                period = required[0][1]
                launch = before(arrival, "input external delay")
                if launch is None:
                    launch = pin_time(arrival, current["start"])
                capture = before(required, "output external delay")
                if capture is None:
                    capture = pin_time(required, current["end"])
                if launch is None or capture is None:
                    fail(f"{path} line {number}: no clock pin of {current['start']} or {current['end']}")
                figures = {"launch": launch, "capture": capture - period, "slack": value, "crpr": 0.0,
                           "uncertainty": 0.0, "setup": 0.0, "period": period, "arrival": arrival[-1][1],
                           "input": 0.0, "output": 0.0}
                for increment, _, label in arrival:
                    if re.sub(r"^[\^v] ", "", label).startswith("input external delay"):
                        figures["input"] += increment
                for increment, _, label in required:
                    if re.sub(r"^[\^v] ", "", label).startswith("output external delay"):
                        figures["output"] -= increment
                    if label.startswith("clock reconvergence pessimism"):
                        figures["crpr"] = increment
                    elif label.startswith("clock uncertainty"):
                        figures["uncertainty"] = increment
                    elif label.startswith("library setup time") or label.startswith("clock gating setup time"):
                        figures["setup"] = increment
                paths[(current["start"], current["end"])] = figures
                current = None
    if not paths:
        fail(f"{path} holds no path")
    return paths


def instance_of(name):
    """Instance of a pin name, or a port's own name"""
    return name.rsplit("/", 1)[0] if "/" in name else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work_dir")
    parser.add_argument("--run", required=True, help="the run named in the table")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--groups", type=int, default=30)
    parser.add_argument("--slack-max", type=float, default=0.0, help="the slack below which endpoints were taken, in ps")
    args = parser.parse_args()

    table = os.path.join(args.work_dir, "endpoints.csv")
    if not os.path.exists(table):
        fail(f"no table {table}")
    rows = list(csv.DictReader(open(table)))
    if not rows:
        fail(f"{table} lists no endpoint")
    paths = read_paths(os.path.join(args.work_dir, "group_paths.rpt"))

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["end_unit"], row["kind"])].append(row)
    ordered = sorted(groups.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1]))

    lines = [
        f"Setup endpoints of {args.run} below {args.slack_max:g} ps, {len(rows)} in {len(groups)} groups, worst "
        f"{min(float(row['slack_ps']) for row in rows):.1f} ps. Cells and wire are the data path's delay "
        "from the launching clock pin or port, clock-to-output included; clock is the launch latency less the "
        "capture latency and the reconvergence credit; check is the setup time with the uncertainty; port is "
        "the input or output delay of a port's budget. The five add up to the period less the slack. Levels "
        "count the path's cells, with those in SLVT in parentheses. Times in ps.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - ending at",
        "     - kind",
        "     - endpoints",
        "     - worst",
        "     - from",
        "     - cells",
        "     - wire",
        "     - clock",
        "     - check",
        "     - port",
        "     - levels",
    ]
    for (unit, kind), members in ordered[: args.groups]:
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        key = (instance_of(worst["start"]), instance_of(worst["end"]))
        report = paths.get(key)
        if report is None:
            fail(f"no reported path from {key[0]} to {key[1]}")
        wire = float(worst["wire_ps"])
        clock = report["launch"] - report["capture"] - report["crpr"]
        check = -report["setup"] - report["uncertainty"]
        budget = report["input"] + report["output"]
        cells = report["arrival"] - report["launch"] - report["input"] - wire
        total = cells + wire + clock + check + budget - report["period"]
        if abs(total + report["slack"]) > 0.3:
            fail(f"the parts of the path to {key[1]} add up to {-total:.1f} ps of slack, not {report['slack']:.1f}")
        if abs(report["slack"] - float(worst["slack_ps"])) > 0.2:
            fail(f"the report's slack {report['slack']} differs from the table's {worst['slack_ps']} for {key}")
        lines += [
            f"   * - ``{unit}``",
            f"     - {kind}",
            f"     - {len(members)}",
            f"     - {float(worst['slack_ps']):.1f}",
            f"     - ``{worst['start_unit']}``",
            f"     - {cells:.1f}",
            f"     - {wire:.1f}",
            f"     - {clock:.1f}",
            f"     - {check:.1f}",
            f"     - {budget:.1f}",
            f"     - {worst['levels']} ({worst['slvt_levels']})",
        ]
    with open(args.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"Deficit: {len(rows)} endpoints in {len(groups)} groups, table in {args.output}")


if __name__ == "__main__":
    main()

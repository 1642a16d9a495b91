"""Hold buffers of routed netlists, by the pins that they end on"""

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KINDS = ["scan input", "register data", "macro input", "clock gate enable", "other logic", "output port"]


def fail(message):
    print(f"Hold buffers: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances with their pins' nets, and the loads of each net"""
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    instances = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, value in PIN.findall(body):
            nets = [net.strip() for net in value.strip("{}").split(",") if net.strip()]
            pins[pin] = nets
            if pin not in OUTPUT_PINS and not (master.startswith("fakeregfile") and pin.startswith("rdata")):
                for net in nets:
                    loads[net].append((name, pin))
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, loads, ports


def classify(instances, loads, ports, prefix):
    """Count each hold buffer by the kinds of pin that its net, through further buffers, ends on"""
    counts = collections.Counter()
    buffers = [name for name in instances if name.startswith(prefix)]
    if not buffers:
        fail(f"no instance named {prefix}*")
    for name in buffers:
        master, pins = instances[name]
        if "Y" not in pins:
            fail(f"hold buffer {name} ({master}) has no output Y")
        kinds = set()
        pending = list(pins["Y"])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports or net.lstrip("\\").split("[")[0] in ports:
                kinds.add("output port")
            for load, pin in loads.get(net, []):
                load_master, load_pins = instances[load]
                if load.startswith(prefix) or (load_master.startswith(("BUF", "HB")) and not load.startswith("clk")):
                    pending.extend(load_pins.get("Y", []))
                elif load_master.startswith("fakeregfile"):
                    kinds.add("macro input")
                elif load_master.startswith(("SDFH", "DFF")):
                    kinds.add("scan input" if pin == "SI" else "register data")
                elif load_master.startswith("ICG"):
                    kinds.add("clock gate enable")
                else:
                    kinds.add("other logic")
        if not kinds:
            fail(f"hold buffer {name} drives no load")
        for kind in KINDS:
            if kind in kinds:
                counts[kind] += 1
                break
    return counts, len(buffers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="NAME=PATH of each routed netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    columns = []
    for entry in args.netlists:
        if "=" not in entry:
            fail(f"'{entry}' is not NAME=PATH")
        name, path = entry.split("=", 1)
        counts, total = classify(*read_netlist(path), args.prefix)
        columns.append((name, counts, total))
        print(f"Hold buffers: {name}: {total}, " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))

    lines = [
        "Hold buffers of each layout by the first kind of pin, in this order, that the buffer's net reaches "
        "through further buffers.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - ending on",
    ] + [f"     - {name}" for name, _, _ in columns]
    for kind in KINDS:
        lines.append(f"   * - {kind}")
        lines += [f"     - {counts[kind]:,}" for _, counts, _ in columns]
    lines.append("   * - all")
    lines += [f"     - {total:,}" for _, _, total in columns]
    with open(args.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"Hold buffers: table in {args.output}")


if __name__ == "__main__":
    main()

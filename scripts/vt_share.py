"""Threshold flavours of routed layouts' instances, by the kind of cell"""

import argparse
import collections
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
KINDS = ["logic", "registers", "repair buffers", "hold buffers", "port buffers", "clock tree", "clock gates",
         "scan enable tree", "spares", "tie cells", "macros"]


def fail(message):
    print(f"Vt share: FAIL {message}")
    sys.exit(1)


def kind_of(name, master):
    """Kind of an instance from its name and master, in the flow's naming"""
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("scan_enable_"):
        return "scan enable tree"
    if master.startswith(("SDFH", "DFF")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "max_slew", "load_slew")):
        return "repair buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith("fakeregfile"):
        return "macros"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic"


def read_def(path):
    """Counts of instances and of SLVT instances by kind, fill, decap and taps left out"""
    if not os.path.exists(path):
        fail(f"no DEF {path}")
    total = collections.Counter()
    fast = collections.Counter()
    inside = False
    declared = None
    seen = 0
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}: component line '{line.strip()}' does not parse")
            seen += 1
            name, master = fields[1].replace("\\", ""), fields[2]
            if PHYSICAL.match(master):
                continue
            kind = kind_of(name, master)
            total[kind] += 1
            if master.endswith("_SL"):
                fast[kind] += 1
    if declared is None or seen != declared:
        fail(f"{path}: {seen} components read of {declared} declared")
    return total, fast


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="NAME=PATH of each final DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    columns = []
    for entry in args.layouts:
        if "=" not in entry:
            fail(f"'{entry}' is not NAME=PATH")
        name, path = entry.split("=", 1)
        total, fast = read_def(path)
        columns.append((name, total, fast))
        print(f"Vt share: {name}: {sum(fast.values()):,} of {sum(total.values()):,} instances SLVT, "
              f"{100.0 * sum(fast.values()) / sum(total.values()):.1f}%")

    def share(fast, total):
        return f"{fast:,} of {total:,} ({100.0 * fast / total:.1f}%)" if total else "none"

    lines = [
        "SLVT instances of each layout by the kind of cell, fill, decap and tap cells left out. "
        "The kind follows the instance's name and master.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Kind",
    ] + [f"     - {name}" for name, _, _ in columns]
    for kind in KINDS:
        if not any(total[kind] for _, total, _ in columns):
            continue
        lines.append(f"   * - {kind}")
        lines += [f"     - {share(fast[kind], total[kind])}" for _, total, fast in columns]
    lines.append("   * - all")
    lines += [f"     - {share(sum(fast.values()), sum(total.values()))}" for _, total, fast in columns]
    with open(args.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"Vt share: table in {args.output}")


if __name__ == "__main__":
    main()

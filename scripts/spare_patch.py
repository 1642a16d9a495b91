#!/usr/bin/env python3
"""Metal-only ECO patch in spare cells"""

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

# Functions that a spare can carry: kind, pin map; pins left out stay on their tie net (0)
FORMS = {
    "INV": [("INVx1", [("A", 0)]), ("NAND2x1", [("A", 0), ("B", 0)]), ("NOR2x1", [("A", 0), ("B", 0)]),
            ("XNOR2x2", [("A", 0)]), ("NOR3x1", [("A", 0)])],
    "BUF": [("BUFx2", [("A", 0)]), ("AND2x2", [("A", 0), ("B", 0)]), ("OR2x2", [("A", 0), ("B", 0)])],
    "NAND2": [("NAND2x1", [("A", 0), ("B", 1)]), ("OAI21x1", [("A1", 0), ("B", 1)]),
              ("AOI21x1", [("A1", 0), ("A2", 1)])],
    "NOR2": [("NOR2x1", [("A", 0), ("B", 1)]), ("NOR3x1", [("A", 0), ("B", 1)])],
    "AND2": [("AND2x2", [("A", 0), ("B", 1)]), ("AO21x1", [("A1", 0), ("A2", 1)])],
    "OR2": [("OR2x2", [("A", 0), ("B", 1)]), ("AO21x1", [("A1", 0), ("A2", 0), ("B", 1)])],
    "NAND3": [("NAND3x1", [("A", 0), ("B", 1), ("C", 2)])],
    "NOR3": [("NOR3x1", [("A", 0), ("B", 1), ("C", 2)])],
    "AO21": [("AO21x1", [("A1", 0), ("A2", 1), ("B", 2)])],
    "AOI21": [("AOI21x1", [("A1", 0), ("A2", 1), ("B", 2)])],
    "OAI21": [("OAI21x1", [("A1", 0), ("A2", 1), ("B", 2)])],
    "XOR2": [("XOR2x2", [("A", 0), ("B", 1)])],
    "XNOR2": [("XNOR2x2", [("A", 0), ("B", 1)])],
}
INPUTS = {"INV": 1, "BUF": 1, "NAND2": 2, "NOR2": 2, "AND2": 2, "OR2": 2, "NAND3": 3, "NOR3": 3,
          "AO21": 3, "AOI21": 3, "OAI21": 3, "XOR2": 2, "XNOR2": 2}
# A substitute form is taken only where it saves this much distance, in um
SUBSTITUTE_PENALTY = 15.0
SUFFIX = "_ASAP7_75t_L"
NET_PREFIX = "eco2_net_"


def say(text):
    print(f"Spare patch: {text}", flush=True)


def fail(text):
    print(f"Spare patch: FAIL {text}", flush=True)
    sys.exit(1)


# Inputs

def read_recipe(path):
    names, gates, cuts, register, scan, pins, critical = {}, [], [], None, None, [], []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{os.path.basename(path)}:{number}"
            if words[0] == "net" and len(words) == 3:
                names[words[1]] = words[2]
            elif words[0] in ("gate", "drive") and len(words) >= 4:
                kind = words[2]
                if kind not in FORMS or len(words) - 3 != INPUTS[kind]:
                    fail(f"{where}: {kind} with {len(words) - 3} inputs is not a spare function")
                gates.append({"line": where, "output": words[1], "kind": kind, "inputs": words[3:],
                              "drives_old": words[0] == "drive"})
            elif words[0] == "cut" and len(words) == 2:
                cuts.append(words[1])
            elif words[0] == "register" and len(words) == 4:
                register = {"name": words[1], "D": words[2], "QN": words[3]}
            elif words[0] == "scan" and len(words) == 1:
                scan = True
            elif words[0] == "critical" and len(words) >= 2:
                critical.extend(words[1:])
            elif words[0] == "pin" and len(words) == 4:
                pins.append({"line": where, "instance": words[1], "pin": words[2], "signal": words[3]})
            else:
                fail(f"{where}: line does not parse: {' '.join(words)}")
    return names, gates, cuts, register, scan, pins, critical


def read_spares(path):
    spares = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            spares[row["instance"]] = row
    if not spares:
        fail(f"no spares in {path}")
    return spares


def read_places(path):
    """Cell origins from the DEF, in um"""
    places = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"no placed cells in {path}")
    return places


# Generation

class Generator:
    def __init__(self, args):
        self.args = args
        self.names, self.gates, self.cuts, self.register, self.scan, self.pins, self.critical = read_recipe(args.recipe)
        self.spares = read_spares(args.spares)
        say(f"reading {args.old}")
        self.netlist = base.read_verilog(args.old)
        say(f"reading cell places from {args.define}")
        self.places = read_places(args.define)
        self.driver, self.loads = {}, {}
        for cell in self.netlist.cells.values():
            for pin, net in cell.pins.items():
                if pin in ("Y", "QN", "Q", "L") or pin.startswith("Y"):
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        self.lines = []
        self.net_count = 0
        self.used = {}

    def new_net(self):
        self.net_count += 1
        name = f"{NET_PREFIX}{self.net_count}"
        self.lines.append(("net", name))
        return name

    def resolve(self, signal):
        """Recipe signal to netlist net"""
        if signal in self.signals:
            return self.signals[signal]
        fail(f"signal {signal} is neither a named net nor a gate output")

    def net_place(self, net, as_input):
        """Where a net joins the patch: its driver for an input, its loads' middle for an output"""
        points = []
        if as_input and net in self.driver:
            points = [self.places[self.driver[net][0]]]
        else:
            points = [self.places[name] for name, _ in self.loads.get(net, []) if name in self.places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def generate(self):
        self.signals = {}
        for name, net in self.names.items():
            if net not in self.netlist.wires:
                fail(f"named net {name} = {net} is not in the old netlist")
            if net.startswith(("clknet", "scan_enable")):
                fail(f"named net {name} = {net} is a clock or scan enable net")
            self.signals[name] = net
        for net in self.cuts:
            if net not in self.driver:
                fail(f"cut net {net} has no driver in the old netlist")
            self.signals[f"{net}.old"] = self.new_net()
        for gate in self.gates:
            if gate["drives_old"]:
                if gate["output"] not in self.cuts:
                    fail(f"{gate['line']}: {gate['output']} is driven again but not cut")
                gate["net"] = gate["output"]
            else:
                gate["net"] = self.new_net()
                self.signals[gate["output"]] = gate["net"]
        if self.register:
            self.signals[self.register["QN"]] = self.new_net()
        for gate in self.gates:
            gate["nets"] = [self.resolve(signal) for signal in gate["inputs"]]
        for entry in self.pins:
            cell = self.netlist.cells.get(entry["instance"])
            if cell is None or entry["pin"] not in cell.pins:
                fail(f"{entry['line']}: no pin {entry['pin']} on a cell {entry['instance']}")
            if cell.master.startswith(base.PROTECTED_MASTERS):
                fail(f"{entry['line']}: {entry['instance']} is a register, clock gate or macro")
            entry["net"] = self.resolve(entry["signal"])
        self.place()
        self.assign()
        self.write_lines()

    def place(self):
        """Each new gate sits at the middle of what it joins, found by repeated averaging"""
        fixed = {}
        for gate in self.gates:
            points = []
            for net in gate["nets"]:
                if not net.startswith(NET_PREFIX):
                    point = self.net_place(net, True)
                    if point:
                        points.append(point)
            if gate["drives_old"]:
                point = self.net_place(gate["net"], False)
                if point:
                    points.append(point)
            for entry in self.pins:
                if entry["signal"] == gate["output"]:
                    points.append(self.places[entry["instance"]])
            fixed[gate["output"]] = points
        if self.register:
            flop = self.pick_flop(fixed)
            self.flop = flop
        position = {gate["output"]: None for gate in self.gates}
        consumers = {}
        for gate in self.gates:
            for signal in gate["inputs"]:
                consumers.setdefault(signal, []).append(gate["output"])
        for _ in range(50):
            for gate in self.gates:
                points = list(fixed[gate["output"]])
                for signal in gate["inputs"]:
                    if signal in position and position[signal]:
                        points.append(position[signal])
                    if self.register and signal == self.register["QN"]:
                        points.append(self.flop_place)
                for consumer in consumers.get(gate["output"], []):
                    if position.get(consumer):
                        points.append(position[consumer])
                if self.register and gate["output"] == self.register["D"]:
                    points.append(self.flop_place)
                if points:
                    position[gate["output"]] = (sum(p[0] for p in points) / len(points),
                                                sum(p[1] for p in points) / len(points))
        for gate in self.gates:
            if not position[gate["output"]]:
                fail(f"{gate['line']}: gate {gate['output']} joins no placed cell")
            gate["place"] = position[gate["output"]]

    def pick_flop(self, fixed):
        """The spare flop nearest the middle of the register's logic"""
        points = [point for gate in self.gates for point in fixed[gate["output"]]]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        flops = [name for name, row in self.spares.items() if row["master"] == "SDFHx1" + SUFFIX]
        best = min(flops, key=lambda name: math.dist(self.places[name], middle))
        self.flop_place = self.places[best]
        self.used[best] = {"role": self.register["name"], "drives": self.signals[self.register["QN"]],
                           "distance": math.dist(self.places[best], middle)}
        return best

    def assign(self):
        """Spares by kind, the closest pairs first; a substitute form only where it is much closer"""
        free = {name for name, row in self.spares.items() if row["master"].startswith(tuple(
            kind for forms in FORMS.values() for kind, _ in forms)) and name not in self.used}
        options = []
        for index, gate in enumerate(self.gates):
            for rank, (kind, pins) in enumerate(FORMS[gate["kind"]]):
                for name in free:
                    if self.spares[name]["master"] == kind + SUFFIX:
                        cost = math.dist(self.places[name], gate["place"]) + (SUBSTITUTE_PENALTY if rank else 0)
                        options.append((cost, index, name, kind, pins))
        options.sort()
        taken = set()
        outputs = [gate["output"] for gate in self.gates]
        for name in self.critical:
            if name not in outputs:
                fail(f"critical gate {name} is not in the recipe")
        order = [option for name in self.critical for option in options if self.gates[option[1]]["output"] == name]
        for cost, index, name, kind, pins in order + options:
            gate = self.gates[index]
            if "spare" in gate or name in taken:
                continue
            gate["spare"], gate["form"], gate["pins"] = name, kind, pins
            gate["distance"] = math.dist(self.places[name], gate["place"])
            taken.add(name)
        for gate in self.gates:
            if "spare" not in gate:
                fail(f"{gate['line']}: no free spare for {gate['kind']}")
            self.used[gate["spare"]] = {"role": gate["output"], "drives": gate["net"], "distance": gate["distance"]}
            if not gate["form"].startswith(gate["kind"]):
                say(f"{gate['output']}: {gate['kind']} made of {gate['form']} {gate['spare']}, "
                    f"the nearest free spare of that function")

    def write_lines(self):
        for net in self.cuts:
            driver, pin = self.driver[net]
            self.lines.append(("pin", driver, pin, self.signals[f"{net}.old"]))
        for entry in self.pins:
            self.lines.append(("pin", entry["instance"], entry["pin"], entry["net"]))
        for gate in self.gates:
            for pin, index in gate["pins"]:
                self.lines.append(("pin", gate["spare"], pin, gate["nets"][index]))
            self.lines.append(("pin", gate["spare"], "Y", gate["net"]))
        if self.register:
            flop = self.flop
            self.lines.append(("pin", flop, "D", self.resolve(self.register["D"])))
            self.lines.append(("pin", flop, "QN", self.signals[self.register["QN"]]))
            if self.scan:
                self.stitch(flop)

    def stitch(self, flop):
        """Put the flop into the nearest chain: ahead of the closest register on its own clock leaf"""
        cell = self.netlist.cells[flop]
        leaf = cell.pins["CLK"]
        candidates = []
        for other in self.netlist.cells.values():
            if other.master != "SDFHx1" + SUFFIX or other.name in self.spares:
                continue
            if "SI" not in other.pins or "SE" not in other.pins:
                continue
            if not other.pins["SE"].startswith("scan_enable"):
                continue
            distance = math.dist(self.places[other.name], self.places[flop])
            candidates.append((other.pins["CLK"] != leaf, distance, other.name))
        if not candidates:
            fail("no chain register to stitch the flop in ahead of")
        _, distance, after = min(candidates)
        after_cell = self.netlist.cells[after]
        self.lines.append(("pin", flop, "SE", after_cell.pins["SE"]))
        self.lines.append(("pin", flop, "SI", after_cell.pins["SI"]))
        self.lines.append(("pin", after, "SI", self.signals[self.register["QN"]]))
        self.scan_after = (after, distance, after_cell.pins["SI"], after_cell.pins["SE"])
        say(f"scan: {flop} stitched in ahead of {after} ({distance:.1f} um away), "
            f"from its scan input net {after_cell.pins['SI']}, enable {after_cell.pins['SE']}")

    # Outputs

    def write(self, args):
        old_hash = base.sha256(args.old)
        with open(args.output, "w") as handle:
            handle.write("# Metal-only ECO patch of revision 2 on release 2.0's final netlist, in spare cells\n")
            handle.write("# Generated by scripts/spare_patch.py from eco/revision_2.recipe; "
                         "regenerate it with make r21-patch rather than edit it\n")
            handle.write(f"# Old netlist: release 2.0 final netlist 6_final.v, sha256 {old_hash}\n")
            handle.write(f"# Spares used {len(self.used)}, cells added 0, cells removed 0, "
                         f"pin lines {sum(1 for line in self.lines if line[0] == 'pin')}, "
                         f"new nets {self.net_count}\n")
            if self.register:
                handle.write(f"# Register map: {self.register['name']} = {self.flop}\n")
            if self.scan:
                after, distance, si, se = self.scan_after
                handle.write(f"# Scan nets: {si} {se} {self.signals[self.register['QN']]}\n")
            for line in self.lines:
                handle.write(" ".join(("net",) + line[1:]) if line[0] == "net" else " ".join(line))
                handle.write("\n")
        with open(args.list, "w") as handle:
            handle.write("# Spare cells that revision 2 uses, generated by scripts/spare_patch.py (make r21-patch)\n")
            handle.write("instance,master,cluster,role,drives,distance_um\n")
            for name in sorted(self.used):
                row = self.spares[name]
                entry = self.used[name]
                handle.write(f"{name},{row['master']},{row['cluster']},{entry['role']},{entry['drives']},"
                             f"{entry['distance']:.1f}\n")
        left = {}
        for name, row in self.spares.items():
            if name not in self.used and not row["master"].startswith("TIELO"):
                left[row["master"]] = left.get(row["master"], 0) + 1
        say(f"{len(self.used)} spares used, largest distance {max(e['distance'] for e in self.used.values()):.1f} um")
        for name in sorted(self.used, key=lambda n: self.used[n]["role"]):
            entry = self.used[name]
            say(f"  {entry['role']:<18} {self.spares[name]['master']:<20} {name:<22} "
                f"cluster {self.spares[name]['cluster']} {entry['distance']:5.1f} um, drives {entry['drives']}")
        say("spares left: " + ", ".join(f"{count} {master.replace(SUFFIX, '')}" for master, count in sorted(left.items())))


# Application and check

def read_patch(path):
    lines, register, scan_nets = [], None, []
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        if raw.startswith("# Register map: "):
            name, flop = raw[len("# Register map: "):].split(" = ")
            register = (name.strip(), flop.strip())
        if raw.startswith("# Scan nets: "):
            scan_nets = raw[len("# Scan nets: "):].split()
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if (words[0], len(words)) not in (("net", 2), ("pin", 4)):
            fail(f"{path}:{number}: only net and pin lines may stand in a metal-only patch: {' '.join(words)}")
        lines.append(tuple(words))
    stated = re.search(r"^# Old netlist: .* sha256 ([0-9a-f]{64})$", text, re.M)
    return lines, register, scan_nets, stated.group(1) if stated else None


def apply(args):
    lines, register, scan_nets, stated = read_patch(args.patch)
    if stated != base.sha256(args.old):
        fail(f"{args.old} is not the netlist that {args.patch} was made for (sha256 differs)")
    spares = read_spares(args.spares)
    netlist = base.read_verilog(args.old)
    for line in lines:
        if line[0] == "pin":
            name, pin, net = line[1:]
            if name not in netlist.cells:
                fail(f"no cell {name}")
            if net.startswith("clknet") or pin == "CLK":
                fail(f"pin line {' '.join(line)} touches a clock net")
            if name not in spares and pin in ("SI", "SE") and net not in scan_nets:
                fail(f"pin line {' '.join(line)} changes a scan pin on a net that the patch does not name")
            if name not in spares and netlist.cells[name].master.startswith(base.PROTECTED_MASTERS) and pin != "SI":
                fail(f"pin line {' '.join(line)} changes a register that is not a spare")
    base.apply_lines(netlist, lines)
    base.write_verilog(args.old, netlist, lines, args.output)
    if args.rename and register:
        name, flop = register
        with open(args.output) as handle:
            text = handle.read()
        text, count = re.subn(rf"^( SDFH\S+ ){re.escape(flop)} \(", lambda m: f"{m.group(1)}{base.escape(name).rstrip()} (",
                              text, flags=re.M)
        if count != 1:
            fail(f"register map: {flop} is not in the patched netlist once")
        with open(args.output, "w") as handle:
            handle.write(text)
        cell = netlist.cells.pop(flop)
        cell.name = name
        netlist.cells[name] = cell
        netlist.order[netlist.order.index(flop)] = name
        say(f"register map: {flop} is named {name} in this copy")
    say(f"{len(lines)} patch lines applied, patched netlist in {args.output}")
    if args.new:
        simulate(args, netlist, spares)


def simulate(args, netlist, spares):
    """Compare with the new netlist on random patterns, the unused spares left out"""
    new_netlist = base.read_verilog(args.new)
    used = {cell.master for cell in netlist.cells.values()} | {cell.master for cell in new_netlist.cells.values()}
    paths = sorted(os.path.join(args.liberty, name) for name in os.listdir(args.liberty)
                   if re.search(r"_SS_nldm_\d+\.lib(\.gz)?$", name) or name == "fakeregfile_128x64.lib")
    masters = base.read_liberty(paths)
    base.prepare_masters(masters, used)
    old = base.Design(netlist, masters, "patched netlist")
    new = base.Design(new_netlist, masters, "new netlist")
    for key in [key for key in old.points if base.point_instance(key) in spares]:
        del old.points[key]
    for key in [key for key in list(old.points) + list(new.points) if key.startswith("scan ")]:
        old.points.pop(key, None)
        new.points.pop(key, None)
    for seed in (5, 6):
        differing = base.compare(old, new, old.simulate(seed), new.simulate(seed))
        say(f"simulation: {len(differing)} of {len(new.points)} compare points differ on "
            f"{base.WORDS * 64} random patterns (seed {seed})")
        if differing:
            for key in differing[:10]:
                say(f"  differs: {key}")
            fail("the patched netlist differs from the new one")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    make = modes.add_parser("generate")
    make.add_argument("--old", required=True)
    make.add_argument("--def", dest="define", required=True)
    make.add_argument("--spares", required=True)
    make.add_argument("--recipe", required=True)
    make.add_argument("-o", "--output", required=True)
    make.add_argument("--list", required=True)
    edit = modes.add_parser("apply")
    edit.add_argument("--old", required=True)
    edit.add_argument("--patch", required=True)
    edit.add_argument("--spares", required=True)
    edit.add_argument("--rename", action="store_true")
    edit.add_argument("--new")
    edit.add_argument("--liberty")
    edit.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.mode == "generate":
        generator = Generator(args)
        generator.generate()
        generator.write(args)
    else:
        apply(args)


if __name__ == "__main__":
    main()

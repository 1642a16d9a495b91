#!/usr/bin/env python3
"""Functional ECO patch between two flat netlists"""

import argparse
import gzip
import hashlib
import os
import re
import sys
import time
from itertools import combinations

import numpy as np

WORDS = 256
SCAN_PORTS = ("scan_out",)
HELD_LOW = ("scan_en", "test_mode")
BUFFER_PREFIXES = ("BUF", "HB")
PROTECTED_MASTERS = ("SDF", "DFF", "ICG", "fakeregfile")
GATE_MASTERS = {
    "INV": "INVx1_ASAP7_75t_L",
    "AND": "AND2x2_ASAP7_75t_L",
    "NAND": "NAND2x1_ASAP7_75t_L",
    "OR": "OR2x2_ASAP7_75t_L",
    "NOR": "NOR2x1_ASAP7_75t_L",
    "XOR": "XOR2x1_ASAP7_75t_L",
    "XNOR": "XNOR2x1_ASAP7_75t_L",
}
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
START = time.time()


def say(text):
    print(f"ECO patch: [{time.time() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ECO patch: FAIL: {text}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.buses = {}


LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch)\s*\(\s*"?([^)"]*?)"?\s*\)'
    r'|\b(direction|function|clock_gating_integrated_cell|clock)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        master = None
        pin = None
        bus = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                master = masters.setdefault(name, Master(name))
                pin = bus = None
            elif master is None:
                continue
            elif group == "bus":
                bus = name
                pin = None
            elif group == "pin":
                pin = name
            elif group in ("ff", "latch"):
                master.kind = "register"
            elif attribute == "clock_gating_integrated_cell":
                master.kind = "clock_gate"
            elif attribute == "direction":
                target = pin if pin is not None else bus
                if target is None or value == "internal":
                    continue
                if pin is None:
                    master.buses[bus] = value
                elif value == "input" and pin not in master.inputs:
                    master.inputs.append(pin)
                elif value == "output":
                    master.outputs.setdefault(pin, None)
            elif attribute == "function" and pin is not None:
                master.outputs[pin] = value
            elif attribute == "clock" and value == "true":
                master.clocks.add(pin if pin is not None else bus)
    for master in masters.values():
        if master.buses:
            master.kind = "macro"
    return masters


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES_", expression)
    expression = re.sub(r"\b0\b", "ZERO_", expression)
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression})" if inputs else f"lambda: ({expression})",
                {"ONES_": ONES, "ZERO_": np.uint64(0)})


# Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.wires = set()
        self.cells = {}
        self.order = []


def constant_bits(text):
    width, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected '{expected}' and read '{token[1]}' at token {position}")
        return token

    def peek():
        return tokens[position][1]

    def bus_bits(name):
        msb, lsb = netlist.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression():
        kind, value = take()
        if value == "{" and kind == "sym":
            bits = []
            while True:
                bits.extend(expression())
                if take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            fail(f"{path}: unexpected '{value}' in a connection")
        if peek() == "[":
            take("[")
            first = int(take()[1])
            if peek() == ":":
                take(":")
                last = int(take()[1])
                take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
            take("]")
            return [f"{value}[{first}]"]
        if value in netlist.buses:
            return bus_bits(value)
        return [value]

    while take()[1] != "module":
        pass
    take()
    take("(")
    while take()[1] != ")":
        pass
    take(";")
    while True:
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bounds = None
            if peek() == "[":
                take("[")
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                bounds = (msb, lsb)
            while True:
                name = take()[1]
                if bounds:
                    netlist.buses[name] = bounds
                    bits = bus_bits(name)
                else:
                    bits = [name]
                if word == "input":
                    netlist.inputs.extend(bits)
                elif word == "output":
                    netlist.outputs.extend(bits)
                netlist.wires.update(bits)
                if take()[1] == ";":
                    break
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not read")
        cell = Cell(take()[1], word)
        take("(")
        while peek() != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            if len(bits) == 1:
                cell.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.cells[cell.name] = cell
        netlist.order.append(cell.name)
    return netlist


# Graph and simulation

class Design:
    """A netlist with its cut points, its logic in order and its signatures."""

    def __init__(self, netlist, masters, label):
        self.netlist = netlist
        self.masters = masters
        self.label = label
        self.build()

    def pin_kind(self, cell, pin):
        master = self.masters[cell.master]
        base = pin.split("[")[0]
        if base in master.outputs or master.buses.get(base) == "output":
            return "output"
        return "input"

    def build(self):
        netlist = self.netlist
        missing = sorted({cell.master for cell in netlist.cells.values() if cell.master not in self.masters})
        if missing:
            fail(f"{self.label}: no Liberty function for {', '.join(missing[:5])}")
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.points = {}
        self.logic = []
        for name in netlist.order:
            cell = netlist.cells[name]
            master = self.masters[cell.master]
            for pin in cell.pins:
                if pin.split("[")[0] not in master.inputs and pin not in master.outputs and pin.split("[")[0] not in master.buses:
                    fail(f"{self.label}: {cell.master} has no pin {pin} (cell {name})")
            if master.kind == "logic" and any(pin not in cell.pins for pin in master.inputs):
                fail(f"{self.label}: cell {name} has an unconnected input")
            for pin, net in cell.pins.items():
                if self.pin_kind(cell, pin) == "output":
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if master.kind == "register":
                for pin, net in cell.pins.items():
                    if self.pin_kind(cell, pin) == "output":
                        self.sources[net] = f"register {name}"
                self.points[f"register {name} D"] = cell.pins.get("D")
                if "SE" in cell.pins:
                    self.points[f"scan {name} SE"] = cell.pins["SE"]
            elif master.kind == "clock_gate":
                for pin, net in cell.pins.items():
                    if self.pin_kind(cell, pin) == "output":
                        self.sources[net] = f"gated clock {name}"
                    elif pin not in master.clocks:
                        self.points[f"clock gate {name} {pin}"] = net
            elif master.kind == "macro":
                for pin, net in cell.pins.items():
                    base = pin.split("[")[0]
                    if self.pin_kind(cell, pin) == "output":
                        self.sources[net] = f"macro {name} {pin}"
                    elif base not in master.clocks:
                        self.points[f"macro {name} {pin}"] = net
            else:
                self.logic.append(name)
        for bit in netlist.inputs:
            self.sources[bit] = f"input {bit}"
        for bit in netlist.outputs:
            if bit.split("[")[0] not in SCAN_PORTS:
                self.points[f"output {bit}"] = bit
        self.order_logic()

    def order_logic(self):
        ready = set(self.sources) | {"1'b0", "1'b1"}
        waiting = {}
        count = {}
        queue = []
        for name in self.logic:
            cell = self.netlist.cells[name]
            inputs = [net for pin, net in cell.pins.items() if self.pin_kind(cell, pin) == "input"]
            pending = [net for net in set(inputs) if net not in ready]
            count[name] = len(pending)
            for net in pending:
                waiting.setdefault(net, []).append(name)
            if not pending:
                queue.append(name)
        ordered = []
        while queue:
            name = queue.pop()
            ordered.append(name)
            cell = self.netlist.cells[name]
            for pin, net in cell.pins.items():
                if self.pin_kind(cell, pin) == "output":
                    ready.add(net)
                    for other in waiting.pop(net, []):
                        count[other] -= 1
                        if count[other] == 0:
                            queue.append(other)
        self.undriven = sorted(net for net in waiting if net not in self.driver)
        if len(ordered) != len(self.logic):
            stuck = [name for name in self.logic if count[name] > 0 and not any(
                net in self.undriven for net in self.netlist.cells[name].pins.values())]
            if stuck:
                fail(f"{self.label}: {len(stuck)} cells in a loop or on undriven logic, such as {stuck[0]}")
            for net in self.undriven:
                self.sources[net] = f"undriven {net}"
            self.order_logic()
            return
        self.logic = ordered
        self.rank = {name: index for index, name in enumerate(ordered)}

    def simulate(self, seed):
        values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ONES)}
        for net, key in self.sources.items():
            values[net] = source_value(key, seed)
        self.run(values, self.logic, set())
        return values

    def run(self, values, cells, forced):
        netlist = self.netlist
        for name in cells:
            cell = netlist.cells[name]
            master = self.masters[cell.master]
            arguments = [values[cell.pins[pin]] for pin in master.inputs if pin in cell.pins]
            for pin, function in master.compiled:
                net = cell.pins.get(pin)
                if net is not None and net not in forced:
                    values[net] = function(*arguments) if arguments else np.full(WORDS, function())


def source_value(key, seed):
    if key.startswith("input "):
        bit = key[6:]
        if bit in HELD_LOW:
            return np.zeros(WORDS, np.uint64)
    digest = hashlib.blake2b(f"{seed} {key}".encode(), digest_size=8).digest()
    generator = np.random.default_rng(int.from_bytes(digest, "little"))
    value = generator.integers(0, 1 << 64, WORDS, dtype=np.uint64)
    if key.startswith("register "):
        return ~value
    return value


def prepare_masters(masters, used):
    for name in used:
        master = masters[name]
        if master.kind != "logic":
            continue
        master.compiled = []
        for pin, function in master.outputs.items():
            if function is None:
                fail(f"Liberty: output {pin} of {name} has no function")
            master.compiled.append((pin, compile_function(function, master.inputs)))


# Comparison

def compare(old, new, old_values, new_values):
    keys_old = set(old.points)
    keys_new = set(new.points)
    alone = sorted(keys_old ^ keys_new)
    for key in alone:
        if not key.startswith("scan "):
            fail(f"compare point {key} is only in one netlist")
    differing = []
    for key in sorted(keys_old & keys_new):
        net_old, net_new = old.points[key], new.points[key]
        if net_old is None or net_new is None:
            fail(f"compare point {key} is unconnected")
        if not np.array_equal(old_values[net_old], new_values[net_new]):
            differing.append(key)
    for key in keys_old - keys_new:
        if np.any(old_values[old.points[key]]):
            fail(f"{key} is not held at 0 with scan_en at 0")
    return differing


def canonical(value):
    if value[0] & np.uint64(1):
        return (~value).tobytes(), True
    return value.tobytes(), False


# Rectification

class Rectifier:
    def __init__(self, old, new, old_values, new_values, differing):
        self.differing = differing
        self.leaves = None
        self.matrix = None
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.point_of = {}
        for key, net in old.points.items():
            if key in new.points:
                self.point_of.setdefault(net, []).append(key)
        self.barred = self.control_nets()
        self.old_index = {}
        for net, value in old_values.items():
            if net in self.barred or net.startswith("1'b"):
                continue
            code, inverted = canonical(value)
            self.old_index.setdefault(code, []).append((net, inverted))

    def control_nets(self):
        barred = set()
        starts = [bit for bit in self.old.netlist.inputs if bit in ("clk", "scan_clk", "scan_en", "test_mode")]
        starts += [net for net, key in self.old.sources.items() if key.startswith("gated clock")]
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in barred:
                continue
            barred.add(net)
            for name, _ in self.old.loads.get(net, []):
                if name in self.old.rank:
                    cell = self.old.netlist.cells[name]
                    stack.extend(n for p, n in cell.pins.items() if self.old.pin_kind(cell, p) == "output")
        for name in self.old.netlist.order:
            cell = self.old.netlist.cells[name]
            if "SI" in cell.pins:
                net = cell.pins["SI"]
                while net in self.old.driver and len(self.old.loads.get(net, [])) == 1:
                    barred.add(net)
                    driver = self.old.netlist.cells[self.old.driver[net][0]]
                    if not driver.master.startswith(BUFFER_PREFIXES):
                        break
                    net = driver.pins["A"]
        return barred

    def fanout(self, net):
        cells = set()
        nets = {net}
        points = set(self.point_of.get(net, []))
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in self.old.loads.get(current, []):
                if name not in self.old.rank or name in cells:
                    continue
                cells.add(name)
                cell = self.old.netlist.cells[name]
                for pin, out in cell.pins.items():
                    if self.old.pin_kind(cell, pin) == "output" and out not in nets:
                        nets.add(out)
                        points.update(self.point_of.get(out, []))
                        stack.append(out)
        return sorted(cells, key=self.old.rank.get), nets, points

    def fanin(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.old.driver:
                continue
            name, _ = self.old.driver[net]
            if name not in self.old.rank:
                continue
            seen.add(net)
            cell = self.old.netlist.cells[name]
            stack.extend(n for p, n in cell.pins.items() if self.old.pin_kind(cell, p) == "input")
        return seen

    def matches(self, values, points):
        good = np.full(WORDS, ONES)
        for key in points:
            good &= ~(values[self.old.points[key]] ^ self.new_values[self.new.points[key]])
        return good

    def trial(self, net):
        cells, nets, points = self.fanout(net)
        base = self.matches(self.old_values, points)
        flipped = dict(self.old_values)
        flipped[net] = ~self.old_values[net]
        self.old.run(flipped, cells, {net})
        turned = self.matches(flipped, points)
        return points, base, turned, nets

    def coverage(self, remaining):
        counts = {}
        for key in remaining:
            for net in self.fanin([self.old.points[key]]):
                counts[net] = counts.get(net, 0) + 1
        return counts

    def options(self, remaining, keep=12):
        """Implementations of the best rectification points of the remaining differing points, cheapest first."""
        counts = self.coverage(remaining)
        candidates = sorted((net for net in counts if net not in self.barred),
                            key=lambda net: (-counts[net], self.old.rank[self.old.driver[net][0]]))
        say(f"{len(candidates)} candidate nets in the fan-in of {len(remaining)} differing points")
        valid = []
        level = None
        for net in candidates:
            if level is not None and counts[net] < level:
                break
            points, base, turned, nets = self.trial(net)
            if not np.all((base | turned) == ONES) or not points & remaining:
                continue
            level = counts[net]
            valid.append((net, points, base, turned, nets))
        if not valid:
            fail(f"no single net rectifies any of {sorted(remaining)[:3]}")
        say(f"{len(valid)} nets rectify {level} differing points each, such as {valid[0][0]}")

        def preference(item):
            driver = self.old.netlist.cells[self.old.driver[item[0]][0]]
            return (driver.master.startswith(BUFFER_PREFIXES), self.old.rank[driver.name])

        plans = []
        for net, points, base, turned, nets in sorted(valid, key=preference)[:keep]:
            for plan in self.implement(net, base, turned, nets):
                plan["net"] = net
                plan["points"] = sorted(points & remaining)
                plan["order"] = preference((net,))
                plans.append(plan)
        plans.sort(key=lambda plan: (plan["cost"], plan["order"]))
        return plans

    # Implementation of the required function at a rectification point

    def implement(self, net, base, turned, fanout_nets):
        care = base ^ turned
        value = self.old_values[net]
        required = value ^ (turned & ~base)
        plans = []
        leaf = self.leaf_finder(fanout_nets)
        for new_net, inverted in self.find_new(required, care):
            cone = self.cone(new_net, leaf)
            if cone is not None:
                plans.append({"form": f"the logic of new net {new_net}" + (" inverted" if inverted else ""),
                              "cost": cone["cost"] + int(inverted), "kind": "replace",
                              "source": ("new", new_net, inverted), "cone": cone})
        for gate, x_inverted, out_inverted in [(g, a, b) for g in ("AND", "OR", "XOR") for a in (0, 1) for b in (0, 1)]:
            x = ~value if x_inverted else value
            target = ~required if out_inverted else required
            if gate == "AND":
                if np.any(care & target & ~x):
                    continue
                need_one = care & target
                need_zero = care & ~target & x
            elif gate == "OR":
                if np.any(care & ~target & x):
                    continue
                need_one = care & target & ~x
                need_zero = care & ~target
            else:
                need_one = care & (target ^ x)
                need_zero = care & ~(target ^ x)
            side_care = need_one | need_zero
            if not np.any(need_one) or not np.any(need_zero):
                continue
            for new_net, inverted in self.find_new(need_one, side_care):
                cone = self.cone(new_net, leaf)
                if cone is not None:
                    plans.append({"form": f"{gate} of the old value and the logic of new net {new_net}",
                                  "cost": 1 + x_inverted + int(inverted) + cone["cost"], "kind": "gate",
                                  "gate": (gate, x_inverted, out_inverted), "side": ("new", new_net, inverted),
                                  "cone": cone})
            for polarity, ones, zeros in ((False, need_one, need_zero), (True, need_zero, need_one)):
                cube = self.cube(net, ones, zeros, fanout_nets)
                if cube is not None:
                    literals, inverters = cube
                    plans.append({"form": f"{gate} of the old value and a cube of {len(literals)} old nets "
                                          f"({', '.join(('~' if phase else '') + name for name, phase in literals)})",
                                  "cost": 1 + x_inverted + (len(literals) > 1) + inverters, "kind": "gate",
                                  "gate": (gate, x_inverted, out_inverted), "side": ("cube", literals, polarity)})
        return plans

    def cube(self, net, ones, zeros, fanout_nets, depth=6, size=3):
        """The smallest AND of old nets or their complements that is 1 on ones and 0 on zeros."""
        pool = []
        level = {net}
        seen = set()
        for _ in range(depth):
            following = set()
            for current in level:
                if current not in self.old.driver:
                    continue
                cell = self.old.netlist.cells[self.old.driver[current][0]]
                for pin, other in cell.pins.items():
                    if self.old.pin_kind(cell, pin) == "input" and other not in seen:
                        seen.add(other)
                        following.add(other)
            level = following
        seen |= self.new_leaves()
        for other in sorted(seen):
            if other in fanout_nets or other in self.barred or other.startswith("1'b"):
                continue
            value = self.old_values[other]
            for phase in (False, True):
                literal = ~value if phase else value
                if not np.any(~literal & ones):
                    pool.append((other, phase, literal))
        best = None
        for count in range(1, size + 1):
            for combination in combinations(pool, count):
                if len({item[0] for item in combination}) < count:
                    continue
                product = np.full(WORDS, ONES)
                for item in combination:
                    product &= item[2]
                if np.any(product & zeros):
                    continue
                literals = [(item[0], item[1]) for item in combination]
                if count > 1 and all(phase for _, phase in literals):
                    inverters = 0
                else:
                    inverters = sum(1 for name, phase in literals if phase and self.complement(name, fanout_nets) is None)
                if best is None or inverters < best[1]:
                    best = (literals, inverters)
            if best is not None:
                return best
        return None

    def new_leaves(self):
        """Old nets that feed the logic of the new netlist that the old one lacks."""
        if self.leaves is not None:
            return self.leaves
        unmatched = set()
        leaves = set()
        stack = [self.new.points[key] for key in self.differing]
        while stack:
            net = stack.pop()
            if net in unmatched or net not in self.new.driver:
                continue
            name = self.new.driver[net][0]
            if name not in self.new.rank:
                continue
            code, inverted = canonical(self.new_values[net])
            if code in self.old_index:
                continue
            unmatched.add(net)
            cell = self.new.netlist.cells[name]
            for pin, other in cell.pins.items():
                if self.new.pin_kind(cell, pin) != "input":
                    continue
                code, inverted = canonical(self.new_values[other])
                if code in self.old_index:
                    leaves.add(self.old_index[code][0][0])
                else:
                    stack.append(other)
        say(f"{len(unmatched)} nets of the new netlist have no match in the old one; they read {len(leaves)} old nets")
        self.leaves = leaves
        return leaves

    def complement(self, net, fanout_nets):
        code, inverted = canonical(self.old_values[net])
        for other, stored in self.old_index.get(code, []):
            if stored != inverted and other not in fanout_nets and other not in self.barred:
                return other
        return None

    def new_matrix(self):
        if self.matrix is None:
            names = [net for net in self.new_values if not net.startswith("1'b")]
            self.matrix_names = names
            self.matrix = np.stack([self.new_values[net] for net in names])
        return self.matrix_names, self.matrix

    def find_new(self, value, care, limit=64):
        names, matrix = self.new_matrix()
        direct = ~np.any((matrix ^ value) & care, axis=1)
        inverse = ~np.any((~matrix ^ value) & care, axis=1)
        found = [(names[i], False) for i in np.flatnonzero(direct)[:limit]]
        found += [(names[i], True) for i in np.flatnonzero(inverse)[:limit]]
        return found

    def leaf_finder(self, fanout_nets):
        def leaf(new_net):
            code, inverted = canonical(self.new_values[new_net])
            for net, stored_inverted in self.old_index.get(code, []):
                if net not in fanout_nets:
                    return net, inverted != stored_inverted
            return None
        return leaf

    def cone(self, new_net, leaf, limit=40):
        cells = []
        seen = {}
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            match = leaf(net)
            if match is not None:
                seen[net] = ("old", match)
                continue
            if net not in self.new.driver:
                return None
            name, _ = self.new.driver[net]
            if name not in self.new.rank:
                return None
            cell = self.new.netlist.cells[name]
            master = self.new.masters[cell.master]
            if master.outputs.get(self.new.driver[net][1]) == "A" and "A" in cell.pins:
                seen[net] = ("alias", cell.pins["A"])
                stack.append(cell.pins["A"])
                continue
            seen[net] = ("cell", name)
            cells.append(name)
            if len(cells) > limit:
                return None
            stack.extend(n for p, n in cell.pins.items() if self.new.pin_kind(cell, p) == "input")
        inverters = {item[1][0] for item in seen.values() if item[0] == "old" and item[1][1]}
        return {"cells": cells, "nets": seen, "cost": len(cells) + len(inverters)}


# Patch

class Masters:
    """The cell masters that the patch may place."""

    def __init__(self, lists):
        self.allowed = set()
        for kind in ("logic", "tie"):
            with open(os.path.join(lists, f"{kind}.txt")) as handle:
                self.allowed.update(line.strip() for line in handle if line.strip())
        with open(os.path.join(lists, "dont_use.txt")) as handle:
            self.barred = [re.compile(re.escape(line.strip()).replace(r"\*", ".*") + "$")
                           for line in handle if line.strip()]

    def usable(self, name):
        return name in self.allowed and not any(pattern.match(name) for pattern in self.barred)

    def choose(self, name):
        match = re.match(r"^(.*?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|SL|R)$", name)
        if not match:
            fail(f"cell {name} has no drive in its name")
        base, drive, fraction, suffix, flavour = match.groups()
        flavours = [flavour] if flavour in ("L", "SL") else ["L", "SL"]
        drives = [drive + (fraction or "")] if int(drive) <= 2 and not fraction else []
        drives += ["1", "2", "3", "4"]
        for flavour in flavours:
            for drive in drives:
                candidate = f"{base}x{drive}{suffix}_ASAP7_75t_{flavour}"
                if self.usable(candidate):
                    return candidate
        fail(f"no usable master of modest drive for {name}")


class PatchBuilder:
    def __init__(self, old, new, cell_masters):
        self.old = old
        self.new = new
        self.cell_masters = cell_masters
        self.cell_count = 0
        self.net_count = 0
        self.groups = []

    def new_net(self, lines):
        self.net_count += 1
        name = f"eco1_net_{self.net_count}"
        lines.append(("net", name))
        return name

    def new_cell(self, lines, master):
        self.cell_count += 1
        name = f"eco1_{self.cell_count}"
        lines.append(("cell", name, self.cell_masters.choose(master)))
        return name

    def inverter(self, lines, net, output=None):
        name = self.new_cell(lines, GATE_MASTERS["INV"])
        output = output or self.new_net(lines)
        lines.append(("pin", name, "A", net))
        lines.append(("pin", name, "Y", output))
        return output

    def source(self, lines, source, cone, output):
        """Build a side of the patch, and return its net (the output net where one is given)."""
        side, net, inverted = source
        if side == "cube":
            return self.cube(lines, net, inverted)
        if side == "old":
            if inverted:
                return self.inverter(lines, net, output)
            return net
        made = {}
        inverted_leaves = {}

        def resolve(new_net):
            kind, item = cone["nets"][new_net]
            if kind == "alias":
                return resolve(item)
            if kind == "old":
                old_net, leaf_inverted = item
                if not leaf_inverted:
                    return old_net
                if old_net not in inverted_leaves:
                    inverted_leaves[old_net] = self.inverter(lines, old_net)
                return inverted_leaves[old_net]
            if new_net not in made:
                made[new_net] = self.new_net(lines)
            return made[new_net]

        top = net
        while cone["nets"][top][0] == "alias":
            top = cone["nets"][top][1]
        if cone["nets"][top][0] == "old":
            resolved = resolve(top)
            return self.inverter(lines, resolved, output) if inverted else resolved
        if not inverted and output:
            made[top] = output
        for name in sorted(cone["cells"], key=self.new.rank.get):
            cell = self.new.netlist.cells[name]
            master = self.new.masters[cell.master]
            instance = self.new_cell(lines, cell.master)
            for pin in master.inputs:
                lines.append(("pin", instance, pin, resolve(cell.pins[pin])))
            for pin in master.outputs:
                out = cell.pins.get(pin)
                if out is not None and out in cone["nets"] and cone["nets"][out][0] == "cell":
                    lines.append(("pin", instance, pin, resolve(out)))
        result = resolve(top)
        return self.inverter(lines, result, output) if inverted else result

    def cube(self, lines, literals, inverted):
        nets = []
        negative = all(phase for _, phase in literals) and len(literals) > 1
        for name, phase in literals:
            if negative or not phase:
                nets.append(name)
                continue
            other = self.rectifier.complement(name, self.fanout_nets)
            nets.append(other if other is not None else self.inverter(lines, name))
        if len(nets) == 1:
            return self.inverter(lines, nets[0]) if inverted else nets[0]
        width = len(nets)
        if negative:
            master = f"OR{width}x{'2' if width == 2 else '1'}_ASAP7_75t_L" if inverted else f"NOR{width}x1_ASAP7_75t_L"
        else:
            master = f"NAND{width}x1_ASAP7_75t_L" if inverted else f"AND{width}x{'2' if width == 2 else '1'}_ASAP7_75t_L"
        instance = self.new_cell(lines, master)
        for pin, name in zip("ABC", nets):
            lines.append(("pin", instance, pin, name))
        output = self.new_net(lines)
        lines.append(("pin", instance, "Y", output))
        return output

    def add(self, plan, title):
        self.fanout_nets = self.rectifier.fanout(plan["net"])[1]
        lines = []
        net = plan["net"]
        driver_name, driver_pin = self.old.driver[net]
        driver = self.old.netlist.cells[driver_name]
        if plan["kind"] == "gate":
            gate, x_inverted, out_inverted = plan["gate"]
            kept = self.new_net(lines)
            lines.append(("pin", driver_name, driver_pin, kept))
            x = self.inverter(lines, kept) if x_inverted else kept
            side = self.source(lines, plan["side"], plan.get("cone"), None)
            master = GATE_MASTERS[("N" if gate != "XOR" else "X") + gate if out_inverted else gate]
            master = {"NXOR": GATE_MASTERS["XNOR"]}.get(master, master)
            instance = self.new_cell(lines, master)
            lines.append(("pin", instance, "A", x))
            lines.append(("pin", instance, "B", side))
            lines.append(("pin", instance, "Y", net))
        else:
            side, other, inverted = plan["source"]
            if side == "old" and not inverted:
                for name, pin in self.old.loads.get(net, []):
                    lines.append(("pin", name, pin, other))
            else:
                outputs = [pin for pin in driver.pins if self.old.pin_kind(driver, pin) == "output"]
                if len(outputs) == 1:
                    lines.append(("drop", driver_name))
                else:
                    lines.append(("pin", driver_name, driver_pin, self.new_net(lines)))
                made = self.source(lines, plan["source"], plan.get("cone"), net)
                if made != net:
                    for name, pin in self.old.loads.get(net, []):
                        lines.append(("pin", name, pin, made))
        self.groups.append([title, plan, lines])


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_text(name, buses):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return f"{escape(match.group(1)).rstrip()}[{match.group(2)}]"
    return escape(name)


def apply_lines(netlist, lines):
    for line in lines:
        if line[0] == "net":
            if line[1] in netlist.wires:
                fail(f"patch: net {line[1]} exists already")
            netlist.wires.add(line[1])
        elif line[0] == "cell":
            if line[1] in netlist.cells:
                fail(f"patch: cell {line[1]} exists already")
            netlist.cells[line[1]] = Cell(line[1], line[2])
            netlist.order.append(line[1])
        elif line[0] == "pin":
            _, name, pin, net = line
            if name not in netlist.cells:
                fail(f"patch: no cell {name}")
            if net not in netlist.wires:
                fail(f"patch: no net {net}")
            netlist.cells[name].pins[pin] = net
        elif line[0] == "drop":
            if line[1] not in netlist.cells:
                fail(f"patch: no cell {line[1]} to drop")
            del netlist.cells[line[1]]
            netlist.order.remove(line[1])
        else:
            fail(f"patch: unknown line {line}")


def read_patch(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].split()
            if not text:
                continue
            shape = {"net": 2, "cell": 3, "pin": 4, "drop": 2}
            if text[0] not in shape or len(text) != shape[text[0]]:
                fail(f"{path}:{number}: line does not parse: {' '.join(text)}")
            lines.append(tuple(text))
    if not lines:
        fail(f"{path}: no patch lines")
    return lines


def copy_netlist(netlist):
    copy = Netlist()
    copy.inputs = list(netlist.inputs)
    copy.outputs = list(netlist.outputs)
    copy.buses = dict(netlist.buses)
    copy.wires = set(netlist.wires)
    copy.order = list(netlist.order)
    for name, cell in netlist.cells.items():
        clone = Cell(name, cell.master)
        clone.pins = dict(cell.pins)
        copy.cells[name] = clone
    return copy


def dead_cells(design):
    """Logic cells whose outputs reach no load, port or cut point."""
    netlist = design.netlist
    used = {}
    for name in netlist.order:
        cell = netlist.cells[name]
        for pin, net in cell.pins.items():
            if design.pin_kind(cell, pin) == "input":
                used[net] = used.get(net, 0) + 1
    ports = set(netlist.outputs)
    dead = set()
    stack = list(design.logic)
    while stack:
        name = stack.pop()
        if name in dead:
            continue
        cell = netlist.cells[name]
        outputs = [net for pin, net in cell.pins.items() if design.pin_kind(cell, pin) == "output"]
        if any(used.get(net, 0) or net in ports for net in outputs):
            continue
        dead.add(name)
        for pin, net in cell.pins.items():
            if design.pin_kind(cell, pin) == "input":
                used[net] -= 1
                if used[net] == 0 and net in design.driver and design.driver[net][0] in design.rank:
                    stack.append(design.driver[net][0])
    return dead


def write_verilog(source_path, netlist, lines, out_path):
    """Write the patched netlist as an edit of the old text: untouched cells keep their text."""
    with open(source_path) as handle:
        text = handle.read()
    changed = {line[1] for line in lines if line[0] in ("pin", "drop")}
    added = [line[1] for line in lines if line[0] == "cell"]
    pieces = []
    last = 0
    found = set()
    for match in re.finditer(r"^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \(", text, re.M):
        name = match.group(2).strip().lstrip("\\")
        if name not in changed or name in added:
            continue
        end = text.index(");", match.end()) + 2
        pieces.append(text[last:match.start()])
        if name in netlist.cells:
            pieces.append(cell_text(netlist.cells[name], netlist.buses))
        else:
            pieces.append(" // dropped by the ECO patch: " + name)
        last = end
        found.add(name)
    pieces.append(text[last:])
    text = "".join(pieces)
    missing = changed - found - set(added)
    if missing:
        fail(f"patch: cells not found in {source_path}: {sorted(missing)[:3]}")
    wires = "".join(f" wire {line[1]};\n" for line in lines if line[0] == "net")
    cells = "".join(cell_text(netlist.cells[name], netlist.buses) + "\n" for name in added)
    position = text.rindex("\n wire ")
    position = text.index("\n", position + 1) + 1
    text = text[:position] + wires + text[position:]
    position = text.rindex("endmodule")
    text = text[:position] + cells + text[position:]
    with open(out_path, "w") as handle:
        handle.write(text)


def cell_text(cell, buses):
    if any("[" in pin for pin in cell.pins):
        fail(f"patch: cell {cell.name} has bus pins, which the patch may not change")
    connections = ",\n    ".join(f".{pin}({net_text(net, buses)})" for pin, net in cell.pins.items())
    return f" {cell.master} {escape(cell.name)} ({connections});"


# Modes

def load(args):
    say(f"reading the old netlist {args.old}")
    old_netlist = read_verilog(args.old)
    say(f"reading the new netlist {args.new}")
    new_netlist = read_verilog(args.new)
    used = {cell.master for cell in old_netlist.cells.values()} | {cell.master for cell in new_netlist.cells.values()}
    used |= set(GATE_MASTERS.values())
    paths = sorted(os.path.join(args.liberty, name) for name in os.listdir(args.liberty)
                   if re.search(r"_SS_nldm_\d+\.lib(\.gz)?$", name) or name == "fakeregfile_128x64.lib")
    say(f"reading {len(paths)} Liberty files")
    masters = read_liberty(paths)
    missing = sorted(name for name in used if name not in masters)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    prepare_masters(masters, used)
    return old_netlist, new_netlist, masters


def check(old, new, seed, label):
    old_values = old.simulate(seed)
    new_values = new.simulate(seed)
    differing = compare(old, new, old_values, new_values)
    say(f"{label}: {len(differing)} of {len(new.points)} compare points differ on {WORDS * 64} random patterns (seed {seed})")
    return differing, old_values, new_values


def point_instance(point):
    return re.sub(r"^(register|clock gate|macro|output|scan) ", "", point).split(" ")[0]


def group_title(points, changes):
    for prefix, title in changes:
        if all(point_instance(point).startswith(prefix) for point in points):
            return title
    names = sorted({point_instance(point) for point in points})
    return f"change at {names[0]}" + (f" and {len(names) - 1} more" if len(names) > 1 else "")


def generate(args):
    old_netlist, new_netlist, masters = load(args)
    old = Design(old_netlist, masters, "old netlist")
    new = Design(new_netlist, masters, "new netlist")
    say(f"old: {len(old.logic)} logic cells, {len(old.points)} compare points; "
        f"new: {len(new.logic)} logic cells, {len(new.points)} compare points")
    differing, old_values, new_values = check(old, new, 1, "before the patch")
    if not differing:
        fail("the netlists agree at every compare point, so there is nothing to patch")
    for key in differing[:40]:
        say(f"  differs: {key}")
    rectifier = Rectifier(old, new, old_values, new_values, differing)
    changes = [item.split("=", 1) for item in args.change]
    builder = PatchBuilder(old, new, Masters(args.lists))
    builder.rectifier = rectifier
    remaining = set(differing)
    while remaining:
        plans = rectifier.options(remaining)
        for plan in plans:
            state = (builder.cell_count, builder.net_count, len(builder.groups))
            builder.add(plan, group_title(plan["points"], changes))
            lines = [line for group in builder.groups for line in group[2]]
            trial = copy_netlist(old_netlist)
            apply_lines(trial, lines)
            left, _, _ = check(Design(trial, masters, "trial netlist"), new, 2, f"trial of {plan['form']} at {plan['net']}")
            if not set(left) - (remaining - set(plan["points"])):
                say(f"rectification point {plan['net']}: {plan['form']}, {plan['cost']} new cells, "
                    f"fixes {len(plan['points'])} points")
                remaining -= set(plan["points"])
                break
            builder.cell_count, builder.net_count = state[:2]
            del builder.groups[state[2]:]
        else:
            fail(f"no implementation holds on fresh patterns for {sorted(remaining)[:3]}")
    lines = [line for group in builder.groups for line in group[2]]
    patched = copy_netlist(old_netlist)
    apply_lines(patched, lines)
    before = dead_cells(old)
    after = dead_cells(Design(patched, masters, "patched netlist"))
    swept = sorted(after - before - {line[1] for line in lines if line[0] == "cell"}, key=old.rank.get)
    if swept:
        builder.groups[-1][2].extend(("drop", name) for name in swept)
        apply_lines(patched, [("drop", name) for name in swept])
    say(f"swept {len(swept)} old cells left dead")
    patched_design = Design(patched, masters, "patched netlist")
    for seed in (2, 3):
        remaining, _, _ = check(patched_design, new, seed, "after the patch")
        if remaining:
            fail(f"the patched netlist still differs at {remaining[:3]}")
    write_patch(args, builder, differing, old, patched_design, swept)


def patch_size(old, lines):
    """Counts of the patch, with the nets whose pin lists change."""
    added = [line for line in lines if line[0] == "cell"]
    dropped = [line for line in lines if line[0] == "drop"]
    pins = [line for line in lines if line[0] == "pin"]
    touched = set()
    for line in pins:
        _, name, pin, net = line
        touched.add(net)
        if name in old.netlist.cells and pin in old.netlist.cells[name].pins:
            touched.add(old.netlist.cells[name].pins[pin])
    for line in dropped:
        cell = old.netlist.cells[line[1]]
        touched.update(cell.pins.values())
    touched.discard("1'b0")
    touched.discard("1'b1")
    return len(added), len(dropped), len([line for line in pins if line[1] in old.netlist.cells]), len(pins), touched


def point_kinds(points):
    counts = {}
    for point in points:
        kind = re.match(r"(register|clock gate|macro|output|scan)", point).group(1)
        counts[kind] = counts.get(kind, 0) + 1
    names = {"register": "register D pins", "clock gate": "clock gate enables", "macro": "macro pins", "output": "output ports"}
    return ", ".join(f"{counts[kind]} {names[kind]}" for kind in names if kind in counts)


def write_patch(args, builder, differing, old, patched, swept):
    lines = [line for group in builder.groups for line in group[2]]
    added, dropped, reconnected, pins, touched = patch_size(old, lines)
    header = [
        "# Functional ECO patch of revision 1 on release 1.1's final netlist",
        "# Generated by scripts/eco_patch.py; regenerate it with make rev1-patch rather than edit it",
        f"# Old netlist: release 1.1 final netlist {os.path.basename(args.old)}, sha256 {sha256(args.old)}",
        f"# New netlist: revision 1 synthesis {os.path.basename(args.new)}, sha256 {sha256(args.new)}",
        f"# Compare points that differ before the patch: {len(differing)} ({point_kinds(differing)})",
        f"# Cells added {added}, cells removed {dropped}, pins of existing cells reconnected {reconnected},"
        f" pin lines {pins}, nets whose pins change {len(touched)}",
        "",
    ]
    body = []
    for title, plan, group in builder.groups:
        body.append(f"# {title}")
        body.append(f"# Rectified at net {plan['net']}: {plan['form']}, for {len(plan['points'])} differing points")
        for line in group:
            body.append(format_line(line))
        body.append("")
    if swept:
        body.insert(len(body) - 1 - len(swept), f"# Old cells left dead by the change, swept")
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + body))
    say(f"patch written to {args.output}: {added} cells added, {dropped} removed, "
        f"{reconnected} pins of old cells reconnected, {len(touched)} nets touched")


def format_line(line):
    if line[0] == "net":
        return f"net   {line[1]}"
    if line[0] == "cell":
        return f"cell  {line[1]}  {line[2]}"
    if line[0] == "pin":
        return f"pin   {line[1]}  {line[2]}  {line[3]}"
    return f"drop  {line[1]}"


def apply(args):
    lines = read_patch(args.patch)
    with open(args.patch) as handle:
        stated = re.search(r"^# Old netlist: .* sha256 ([0-9a-f]{64})$", handle.read(), re.M)
    if not stated:
        fail(f"{args.patch} does not state the sha256 of its old netlist")
    if stated.group(1) != sha256(args.old):
        fail(f"{args.old} is not the netlist that {args.patch} was made for (sha256 differs)")
    say(f"reading the old netlist {args.old}")
    netlist = read_verilog(args.old)
    check_names(lines, netlist)
    apply_lines(netlist, lines)
    write_verilog(args.old, netlist, lines, args.output)
    say(f"{len(lines)} patch lines applied, patched netlist in {args.output}")
    if args.new:
        old_netlist, new_netlist, masters = load(args)
        patched = Design(read_verilog(args.output), masters, "patched netlist")
        new = Design(new_netlist, masters, "new netlist")
        remaining, _, _ = check(patched, new, 4, "patched netlist as written")
        if remaining:
            fail(f"the patched netlist differs at {len(remaining)} compare points, such as {remaining[0]}")


def check_names(lines, netlist):
    for line in lines:
        if line[0] == "cell" and not re.fullmatch(r"eco1_\d+", line[1]):
            fail(f"patch: new cell {line[1]} is not named eco1_<n>")
        if line[0] == "net" and not re.fullmatch(r"eco1_net_\d+", line[1]):
            fail(f"patch: new net {line[1]} is not named eco1_net_<n>")
        if line[0] == "pin" and line[3].startswith(("clknet", "scan_enable")):
            fail(f"patch: pin line touches the clock or scan net {line[3]}")
        if line[0] in ("pin", "drop") and line[1] in netlist.cells:
            cell = netlist.cells[line[1]]
            if cell.master.startswith(PROTECTED_MASTERS):
                fail(f"patch: register, clock gate or macro {line[1]} may not be changed")
            if any(net.startswith(("clknet", "scan_enable")) for net in cell.pins.values()):
                fail(f"patch: cell {line[1]} of the clock tree or the scan enable tree may not be changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    make = modes.add_parser("generate")
    make.add_argument("--old", required=True)
    make.add_argument("--new", required=True)
    make.add_argument("--liberty", required=True)
    make.add_argument("--lists", required=True)
    make.add_argument("--change", action="append", default=[])
    make.add_argument("-o", "--output", required=True)
    edit = modes.add_parser("apply")
    edit.add_argument("--old", required=True)
    edit.add_argument("--patch", required=True)
    edit.add_argument("--new")
    edit.add_argument("--liberty")
    edit.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.mode == "generate":
        generate(args)
    else:
        apply(args)


if __name__ == "__main__":
    main()

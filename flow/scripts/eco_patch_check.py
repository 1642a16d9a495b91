#!/usr/bin/env python3
"""Patch check of a routed layout"""

import argparse
import hashlib
import re
import sys

PREFIX = "Patch check:"
PIN_PATTERN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE_PATTERN = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK"}


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def plain(name):
    """Name without the escapes that DEF puts before brackets."""
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    """Cells, nets with their pins and wires, and the fixed parts of a DEF."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.nets = {}
        self.clock_nets = set()
        self.frame = hashlib.sha256()
        section = None
        entry = []
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("DIEAREA", "ROW"):
                        self.frame.update(line.encode())
                    elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if entry:
                        self.add(section, " ".join(entry))
                    entry = []
                    section = None
                    continue
                if words[0] == "-" and entry:
                    self.add(section, " ".join(entry))
                    entry = []
                entry.append(line.strip())
        if not self.cells or not self.nets:
            raise ValueError(f"{path} holds no components or no nets")
        self.frame = self.frame.hexdigest()

    def add(self, section, text):
        if section == "PINS":
            self.frame.update(text.encode())
            return
        name = text.split()[1]
        if section == "COMPONENTS":
            master = text.split()[2]
            match = PLACE_PATTERN.search(text)
            place = match.groups() if match else ("UNPLACED", None, None, None)
            self.cells[plain(name)] = (master, place)
            return
        head, plus, tail = text[2 + len(name):].partition(" + ")
        pins = set()
        for inst, pin in PIN_PATTERN.findall(head):
            pins.add(("PIN", plain(pin)) if inst == "PIN" else (plain(inst), pin))
        routing = " ".join((plus + tail).split())
        self.nets[plain(name)] = (frozenset(pins), hashlib.sha256(routing.encode()).hexdigest())
        if re.search(r"\+ USE CLOCK\b", routing) or any(pin in CLOCK_PINS for _, pin in pins):
            self.clock_nets.add(plain(name))


def read_patch(path):
    patch = {"nets": [], "cells": {}, "pins": [], "drops": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            shape = (words[0], len(words))
            if shape == ("net", 2):
                patch["nets"].append(words[1])
            elif shape == ("cell", 3):
                patch["cells"][words[1]] = words[2]
            elif shape == ("pin", 4):
                patch["pins"].append((number, words[1], words[2], words[3]))
            elif shape == ("drop", 2):
                patch["drops"].append(words[1])
            else:
                raise ValueError(f"line {number} of {path} does not parse: {line.strip()}")
    return patch


def read_repair(path):
    """Lists of the ECO report: cells added, resized, removed and moved, nets routed again."""
    lists = {"added": {}, "resized": {}, "removed": {}, "moved": {}, "routed": set()}
    headings = {"Cells added:": "added", "Cells resized:": "resized", "Cells removed:": "removed",
                "Cells moved:": "moved", "Nets routed again:": "routed"}
    current = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("  ") and current:
                words = line.split()
                if current == "routed":
                    lists["routed"].add(plain(words[0]))
                else:
                    lists[current][plain(words[0])] = " ".join(words[1:])
                continue
            current = None
            for heading, key in headings.items():
                if line.startswith(heading):
                    current = key
    return lists


def repair_chain(result, net_of, pin, target, added):
    """Cells that the repair put between a pin and its net of the patch.

    The repair buffers a load only with cells of one input (A) and one
    output (Y), so the chain is followed back from the pin through those."""
    chain = []
    net = net_of.get(pin)
    while net is not None and len(chain) < 16:
        drivers = [inst for inst, name in result.nets[net][0] if inst in added and name == "Y"]
        if len(drivers) != 1:
            return None
        chain.append(drivers[0])
        net = net_of.get((drivers[0], "A"))
        if net == target:
            return chain
    return None


def read_outputs(paths):
    """Output pins of each master in the cell LEFs."""
    outputs = {}
    master = pin = None
    for path in paths:
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and master:
                    outputs.setdefault(master, set()).add(pin)
    if not outputs:
        raise ValueError("the cell LEFs hold no output pin")
    return outputs


def read_names(path):
    with open(path) as channel:
        return {line.strip() for line in channel if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed design")
    parser.add_argument("--result", required=True, help="DEF of the patched design")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--fillers", required=True, help="list of filler masters")
    parser.add_argument("--repair-report", help="report of the ECO that followed the patch")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pins that drive a net")
    parser.add_argument("--placed", action="store_true", help="the new cells must be placed")
    parser.add_argument("--reroute-share", type=float, default=1.0,
                        help="most nets routed again, in percent of the design's nets")
    arguments = parser.parse_args()

    patch = read_patch(arguments.patch)
    fillers = read_names(arguments.fillers)
    outputs = read_outputs(arguments.lef)
    repair = read_repair(arguments.repair_report if arguments.repair_report else "/dev/null")
    say(f"reading {arguments.start}")
    start = Layout(arguments.start)
    say(f"reading {arguments.result}")
    result = Layout(arguments.result)
    failures = []

    def fail(message):
        failures.append(message)
        say(f"FAIL {message}")

    # Die, rows and ports
    if start.frame != result.frame:
        fail("the die, the rows or the ports differ from the start")

    # Connections of the patch
    resized = []
    for name, master in patch["cells"].items():
        if name not in result.cells:
            fail(f"new cell {name} is missing")
        elif result.cells[name][0] != master and name in repair["resized"]:
            resized.append(name)
            say(f"new cell {name} resized by the repair ({repair['resized'][name]})")
        elif result.cells[name][0] != master:
            fail(f"new cell {name} is {result.cells[name][0]}, not {master}")
        elif arguments.placed and result.cells[name][1][0] != "PLACED":
            fail(f"new cell {name} is not placed")
    for name in patch["drops"]:
        if name not in start.cells:
            fail(f"dropped cell {name} was not in the start design")
        if name in result.cells:
            fail(f"dropped cell {name} is still there")
    result_net_of = {}
    for net, (pins, _) in result.nets.items():
        for pin in pins:
            result_net_of[pin] = net
    for number, inst, pin, net in patch["pins"]:
        if net in result.nets and (inst, pin) in result.nets[net][0]:
            continue
        chain = repair_chain(result, result_net_of, (inst, pin), net, set(repair["added"]))
        if chain:
            say(f"line {number}: pin {inst}/{pin} reaches net {net} through {', '.join(chain)}, added by the repair")
        else:
            fail(f"line {number}: pin {inst}/{pin} is not on net {net}")

    # Nets that the patch and the repair may change: those of its lines, the
    # ones its pins and dropped cells left, and those of the repair's cells
    start_net_of = {}
    for net, (pins, _) in start.nets.items():
        for pin in pins:
            start_net_of.setdefault(pin[0], set()).add(net)
    patch_nets = set(patch["nets"]) | {net for _, _, _, net in patch["pins"]}
    for _, inst, pin, _ in patch["pins"]:
        patch_nets |= {net for net in start_net_of.get(inst, ()) if (inst, pin) in start.nets[net][0]}
    for inst in patch["drops"]:
        patch_nets |= start_net_of.get(inst, set())
    repair_cells = set(repair["added"]) | set(repair["resized"]) | set(repair["removed"]) | set(repair["moved"])
    repair_nets = set(repair["routed"])
    for inst in repair_cells:
        repair_nets |= start_net_of.get(inst, set())
    for net, (pins, _) in result.nets.items():
        if any(pin[0] in repair_cells for pin in pins):
            repair_nets.add(net)

    # Cells of the start design: none moved, resized or removed but by the
    # patch or by the repair, which gives its reason
    added = sorted(name for name in result.cells
                   if name not in start.cells and result.cells[name][0] not in fillers)
    removed = sorted(name for name in start.cells
                     if name not in result.cells and start.cells[name][0] not in fillers)
    moved = []
    for name, (master, place) in start.cells.items():
        if master in fillers or name not in result.cells:
            continue
        new_master, new_place = result.cells[name]
        if new_master != master:
            resized.append(name)
            if name in repair["resized"]:
                say(f"cell {name} resized by the repair ({repair['resized'][name]})")
            else:
                fail(f"cell {name} resized from {master} to {new_master}")
        if new_place != place:
            moved.append(name)
            if name in repair["moved"] or name in repair["resized"]:
                say(f"cell {name} moved by the repair")
            else:
                fail(f"cell {name} moved from {place} to {new_place}")
    for name in added:
        if name in patch["cells"]:
            continue
        if name in repair["added"]:
            say(f"cell {name} {result.cells[name][0]} added by the repair")
        else:
            fail(f"cell {name} {result.cells[name][0]} is in neither the patch nor the repair")
    for name in removed:
        if name in patch["drops"]:
            continue
        if name in repair["removed"]:
            say(f"cell {name} removed by the repair")
        else:
            fail(f"cell {name} {start.cells[name][0]} was removed")

    # Pins that each net must have: the start's, with the patch's lines
    # applied in order and the dropped cells' pins taken off
    expected = {net: set(pins) for net, (pins, _) in start.nets.items()}
    where = {pin: net for net, pins in expected.items() for pin in pins}
    for net in patch["nets"]:
        expected.setdefault(net, set())
    for _, inst, pin, net in patch["pins"]:
        if (inst, pin) in where:
            expected[where[(inst, pin)]].discard((inst, pin))
        expected.setdefault(net, set()).add((inst, pin))
        where[(inst, pin)] = net
    for inst in patch["drops"]:
        for net in start_net_of.get(inst, ()):
            expected[net] = {pin for pin in expected[net] if pin[0] != inst}

    # Pins of every net, and of clock and scan nets. A scan net keeps its
    # scan pins, its driver and its ports, and may gain or lose other loads.
    def scan_part(layout, pins):
        return {pin for pin in pins if pin[1] in SCAN_PINS or pin[0] == "PIN"
                or pin[1] in outputs.get(layout.cells.get(pin[0], ("", None))[0], ())}

    def shown(pins):
        names = sorted("/".join(pin) for pin in pins)
        return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")

    for net in sorted(set(expected) | set(result.nets)):
        before = start.nets[net][0] if net in start.nets else frozenset()
        after = result.nets[net][0] if net in result.nets else frozenset()
        if net in start.clock_nets and after != before:
            fail(f"clock net {net} has other pins than at the start")
            continue
        if any(pin[1] in SCAN_PINS for pin in before) and scan_part(start, before) != scan_part(result, after):
            fail(f"scan net {net} has other scan pins, driver or ports than at the start")
            continue
        if net not in start.nets and any(pin[1] in CLOCK_PINS | SCAN_PINS for pin in after):
            fail(f"new net {net} reaches a clock or scan pin")
        wanted = expected.get(net, set())
        if after == wanted or net in repair_nets:
            continue
        missing = wanted - after
        extra = after - wanted
        fail(f"net {net} differs from the patch" + (f", lacks {shown(missing)}" if missing else "")
             + (f", also has {shown(extra)}" if extra else ""))

    # Routing of each net against the start
    rerouted = sorted(net for net, (_, wire) in result.nets.items()
                      if net not in start.nets or start.nets[net][1] != wire)
    others = [net for net in rerouted if net not in patch_nets and net not in repair_nets]
    limit = arguments.reroute_share / 100 * len(start.nets)
    for net in rerouted:
        origin = "patch" if net in patch_nets else "repair" if net in repair_nets else "neither"
        say(f"net {net} routed again ({origin})")
    for net in others:
        if net in start.clock_nets:
            fail(f"clock net {net} routed again")
        else:
            fail(f"net {net} routed again, and neither the patch nor the repair names it")
    if len(rerouted) >= limit:
        fail(f"{len(rerouted)} nets routed again, the limit is {limit:.0f}")

    say(f"cells added {len(added)}")
    say(f"cells removed {len(removed)}")
    say(f"cells resized {len(resized)}")
    say(f"cells moved {len(moved)}")
    say(f"nets routed again {len(rerouted)} of {len(start.nets)}, {len(others)} outside the patch and the repair")
    if failures:
        say(f"FAIL {len(failures)} findings in {arguments.result}")
        return 1
    say(f"PASS {arguments.result}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Check of a metal-only patch on a routed layout"""

import argparse
import sys

from def_routes import Layout, Library, layer_shapes

PREFIX = "Spare ECO check:"
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK"}


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def read_patch(path, failures):
    """Net and pin lines of a patch; cell and drop lines are findings."""
    patch = {"nets": [], "pins": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if (words[0], len(words)) == ("net", 2):
                patch["nets"].append(words[1])
            elif (words[0], len(words)) == ("pin", 4):
                patch["pins"].append((number, words[1], words[2], words[3]))
            elif words[0] in ("cell", "drop"):
                failures.append(f"line {number} of {path} adds or removes a cell, which a metal-only patch may not")
            else:
                raise ValueError(f"line {number} of {path} does not parse: {line.strip()}")
    return patch


def read_spares(path):
    spares = {}
    with open(path) as channel:
        for line in channel:
            fields = line.strip().split(",")
            if len(fields) == 6 and not line.startswith("#") and fields[0] != "instance":
                spares[fields[0]] = fields[1]
    return spares


def shown(pins):
    names = sorted("/".join(pin) for pin in pins)
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed design before the patch")
    parser.add_argument("--result", required=True, help="DEF after the patch")
    parser.add_argument("--patch", required=True, action="append", help="patch file; the repair's patch may follow")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--spares", help="list of the spare cells, to report those used")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        say(f"FAIL {message}")

    library = Library(arguments.lef)
    patches = []
    for path in arguments.patch:
        refused = []
        patches.append(read_patch(path, refused))
        for message in refused:
            fail(message)
        say(f"{path}: {len(patches[-1]['nets'])} new nets, {len(patches[-1]['pins'])} pin lines")
    say(f"reading {arguments.start}")
    start = Layout(arguments.start, library)
    say(f"reading {arguments.result}")
    result = Layout(arguments.result, library)

    # Die, rows, tracks, ports and supply wires
    if start.frame != result.frame:
        fail("the die, the rows or the tracks differ from the start")
    if start.ports != result.ports:
        changed = sorted(name for name in set(start.ports) | set(result.ports)
                         if start.ports.get(name) != result.ports.get(name))
        fail(f"ports differ from the start: {', '.join(changed[:5])}")
    if start.special != result.special:
        fail("the supply nets' wires differ from the start")

    # Cells: none added, removed, resized or moved
    for name, (master, place) in start.cells.items():
        if name not in result.cells:
            fail(f"cell {name} {master} was removed")
            continue
        new_master, new_place = result.cells[name]
        if new_master != master:
            fail(f"cell {name} resized from {master} to {new_master}")
        if new_place != place:
            fail(f"cell {name} moved from {' '.join(map(str, place))} to {' '.join(map(str, new_place))}")
    for name, (master, _) in result.cells.items():
        if name not in start.cells:
            fail(f"cell {name} {master} was added")

    # Pins that each net must have: the start's, with the patch lines applied in order
    expected = {net: set(data.pins) for net, data in start.nets.items()}
    where = {pin: net for net, pins in expected.items() for pin in pins}
    named = set()
    for patch in patches:
        for net in patch["nets"]:
            expected.setdefault(net, set())
            named.add(net)
        for _, inst, pin, net in patch["pins"]:
            if (inst, pin) in where:
                expected[where[(inst, pin)]].discard((inst, pin))
                named.add(where[(inst, pin)])
            expected.setdefault(net, set()).add((inst, pin))
            where[(inst, pin)] = net
            named.add(net)

    # Each net's pins and wires against the start
    rerouted = {}
    for net in sorted(set(expected) | set(result.nets)):
        old = start.nets.get(net)
        new = result.nets.get(net)
        before = old.pins if old else frozenset()
        after = new.pins if new else frozenset()
        if old and new and before == after and old.wiring == new.wiring:
            continue
        wires_before = layer_shapes(start, old) if old else []
        wires_after = layer_shapes(result, new) if new else []
        pins_changed = before != after
        wires_changed = wires_before != wires_after
        if not pins_changed and not wires_changed:
            continue
        removed = set(wires_before)
        added = set(wires_after)
        layers = sorted({shape[0] for shape in removed ^ added})
        masters = {pin: start.cells.get(pin[0], ("", None))[0] for pin in before}
        tie = any(master.startswith("TIELO") for master in masters.values()) and after <= before
        clock = (old is not None and old.clock) or any(pin[1] in CLOCK_PINS for pin in before | after)
        scan = any(pin[1] in SCAN_PINS for pin in before | after)
        if wires_changed:
            origin = "tie net, loads lost" if tie else "patch" if net in named else "neither"
            rerouted[net] = (origin, layers)
        if clock:
            fail(f"clock net {net} changed: " + ("its pins" if pins_changed else "its wires")
                 + (f", on {', '.join(layers)}" if layers else ""))
            continue
        if scan and not tie and net not in named:
            fail(f"scan net {net} changed (" + ("pins" if pins_changed else "wires")
                 + ") and neither the patch nor the repair names it")
            continue
        wanted = expected.get(net, set())
        if after != wanted:
            missing = wanted - after
            extra = after - wanted
            fail(f"net {net} differs from the patch" + (f", lacks {shown(missing)}" if missing else "")
                 + (f", also has {shown(extra)}" if extra else ""))
            continue
        if wires_changed and net not in named and not tie:
            fail(f"net {net} routed again and neither the patch nor the repair names it")

    # Nets and layers whose wires changed
    changed_layers = set()
    for net, (origin, layers) in sorted(rerouted.items()):
        say(f"net {net} routed again ({origin}), layers {', '.join(layers) or 'none'}")
        changed_layers.update(layers)
    layers = library.metals + library.cuts
    order = sorted(layers, key=lambda name: (int(name[1:]) if name[1:].isdigit() else 99, name[0] == "V"))
    say(f"nets routed again {len(rerouted)} of {len(start.nets)}")
    say(f"layers changed: {', '.join(name for name in order if name in changed_layers) or 'none'}")
    say(f"layers untouched: {', '.join(name for name in order if name not in changed_layers and name != 'V0')}")

    # Spares put to use
    if arguments.spares:
        spares = read_spares(arguments.spares)
        gates = {name for name, master in spares.items() if not master.startswith("TIELO")}
        used = sorted({inst for patch in patches for _, inst, _, _ in patch["pins"] if inst in gates})
        say(f"spares used {len(used)}: {', '.join(used) or 'none'}; left {len(gates) - len(used)} of {len(gates)}")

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

#!/usr/bin/env python3
"""Wires of a metal-only patch: trim and splice"""

import argparse
import sys

from def_routes import Layout, Library, statement_elements

PREFIX = "Patch wires:"


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    if x1 == x2:
        return x == x1 and min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2:
        return y == y1 and min(x1, x2) <= x <= max(x1, x2)
    return point in segment


def contacts(first, second):
    """Places where two elements of one net touch, as keys of the first element:
    the point for a segment, the layer for a via."""
    kind_a, layers_a, points_a = first
    kind_b, layers_b, points_b = second
    found = set()
    for layer in set(layers_a[:2]) & set(layers_b[:2]):
        if kind_a == "segment" and kind_b == "segment":
            for point in points_a:
                if on_segment(point, points_b):
                    found.add(point)
            for point in points_b:
                if on_segment(point, points_a):
                    found.add(point)
        elif kind_a == "segment":
            if on_segment(points_b[0], points_a):
                found.add(points_b[0])
        elif kind_b == "segment":
            if on_segment(points_a[0], points_b):
                found.add(layer if kind_a == "via" else points_a[0])
        elif points_a[0] == points_b[0]:
            found.add(layer if kind_a == "via" else points_a[0])
    return found


def touches(element, shapes):
    """Whether an element lies on one of the pin shapes."""
    kind, layers, points = element
    for layer, x1, y1, x2, y2 in shapes:
        if layer not in layers[:2]:
            continue
        if kind == "segment":
            (ax, ay), (bx, by) = points
            if min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                return True
        elif x1 <= points[0][0] <= x2 and y1 <= points[0][1] <= y2:
            return True
    return False


def trim(layout, library, net, lost, kept):
    """Statements of a net without the branches that led to its lost pins.

    The walk starts at the wires on a lost pin and takes a wire away only
    while it is a dead end, so the branch stops where it joins the rest."""
    statements = net.statements()
    elements = [statement_elements(text, layout.via_layers) for text in statements]
    lost_shapes = [shape for pin in lost for shape in layout.pin_shapes(library, pin)]
    kept_shapes = [shape for pin in kept for shape in layout.pin_shapes(library, pin)]
    if lost and not lost_shapes:
        raise ValueError(f"net {net.name}: no shapes for its lost pins")
    count = len(statements)
    links = [dict() for _ in range(count)]
    for a in range(count):
        for b in range(a + 1, count):
            for first in elements[a]:
                for second in elements[b]:
                    for key in contacts(first, second):
                        links[a].setdefault(key, set()).add(b)
                    for key in contacts(second, first):
                        links[b].setdefault(key, set()).add(a)
    on_kept = [any(touches(element, kept_shapes) for element in group) for group in elements]
    patches = {index for index, group in enumerate(elements) if all(element[0] == "patch" for element in group)}

    # Take off the wires on a lost pin, then each wire left as a dead end
    removed = set()
    queue = [index for index, group in enumerate(elements)
             if not on_kept[index] and any(touches(element, lost_shapes) for element in group)]
    removed.update(queue)
    while queue:
        index = queue.pop()
        for others in links[index].values():
            for other in others - removed - patches:
                if on_kept[other]:
                    continue
                places = [key for key, linked in links[other].items() if linked - removed - patches]
                if len(places) <= 1:
                    removed.add(other)
                    queue.append(other)

    # Patches go with the wires that they sat on
    for index in patches:
        if links[index] and all(not (others - removed) for others in links[index].values()):
            removed.add(index)
    layers = sorted({layer for index in removed for element in elements[index]
                     for layer in (element[1][2:] if element[0] == "via" else element[1])})
    return [text for index, text in enumerate(statements) if index not in removed], len(removed), layers


def read_names(path):
    with open(path) as channel:
        return [line.strip() for line in channel if line.strip()]


def command_trim(arguments):
    library = Library(arguments.lef)
    say(f"reading {arguments.start}")
    start = Layout(arguments.start, library)
    say(f"reading {arguments.patched}")
    patched = Layout(arguments.patched, library)
    changed = []
    trimmed = {}
    for name, net in patched.nets.items():
        before = start.nets[name].pins if name in start.nets else frozenset()
        if net.pins == before:
            continue
        changed.append(name)
        lost = before - net.pins
        gained = net.pins - before
        statements = net.statements()
        if lost and statements and len(net.pins) < 2:
            trimmed[name] = net.lines([])
            say(f"net {name}: {len(lost)} pins lost, one pin left, every wiring statement taken off")
        elif lost and statements:
            statements, count, layers = trim(patched, library, net, lost, net.pins)
            trimmed[name] = net.lines(statements)
            say(f"net {name}: {len(lost)} pins lost, {count} wiring statements taken off on {', '.join(layers) or 'no layer'}")
        say(f"net {name}: {len(gained)} pins gained" if gained else f"net {name}: only loses pins")

    # Every changed net goes to the router: it keeps sound wires, and mends
    # what a trim left short, such as a stub under the minimum area
    to_route = changed
    with open(arguments.nets, "w") as channel:
        channel.write("".join(f"{name}\n" for name in sorted(to_route)))
    patched.write(arguments.out, trimmed)
    say(f"{len(changed)} nets with other pins, {len(trimmed)} trimmed, all to route; wrote {arguments.out}")
    return 0


def command_splice(arguments):
    names = read_names(arguments.nets)
    say(f"reading {arguments.base}")
    base = Layout(arguments.base)
    say(f"reading {arguments.routed}")
    routed = Layout(arguments.routed)
    nets = {}
    for name in names:
        if name not in routed.nets or name not in base.nets:
            say(f"FAIL net {name} is not a regular net of both DEFs")
            return 1
        if routed.nets[name].pins != base.nets[name].pins:
            say(f"FAIL net {name} has other pins in {arguments.routed}")
            return 1
        statements = routed.nets[name].statements()
        if not statements and len(base.nets[name].pins) > 1:
            say(f"FAIL net {name} has no wires in {arguments.routed}")
            return 1
        nets[name] = base.nets[name].lines(statements)
        say(f"net {name}: {len(statements)} wiring statements spliced")
    base.write(arguments.out, nets)
    say(f"{len(nets)} nets spliced into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="take the wires to lost pins off, and list the nets to route")
    trim_parser.add_argument("--start", required=True, help="DEF before the patch")
    trim_parser.add_argument("--patched", required=True, help="DEF after the patch, with the old wires")
    trim_parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    trim_parser.add_argument("--out", required=True, help="DEF with the trimmed wires")
    trim_parser.add_argument("--nets", required=True, help="list of the nets to route")
    splice_parser = commands.add_parser("splice", help="take the routed nets' wires into the trimmed DEF")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return command_trim(arguments) if arguments.command == "trim" else command_splice(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
